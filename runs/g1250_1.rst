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

The ECO of run 1 (``make eco GRADE=1250 VARIANT=g1250_t1``) repaired that hold with 29 cells, to +0.24 ps on
its estimates, and routed the touched nets and their neighbours' (522 nets) to 0 violations in a second
detailed route of the whole die (36 minutes, 20.8 GB peak). A whole sign-off run of that variant
(``signoff run signoff/moresca_dpd_1250.toml -D variant=g1250_t1_eco``, without ``--record``) then passed 27
checks and failed two:

::

    fail hold/func/FF: -0.004389 ns (at least 0), regs.ack_rdata[10]$_DFFE_PP_/QN to axi_bridge.s_axi_rdata[10]$_SDFFE_PN0P_/D; 2 of 13196 endpoints miss, by 0.005254 ns in all
    error run: runs/signoff.csv has no row for moresca_dpd_1250: run once with --record, and commit it
    SIGNOFF FAIL moresca_dpd_1250 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The second is expected of a run without ``--record``. The first shows that the estimates of the new buffers'
nets were 4.6 ps too kind. The ECO now repairs hold with 8 ps to spare (``flow/eco.tcl``). Releases 1.0 and
1.1 met hold before their ECO and never enter that repair, so their results do not change. That run also
measured the workload's power at TT as 72.55 mW and passed design, bench, coverage, mutants, gatesim, equiv,
crossings, routing, drc, lvs, ir, electrical and goals, with the update at 529.85 cycles per K^2.

Run 2: the grade with spares
----------------------------

Run 2 added the spare cells (``flow/spares.tcl``, ``MORESCA_SPARES = 1``). It took three attempts.

1. Global placement ended and the hook stopped at once: ``Error: global_place.tcl, 78 can't read "core": no
   such variable``. The flow sources its hooks inside a procedure, so the spare script's own procedures did
   not see the names it had set. They are now declared global at the top of the script.
2. The scan check of CI's placement of the grade failed to build its Verilator model:
   ``%Error: build/flow/scan_check.v:247039:22: Unsupported in C: Instance has the same name as variable:
   'spare_g01_tie_1'``. A tie net had taken its tie cell's name, which is not legal Verilog either. The nets
   are now ``spare_gNN_low_N``. The attempt was stopped in detailed routing and placed again.
3. The build below.

Releases 1.0 and 1.1 under the changed ECO
------------------------------------------

The ECO script changed twice for the grade: it routes nets left without wires after repair, and it repairs
hold with 8 ps to spare. Run on release 1.0's routed database (``base/5_2_route.odb`` with its SPEF) and on
release 1.1's (``clip/5_2_route.odb``), both from the build of ``runs/clip_eco_1.rst``, the changed
``flow/eco.tcl`` wrote the same report lines as before, one new line apart
(``ECO: 0 signal nets without a wire after repair``), and databases whose DEF is byte for byte that of the
``base_eco`` and ``clip_eco`` variants of that build. Both met hold and setup before the ECO (+3.45 and +3.48 ps
hold, +6.26 and +6.13 ps setup), so neither enters a repair.

Run 2, third attempt (variant ``g1250``, seven threads; ``make gds GRADE=1250`` at 1a5b2dc, then
``make grade-eco`` and ``signoff run signoff/moresca_dpd_1250.toml -D variant=g1250_eco -j 8 --record`` at
c332bd7, ``make views`` and ``tests/own_checks.sh`` for the grade at c332bd7):

* ``flow/spares.tcl``: ``Spare cells: 66 groups of 13 cells, 14 grid points dropped, farthest point 16.67 um
  from a group``. Placed utilization 59.0% with the spares (94.3 um2), 60.7% at the end.
* The paths by class matched run 1 to within a few ps (``build/flow/paths``): final combine -105.6 ps placed,
  +7.4 ps after the tree, +42.8 ps routed; coefficient fanout +48.3, +41.2, +31.8 ps. Timing repair after the
  tree resized 301 cells (223 to SLVT) and inserted 1,339 hold buffers.
* Detailed routing ended with 0 violations in 61.7 minutes, at 19.3 GB; global routing had no overflow (24.8%).
  Routed and extracted, setup at SS was +20.1 ps and hold at FF -10.8 ps, again on ``axi_bridge.s_axi_rdata``.
* The ECO repaired hold with 186 cells new or moved, to +8.0 ps on its estimates, routed 3,301 nets to 0
  violations in its own detailed route, and took 47.7 minutes at 20.9 GB. No threshold swap was needed, and
  ``flow/check_wires.tcl`` found every signal net wired.

Threshold mix by stage (``make vt-stages``, share of cells, spares included as LVT):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - LVT
     - RVT
   * - placed (``3_place``)
     - 53,492
     - 0.1%
     - 99.9%
     - 0.1%
   * - clock tree and repair (``4_cts``)
     - 56,096
     - 0.9%
     - 99.1%
     - 0.0% (28 cells)
   * - routed (``6_final``)
     - 56,256
     - 1.2%
     - 98.8%
     - 0.0% (28 cells)
   * - after the ECO (``g1250_eco``)
     - 56,357
     - 1.2% (649 cells)
     - 98.8%
     - 0.0% (28 cells)

The 28 RVT cells are the three clock gates that the RTL instantiates and the scan and port cells that
``flow/scan_chains.tcl`` and ``flow/port_buffers.tcl`` create by name, which the grade's bar on RVT in the
tool's repairs does not reach.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 176 s
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS moresca_dpd_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 after its ECO
     - Run 2 after its ECO
   * - setup, SS ``func`` / ``shift``
     - +12.1 ps (routed, before the ECO)
     - +22.3 ps / +384.9 ps
   * - setup, TT / FF ``func``
     - not recorded
     - +112.9 ps / +146.9 ps
   * - hold, FF / TT / SS
     - -4.4 ps at FF (sign-off)
     - +2.6 ps / +7.6 ps / +11.4 ps
   * - worst slew at SS
     - within the limit
     - 267.9 ps (limit 320)
   * - power on the workload, TT
     - 72.55 mW
     - 72.85 mW (38.65 mW in the five SRAMs, 7.42 mW in the clock, 0.73 mW leakage)
   * - static drop, VDD / VSS
     - passed
     - 1.98% / 2.46% (13.8 / 17.2 mV), both worst at the Gram SRAM
   * - placed cells, cell area
     - not recorded
     - 56,357 (858 of them spare), 8,308 um2
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0; no judged DRC marker (10,824 in 21 rules that stock blocks break too); LVS clean, 0 of 55,526 nets open

The worst setup path at SS (+22.3 ps) runs from ``capture.read_bank`` to ``regs.ack_rdata[23]``, the same
class that bound release 1.0 once; the worst hold path at FF (+2.6 ps) is ``scan_in[1]`` into
``coef_bank.coef_active[44]/SI``. Both are in ``g1250_1_paths.txt``.

Own checks (``tests/own_checks.sh g1250_eco``): 11 passed, 2 failed.

* Passed: floorplan and utilization (60.7%, spares included, under 68%), scan arcs and scan flush (8 of 8
  chains, the 66 spare flops in none), supply shorts before and after the ECO, Vt mix, the flat row of two
  grade instances (bus setup +461.1 ps at SS, bus hold +57.0 ps at FF, all paths +22.3 / +2.5 ps, hold inside an
  instance the same flat and alone), four-state reset, taps, spares (66 groups, 858 cells, 1.52% of the
  placed cells, worst point 16.8 um from a group, LVT) and the LEF against release 1.0's (238 pins, 260 shapes,
  24 supply shapes, equal).
* Failed: views, on a fault of the check. Its reference clock for the port timing had release 1.0's AXI period
  (1,778 ps) written in, which with the grade's 1,600 ps gave the netlist side a common period of 1.4 ms and
  696 arcs off by that. The check now takes ``axi_clk``'s period from the constraints; run again on the
  grade's views it passed (SS, TT and FF within 1.1 ps), and on release 1.0's views it still passes (within
  1.0 ps).
* Failed: clock tree. ``clk`` skew is 177.8 ps at SS, 127.2 ps at TT and 98.7 ps at FF, 204.7 ps between
  ``clk`` and ``axi_clk`` registers that exchange data at SS (limit 80 ps), and ``axi_clk`` insertion is
  353.7 ps at SS (limit 350 ps). The five SRAM clock pins arrive at 149 to 179 ps at SS, the registers at 291
  to 327 ps. ``flow/sram_clocks.tcl`` hangs each SRAM on a buffer fed by the net that feeds the nearest leaf of
  the register tree. In release 1.0 that was a leaf net such as ``clknet_5_31_0_clk_regs``; in both grade runs
  the log reads ``fed from clk`` and ``fed from clknet_0_clk``, the root. Both trees have the same shape: the
  tree builder puts the three clock gates on a short tree of their own under the root (``Clock net "clk" for
  macros has 3 sinks``) and the registers on ``clk_regs``. The script's leaf search takes any net with a load
  other than a clock buffer as a leaf, so the clock gates' net counts, and in the grade's placement its buffer
  lies nearest the SRAMs. Sign-off's own clock checks (port registers within
  40 ps of the mean, clock slew) and every timing check pass with these arrivals, but the specification's
  80 ps does not. It stands in ``tb/pending``. The fix is a leaf search that skips the clock gates' net and takes
  only buffers that drive registers, then a new tree from the clock tree stage on.

Not done in this record
=======================

* ``make signoff`` from a clean checkout has not run with the grade in it. Its phases are planned from the peaks
  measured here: detailed routing 19.3 GB (grade, seven threads) and 19.6 GB (release 1.0, eight), an ECO's
  detailed route 20.9 GB, global routing 2.2 GB, the final report 2.5 GB, everything before routing under
  2 GB. Phase 1 holds the two bases' routers side by side (about 39 GB of 47), phase 2 one ECO router,
  phase 3 release 1.1's ECO router beside release 1.0's sign-off and the mutant check.
* ``signoff run signoff/moresca_dpd_1250.toml --release`` has not run.
* CI with the grade: a clean-clone run of 2ed68c5 passed 11 of 11 in 18 min 11 s (1,091 s), beside a
  detailed route, an ECO and a sign-off run, and one of eb74832 passed 11 of 11 in 14 min 30 s (870 s) on an
  idle machine.

Later
=====

``g1250_2.rst`` follows this record. Its trace of the grade's tree found a second fault of the leaf search, which
the diagnosis above does not name: the search walked only buffers named ``clk*`` and stopped at the tree
builder's delay buffer ``delaybuf_1_clk`` above the register tree, so it never reached a register leaf. Both
faults were fixed, and the grade built again from a clean checkout met the clock tree limits.
