======================================================
cts_2: SRAM clock buffers and the AXI delay line
======================================================

Same placed database as `cts_1.rst`_, with ``flow/sram_clocks.tcl`` (a BUFx12 for each macro, fed one level above
the leaves) and ``flow/clock_balance.tcl`` (BUFx4 stages at the ``axi_clk`` root) in the clock tree hook.

The delay line took eight stages::

    Clock balance: clk 296.9 ps, axi_clk 107.6 ps mean register arrival
    ...
    Clock balance: clk 296.9 ps, axi_clk 283.2 ps mean register arrival

Register and macro clock arrivals, placement parasitics, each corner in its own session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - SS
     - clk
     - 6,317
     - 273.6
     - 319.8
     - 296.9
   * - SS
     - axi_clk
     - 93
     - 280.4
     - 286.6
     - 283.2
   * - FF
     - clk
     - 6,317
     - 160.6
     - 188.5 (Gram SRAM)
     - 172.8
   * - FF
     - axi_clk
     - 93
     - 161.7
     - 167.3
     - 164.7

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - cts_1
     - cts_2
   * - clk skew at SS (ps)
     - 96.8
     - 46.2
   * - AXI tree against core tree, mean (ps)
     - about -150
     - -13.7
   * - Hold buffers after the tree
     - 1,188
     - 431
   * - Setup WNS after repair (ps)
     - +1.5
     - +2.1

A global route of this database (variant ``cts2``) had no overflow, with M2 at 42% and M3 at 51%, and after
repair setup WNS +2.1 ps and hold WNS +10.0 ps at the flow's margin. Antenna repair after global route ran for more
than seven minutes without an end and was switched off, since ASAP7 has no antenna rules and no diode cell.

Left open here: the insertion of 320 ps at SS leaves 30 ps to the 350 ps limit before extraction, and the scan
enable net still had a single driver in this database (6,409 loads), which the next run repairs.

.. _cts_1.rst: cts_1.rst
