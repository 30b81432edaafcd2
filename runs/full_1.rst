==================================================
full_1: first pass from RTL to GDS, whole sign-off
==================================================

The RTL of commit 5f87a0d (unchanged since) went through the flow of commit b91f242 from synthesis to GDS in one
run (variant ``full1``), with the scan chains, the SRAM clock buffers and the AXI delay line of `cts_2.rst`_ in
place. ``flow/stamps.py`` shows that the flow files of the landing commit give the same stage hashes, so
``make gds`` rebuilds this database.

Two earlier attempts of this run stopped in placement. The first ended at the close of global placement with
``[ERROR EST-0104] inconsistent parasitics state``: ``insert_buffer`` for the scan enable ran after the chain
edits had been made in the database, so that buffer is now made in the database too. In the trial databases
before, the scan enable had kept one driver for 6,409 loads (61.9 ns of slew at SS), because ``repair_design``
passes a net that case analysis holds constant; the resize stage now lifts the constant for its repair
(``flow/pre_resize.tcl``), which gave the buffer tree of this run.

Stage times on 8 threads, from the flow's log table:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Notes
   * - synthesis
     - 352
     - 52,375 cells
   * - floorplan, macros, taps, grid
     - 146
     -
   * - global placement
     - 1,269
     - scan chains stitched at its end: 7 x 901/902 on ``clk``, 93 on ``axi_clk``
   * - resize and detailed placement
     - 256
     - ``scan_en`` buffered here (183 buffers in 8 nets)
   * - clock tree
     - 412
     - delay line of eight BUFx4, 1,247 hold buffers, setup +0.5 ps
   * - global route
     - 583
     - no overflow, 25.7% of M2 to M7; after repair setup +0.07 ps, hold +10.0 ps
   * - detailed route
     - 5,447
     - 12,679 violations after the first pass, 2 left from the 9th iteration to the 64th
   * - fill, final report, GDS
     - 380
     -

The two markers the router could not clear are the same on both SRAM columns. The capture SRAMs of a column are
stacked with no gap, and ``rd_out[0]`` of the upper macro lies 48 nm above its lower edge, so any access to it
comes too close to the obstruction of the macro below (M4 spacing at x = 78.074 and 102.794, y = 113.544 um).
No routing can clear this. The next floorplan must leave a gap between the stacked macros.

Sign-off, ``signoff run signoff/moresca_dpd.toml -D variant=full1`` (whole, both modes, SS and FF):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (crossings after ``related_clocks``, see below)
   * - placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - setup in ``func`` at SS -20.5 ps, 14 endpoints, TNS -102.8 ps (``capture.read_bank`` to
       ``regs.ack_rdata[30]``, a 44-load select behind two buffers); hold passes at FF in both modes
   * - electrical
     - 6 pins over the 320 ps slew limit at SS, worst 387.6 ps
   * - routing
     - the two SRAM markers above, and a short of VDD to VSS on M8
   * - lvs
     - the same short of VDD to VSS
   * - drc
     - M7.W.2 (33), M8.L.1 (212), V8.S.1-2 (392), V8.W.1 (506), none of which stock blocks have

The short comes from the power grid. The M8 straps form a grid of their own, and they were laid over the M2 to M9
via stacks of the other supply: ``tests/check_supply_shorts.py`` finds 2,277 pairs of VDD and VSS shapes that
touch on M8, the first a VSS strap at (2.842, 2.440) against a VDD stack pad at (8.948, 2.410), and none on other
layers. The M8 straps only double the M9 straps, which are the block's supply pins, so
the ECO takes them out with their M8-M9 via arrays (29 straps, 245 arrays). The drc rules on M7, M8 and V8 come from the wide via stacks of the grids (1.5 um M7 pads over the
SRAMs, V8 arrays at a 0.114 um pitch); the grid needs to be drawn again in the next pass.

The earlier trial of the logic checks on the clock-tree database found 918 crossings between ``clk`` and
``axi_clk`` without an entry. Both clocks come from one source at a fixed phase and the SDC times them together,
so the configuration now names them in ``related_clocks``, and crossings passes.

Own checks (``tests/own_checks.sh full1``): floorplan (placed utilization 61.8% without fill), scan arcs, scan
flush (8 of 8 chains), Vt mix (SLVT 2.8% of cells), clock tree (SS insertion at most 273.6 ps, skew 42.5 ps on
``clk``, 38.3 ps between ``clk`` and ``axi_clk`` registers that exchange data; FF 165.0 ps and 26.5 ps),
timing views (SS, TT and FF models within 1.5 ps of the extracted netlist), flat row of two instances (bus setup
+524.1 ps at SS, bus hold +56.9 ps at FF, hold inside an instance equal flat and alone), four-state reset and
latency at every TAPS value all pass. The floorplan check first failed on this database because it counted fill
cells and did not follow hold buffers inside a chain; both were fixed in the check.

The flow's own drop analysis at SS, with its default activity, gave 128 mV worst and 9.9 mV average on VDD,
with the worst in the datapath column. Sign-off's ir check, at the workload's power with the M9 straps as
sources, passes.

The ECO that follows is in `eco_1.rst`_.

.. _cts_2.rst: cts_2.rst
.. _eco_1.rst: eco_1.rst
