=====================================
cts_1: first clock tree, SRAMs on leaves
=====================================

The placed database of commit 9e6fa3c went through the clock tree step alone (variant ``cts1``), with BUFx12
(LVT) as the only clock buffer and the clock wire estimated at M5's resistance (``flow/set_rc.tcl``). The SRAM clock
pins were taken off before the tree was built and each was then tied to the leaf net whose driver lay nearest.

Clock arrivals at SS with placement parasitics, from ``report_clock_latency``::

    clk      rise  239.14 (solver.index[6])   335.95 (capture.g_sram[2].u_sram.u_macro/clk)  skew 96.81
    axi_clk  rise   90.81 (axi_bridge.req_wdata[8])  111.01 (axi_bridge.req_addr[2])      skew 20.20

Two faults showed. An SRAM on a leaf net adds its pin load and up to 35 um of wire to that leaf, so the macro
arrived 97 ps after the earliest register, above the 80 ps skew limit. The AXI tree, with 93 sinks, came out about
150 ps shorter than the core tree, while the bridge and the registers exchange data every access. Hold repair after
the tree added 1,188 buffers, most of them on SRAM data inputs.

Setup after repair: WNS +1.5 ps (``repair_timing`` final line). A global route of this database had no overflow
(M3 at 52%) and +0.09 ps after repair. The run was not routed further.

Fix, tried in `cts_2.rst`_: each macro gets a buffer of its own beside its clock pins, fed by the net that feeds
the nearest leaf buffer, and the AXI tree gets a delay line at its root until its mean register arrival is within
15 ps of the core tree's.

.. _cts_2.rst: cts_2.rst
