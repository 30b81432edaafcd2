==============================================================
g1250_2: release 2.0, the grade's clock tree and the full build
==============================================================

The second record of the 1.25 GHz grade (``doc/specification.rst``, section "1.25 GHz speed grade"). The first,
``g1250_1.rst``, signed off the grade's layout but missed the specification's clock skew: the five SRAM clock
pins arrived about 150 ps before the registers. This record holds the cause, the fix, a trial of the fixed tree,
and the single ``make signoff`` run from a clean checkout that builds and signs off all three releases.

The cause
=========

``flow/sram_clocks.tcl`` takes the SRAM clock pins off before the tree is built and afterwards hangs each SRAM
on a buffer of its own, fed by the net that feeds the nearest leaf of the register tree. Its leaf search walks
down from the clock net through the tree builder's buffers and takes as a leaf any net with a load that is not
one of them. Tracing the grade's tree at the clock tree stage (variant ``g1250``, ``4_cts.odb``) showed two
faults of that search where ``g1250_1.rst`` had named one:

* The tree builder had set a delay buffer, ``delaybuf_1_clk``, between ``clk`` and the register tree's root
  buffer (``clk -> delaybuf_1_clk -> clkbuf_regs_0_clk -> clk_regs``). The search walked only through buffers
  named ``clk*``, so it stopped there and never reached a register leaf. The only leaves it found were the root's
  nets: ``clknet_0_clk``, whose loads are the clock gates' short tree (``Clock net "clk" for macros has 3
  sinks``) and a second delay buffer. Hence ``fed from clk`` and ``fed from clknet_0_clk`` in the log.
* A net whose only loads apart from tree buffers are clock gates counted as a leaf, though no register hangs on
  it.

In release 1.0's tree ``clk`` feeds ``clkbuf_regs_0_clk`` directly and the one delay buffer stands on the clock
gates' side, so the search reached the register leaves and chose ``clknet_5_31_0_clk_regs`` and its
neighbours.

The fix (3aac2fa): the search walks through the builder's delay buffers (``delaybuf_*``) as tree buffers, and a
net counts as a leaf only if it has a load that is not a clock gate. A first attempt with the second half alone
(df666f5) still read ``fed from clk`` on the grade's tree, which is how the first fault was found; the full
build was stopped in its synthesis and started again on 3aac2fa.

On release 1.0's routed tree (``4_cts.odb`` of its build) the leaf search with the old rule and with the new
one, run side by side from ``clk`` for each SRAM buffer's pin, chose the same five nets, which are the nets the
released database uses. The clock gates' nets it drops were never the nearest, and the nets beyond the delay
buffer it adds hold only clock gates. Release 1.0's rows in ``runs/signoff.csv`` from the full build below
show the result.

Trial of the fixed tree
=======================

``make cts`` and ``make grt`` with ``GRADE=1250 VARIANT=g1250 NUM_CORES=7`` at 3aac2fa, from run 2's placement of
``g1250_1.rst`` (the stamps kept synthesis and placement):

* ``SRAM clock: capture.g_sram\[0\].u_sram.u_macro/clk on clknet_sram_0, fed from clknet_5_31_0_clk_regs``,
  and the others from ``clknet_5_27_0_clk_regs``, ``clknet_5_31_0_clk_regs``, ``clknet_5_30_0_clk_regs`` and
  ``clknet_5_15_0_clk_regs``.
* ``tests/check_clock_tree.tcl`` on ``4_cts.odb`` with placement parasitics (``-spef placement``):

  ::

      corner clock             sinks   max (ps)  mean (ps) skew (ps)
      ss     clk                6389      324.5      289.1     63.1
      ss     axi_clk              93      289.9      288.2      4.4
      ss     clk with axi_clk    348      324.5          -     41.3
      tt     clk                6389      238.3      211.1     48.1
      ff     clk                6389      190.5      167.9     39.3
      clock tree check: PASS

* Timing repair after the tree: setup from -169.3 ps to within its 20 ps margin at the final combine
  (``datapath.tree[1].total_high[17]``, +7.7 ps as the repair reports it); hold from -43.5 ps, now at the SRAMs'
  write data pins, which the SRAM clocks no longer arrive early for, with 1,742 hold buffers (run 2: 1,339).
* Global route: no overflow (24.75%), setup and hold repaired to their margins (236 setup endpoints from
  -7.8 ps; 144 hold buffers).

The trial's later stages were not run in the working build, since the full build's two routers leave no memory
for a third.

The full build: ``make signoff`` from a clean checkout
======================================================

A clone of 3aac2fa in a folder of its own, with ``build`` a link to an empty folder, ran ``make signoff`` on an
idle machine (15 cores, 47 GB), from 11:49:30 to 15:31:52: 3 h 42 min. The phases, as the Makefile plans them:

.. list-table::
   :header-rows: 1

   * - Phase
     - Jobs
     - Ended after
     - Memory
   * - 1
     - release 1.0's base to GDS (8 threads), the grade's base to GDS (7 threads), release 1.1's synthesis
     - 2 h 03 min (detailed route 1 h 05 min and 1 h 13 min)
     - peaks 19.7 and 19.6 GB for the two routers (their logs)
   * - 2
     - both timing ECOs; the grade's views
     - 2 h 13 min
     - not read
   * - 3
     - release 1.0's views, sign-off and own checks; release 1.1's ECO and views; ``tests/check_clip_mutants.py``
     - 3 h 01 min
     - 25 GB in use when read once (14:22)
   * - 4
     - sign-off and own checks of releases 1.1 and 2.0 side by side
     - 3 h 42 min
     - 15 GB in use when read once (14:52)

The grade's tree hung the SRAMs on register leaves as in the trial (``fed from clknet_5_31_0_clk_regs``, ``_27_``,
``_31_``, ``_30_``, ``_15_``); release 1.0's on the leaves of its release (``_31_``, ``_27_``, ``_31_``, ``_26_``,
``_15_``). Both routes ended with no router marker and no antenna violation. Both timing ECOs found nothing to
do (``ECO: 0 cells swapped to another threshold voltage in place, 0 cells new, moved or resized``): release 1.0
at setup +6.26 ps and hold +3.45 ps, the grade at setup +22.68 ps and hold +1.51 ps.

The target ended with status 1:

::

    make signoff: views_1.0 0
    make signoff: moresca_dpd 0
    make signoff: own_checks_1.0 0
    make signoff: build_1.1 0
    make signoff: clip_mutants 0
    make signoff: moresca_dpd_clip 0
    make signoff: own_checks_1.1 2
    make signoff: build_1250 0
    make signoff: moresca_dpd_1250 0
    make signoff: own_checks_1250 0
    make: *** [Makefile:144: signoff] Error 1

All three verdicts were SIGNOFF PASS:

::

    SIGNOFF PASS moresca_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_clip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(lock is not applicable in that clone, which has no locked files beside it). Release 1.0's and release 1.1's
rows of ``runs/signoff.csv`` came out equal to the committed ones, to the last digit; the grade's rows changed
with its new tree. Release 1.0's and the grade's own checks passed, 11 of 11 and 13 of 13. Release 1.1's failed
two, the scan flush (``FAIL Verilator build failed``, with ``has no member named
'scan_harness__DOT__dut__DOT___23103_'``) and the views check (``FAIL: ss: sta session failed`` at each corner).

The cause is the plan of phase 4, not the layout: the two own check runs of that phase ran side by side, and
``tests/check_scan.py`` and ``tests/check_views.py`` wrote their generated files to fixed folders
(``build/scan/flush``, ``build/views/check_views``), so release 1.1's Verilator build compiled among the
grade's generated files and its timing sessions read the grade's scripts. ``tests/check_reset_x.py`` (which
empties its folder first) and ``tests/check_taps.py`` shared folders too, and passed by their timing. The fix
(aad6f21): each of the four takes ``--work``, and ``tests/own_checks.sh`` gives each variant its own folders under
``build/own_checks/VARIANT/work``. The own checks of releases 1.1 and 2.0 were then run again on the same
build, side by side as phase 4 runs them (``make own-checks-clip`` and ``make own-checks-1250``).
Both passed, the grade's with the same figures as in the full build:

::

    make own-checks-clip:  listed misses: 0 / 11 passed, 0 failed
    make own-checks-1250:  listed misses: 0 / 13 passed, 0 failed

The target was not run again from a clean checkout after the fix.

The grade's results
===================

From the sign-off run of the full build (``build/signoff/moresca_dpd_1250/report.json``) and the own checks
above, beside ``g1250_1.rst``'s signed-off build, whose tree fed the SRAMs from the root:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``g1250_1`` run 2
     - this build
   * - setup, SS ``func`` / ``shift``
     - +22.3 ps / +384.9 ps
     - +22.7 ps / +461.9 ps
   * - setup, TT ``func``
     - +112.9 ps
     - +114.0 ps
   * - hold, FF / TT / SS
     - +2.6 ps / +7.6 ps / +11.4 ps
     - +1.5 ps / +9.1 ps / +13.3 ps
   * - worst slew at SS
     - 267.9 ps
     - 286.7 ps (limit 320)
   * - ``clk`` insertion and skew, SS / TT / FF
     - skew 177.8 / 127.2 / 98.7 ps (missed)
     - 297.8 and 57.6 / 221.4 and 45.2 / 178.5 and 37.4 ps
   * - ``axi_clk`` insertion and skew, SS
     - 353.7 ps (missed)
     - 280.8 and 6.7 ps
   * - ``clk`` with ``axi_clk`` registers that exchange data, SS
     - 204.7 ps (missed)
     - 41.0 ps
   * - port registers against their clock's mean, SS
     - not recorded
     - +2.5 to +4.0 ps (29 ``obs_out`` and 29 ``obs_in`` registers)
   * - power on the workload, TT
     - 72.85 mW
     - 72.88 mW (38.65 mW in the five SRAMs, 7.42 mW in the clock, 0.73 mW leakage)
   * - static drop, VDD / VSS
     - 1.98% / 2.46%
     - 1.98% / 2.46% (13.8 / 17.2 mV), both worst at the Gram SRAM
   * - placed cells, cell area
     - 56,357 (858 spare), 8,308 um2
     - 56,669 (858 spare), 8,331 um2
   * - placed utilization, spares included
     - 60.7%
     - 60.9%
   * - SLVT share at placement / tree / route
     - 0.1% / 0.9% / 1.2%
     - 0.1% / 0.9% / 1.1% (``make vt-stages``)
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0; no judged DRC marker (10,834 in 21 rules that stock blocks break too); LVS clean, 0 of 55,838 nets open
   * - flat row of two: bus setup SS, hold FF
     - +461.1 ps, +57.0 ps
     - +447.5 ps, +61.0 ps
   * - views against the netlist
     - within 1.1 ps
     - within 1.1 ps

The power split is summed from sign-off's ``power/instances.tsv`` (the SRAMs' cells, the instances that
``power/clocks.log`` groups as clock, and every cell's leakage), with the SRAM powers of the limits added to the
SRAMs, as in ``g1250_1.rst``.

The placed cells rose by 312. The repair after the tree inserted 1,742 hold buffers in this build, as in the
trial (run 2 of ``g1250_1.rst``: 1,339); with the SRAMs on register leaves the short paths lie elsewhere, at the
SRAMs' write data pins among them. The cause of each added cell was not traced. The worst hold path at FF is now
``regs.irq_level`` to ``axi_bridge.irq``, from ``clk`` to ``axi_clk``, at +1.5 ps after the 33 ps inter-clock
hold uncertainty of the constraints; the worst setup path at SS is again ``capture.read_bank`` to
``regs.ack_rdata[23]``, at +22.7 ps. Both are in ``g1250_2_paths.txt``, copied from sign-off's reports. The
timing ECO found nothing to repair, since the routed base met both at every corner.

The layout picture ``layout_1250.png`` (``make picture-1250``) is this build's ``g1250_eco``, with the 858 spare
cells in red.

The release run
===============

In the same build, with the clone brought to the release commit f627611 (documents, ``runs/signoff.csv`` with
the full build's rows, ``tb/pending`` removed, since nothing fails under its clock tree row any more) and the
locked files beside it, ``signoff run signoff/moresca_dpd_1250.toml -D variant=g1250_eco --release -j 8`` ran
from 15:50 to 16:08:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moresca_dpd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the full build's sign-off run.

CI
==

A clean clone of f627611 ran ``.ci/run`` with an empty ``HOME`` beside the release run: 11 passed, 0 failed, in
14 min 9 s (848 s).

Not done in this record
=======================

* ``make signoff`` has not run again from a clean checkout since the fix of aad6f21, so no single run of the
  target has yet ended with status 0 with all three releases in it. The failed step passed when run again, and
  the run would take about 3 h 42 min.
