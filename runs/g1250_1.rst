=====================================================
g1250_1: release 2.0, the 1.25 GHz grade, first base
=====================================================

The 1.25 GHz grade is revision 0x02 (release 1.1's function) laid out again for an 800 ps ``clk`` and a
1,600 ps ``axi_clk``, with release 1.0's outline, pins and supply pins and with spare cells
(``doc/specification.rst``, section "1.25 GHz speed grade"). It is built by ``flow/config_1250.mk``, which
includes release 1.0's configuration and changes the sources (the patched copy of ``make clip-sources``), the
period, the thresholds and the spares. The constraints are release 1.0's file with the grade's budgets,
selected by ``MORESCA_GRADE``. Release 1.0's constraints came out of that file unchanged: written out by
``write_sdc`` on release 1.0's placed database in both modes, they are byte for byte those of the file before
the change.

The RTL was taken as it is. No RTL patch for timing was needed, so there is none.

The runs
========

Run 1 is the grade without spare cells (variant ``g1250_t1``, eight threads). Run 2 is the grade as it is built
now (variant ``g1250``, seven threads). Both come from the same synthesis.

Synthesis
---------

Synthesis maps at SS against 800 ps with every RVT and SLVT cell barred, so the logic is LVT, and the later
stages bar RVT only. Of 52,391 cells, 52,388 are LVT. The other three are the RVT clock gates that the RTL
instantiates. Yosys took 4 min 11 s.

Placement: where the time goes (run 1)
--------------------------------------

The worst setup paths by class at SS after detailed placement, with ideal clocks and placement parasitics,
from ``make path-classes PATHS_STAGE=3_place`` (``flow/path_classes.tcl``), against release 1.0's worst path
class:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - After the tree and repair (ps)
     - Routed, extracted (ps)
   * - coefficient fanout into the product rows
     - +53.3
     - +39.3
     - +28.3
   * - carry-save trees
     - +249.6
     - +230.3
     - +221.5
   * - final combine (``stage7`` to ``total_high``)
     - -104.4
     - +2.0
     - +47.4
   * - SRAM reads
     - +453.0
     - +542.6
     - +544.9
   * - observation bus, input leg
     - +106.8
     - +41.3
     - +64.0
   * - observation bus, output leg
     - +81.1
     - +101.0
     - +111.2
   * - AXI inputs
     - +353.2
     - +314.0
     - +314.4
   * - AXI outputs and ``irq``
     - +535.3
     - +529.6
     - +540.9
   * - all endpoints (WNS, TNS)
     - -104.4, -5,765.2
     - +2.0, 0
     - +12.1, 0

The threshold did what release 1.0's worst class needed. The coefficient fanout into the product rows, which
bound release 1.0 at 889 ps, is 53 ps inside 800 ps at placement in LVT. What bound the grade at placement was
the final combine of each tree, a ripple of eight MAJ cells from ``stage7_carry`` to ``total_high``
(849 ps against 745 ps required), followed by control fanouts that the resize stage had buffered with BUFx2
cells (``capture.count`` to ``capture.obs_wdata`` at -97.8 ps, ``coef_bank.countdown`` to
``coef_active`` at -53.0 ps) and the solver's multiply-add at -69.3 ps. Timing repair after the tree took them
all: 314 cells resized (228 of them LVT to SLVT), 5 buffers inserted, 7 removed, 24 pin swaps, in 146 s, and
the final combine ended at +2.0 ps. The SLVT share went from 0.1% of cells at placement to 0.9% after the tree.
No fanout tree, placement region or RTL change was needed.

Routing (run 1)
---------------

Global routing had no overflow (24.7% of M2 to M7) and detailed routing ended with 0 violations in 53 minutes
at a peak of 19.6 GB. With the extracted parasitics setup came out better than after the tree (+12.1 ps at SS,
the worst in ``gram.value_re`` to ``gram.basis_cube``), and hold at FF missed by 6.3 ps on 8 endpoints, all
``axi_bridge.s_axi_rdata`` and ``s_axi_bresp`` flops that capture ``clk`` data on ``axi_clk``, where the hold
uncertainty is 33 ps (8 ps and the 25 ps pin offset).
