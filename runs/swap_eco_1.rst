===================================================
swap_eco_1: release 2.1, the swap status ECO
===================================================

Release 2.1 is release 2.0 (the 1.25 GHz grade, revision 0x02) with one fault mended as a metal-only ECO on its
routed database, and one fault of the build scripts mended beside it.

The faults
==========

After a swap, STATUS read neither ``armed`` nor ``swapped`` for one ``clk`` cycle. ``dpd_coef_bank`` cleared
``armed`` and loaded the active set at the copy edge (s + D + 5 for a strobe on the pins in cycle s), but
registered its swap pulse (``swapped <= copy``), and ``dpd_regs`` set ``STATUS.swapped`` from that register, one
edge later. A read that sampled the registers between edges s + D + 5 and s + D + 6 returned ``armed`` 0 and
``swapped`` 0 while ACTIVE already read the new set, so software that polls until ``armed`` falls and then reads
``swapped`` could take a completed swap for a cancelled one. A W1C of ``swapped`` landing at edge s + D + 6 was
also lost to the late set. Releases 1.0, 1.1 and 2.0 all have this fault.

``flow/post_cts.tcl`` sources ``flow/clock_balance.tcl`` (the ``axi_clk`` delay line), but the ``cts`` stage of
``flow/stamps.py`` did not list it, so a change to it left ``4_cts.odb`` and every later result in place. It is
now in that list (9e9fbeb). Every other script that a hook sources was read and is listed in some stage.

The mend and its tests
======================

``eco/swap/rtl.patch`` makes ``swapped`` the copy condition itself (``assign swapped = copy``), so ``swapped_seen``
is set at the copy edge, with ``armed``'s fall and the active set's load. A set still wins over a W1C in the same
cycle. ``make swap-sources`` lays out ``build/swap/src``: the frozen sources, release 1.1's patches in
``eco/clip/`` and then those in ``eco/swap/``. The frozen RTL and benches, and release 1.1's copy, are unchanged.

Two bench patches test it (``eco/swap/tb.patch``, ``eco/swap/taps.patch``). The top-level bench's new run
``swap_status`` and a sweep added to the taps bench place one access against the copy edge at every offset from
-4 to +4 ``clk`` edges, at sync delays 0, 1, 5 and 29, so both parities of the copy edge against ``axi_clk`` are
met. A STATUS read fails when it shows neither ``armed`` nor ``swapped`` and must show ``swapped`` exactly from the
copy edge; an ACTIVE read must switch sets at that same edge; a W1C of ``swapped`` must clear it exactly when it
lands after the copy edge. Results (Verilator, the bench built as the sign-off builds it):

.. list-table::
   :header-rows: 1

   * - Sources
     - ``swap_status`` (TAPS = 2)
     - ``tests/check_taps.py`` (TAPS = 1, 2, 3)
     - the other 11 runs
   * - revision 0x02 without ``rtl.patch``
     - BENCH FAIL, 8 errors: ``STATUS 0x200 shows neither armed nor swapped, 0 edges from the copy`` and the
       W1C one edge after the copy lost, at each delay
     - FAIL at TAPS 1, 2 and 3 (8 errors each)
     - BENCH PASS
   * - ``build/swap/src``
     - BENCH PASS (0.2 s)
     - PASS; latency 12, update cycles 18,194, 42,918 and 79,442 as before
     - BENCH PASS

CI runs both on every landing (``swap_function``, ``swap_taps``).

The ECO
=======

The mended synthesis (``make swap-synth``, the grade's settings) has every register of release 2.0 but
``coef_bank.swapped``, whose D input carried the copy condition. In the routed database that register's QN drove
one functional load (``_92991_/A1``, in the cone of ``regs.swapped_seen``) and the scan input of the next flop of
its chain. ``flow/swap_eco.tcl`` moves the functional load to the output of an inverter whose input is the
register's D net, so the load sees the same value one edge earlier. The inverter is the spare whose detour between
the D net's driver and the load is shortest: ``spare_g25_inv_2``, with a path of 16.5 um against
2.2 um direct. The register stays where it was, in its chain, with its D net, so a scan capture still observes the
copy condition. No cell is added, moved, resized or removed, and four nets are routed again (the D net, the QN net,
the new net ``swap_eco_status`` and the spare group's tie net). The flow's fill, report and stream steps and the
timing ECO follow, as for release 1.1.

``tests/check_spares.py`` takes the list of spares an ECO used (``--used``, written by the ECO): those must drive
and be driven, and every other spare stays tied and open. The check was seen to fail on the ECO's database
without the list (``FAIL spare_g25_inv_2/Y is connected to swap_eco_status``), on the unchanged database with the
list (``FAIL used spare spare_g25_inv_2/A is still tied``) and with a missing list, and to pass on the ECO's
database with the list.

Sign-off keeps release 2.0's ports, pins, pin order, outline, placement, base layers (fill included) and clock tree
under [frozen], and targets no added, removed, resized or moved cell (``signoff/moresca_dpd_swap.toml``).

The runs
========

1. Run A: a clone of 9e9fbeb with ``build`` a link to an empty folder, phases 1 and 2 of ``make signoff``
   (``make clip-sources``, then ``gds``, ``grade-base``, ``clip-synth-run``, then ``eco``, ``build-1250``), on an
   idle machine from 21:55:52 to 22:58:20. Phase 1 took 54 minutes, detailed routing 28 min 52 s for the grade
   and 25 min 42 s for release 1.0 (peaks 19.5 and 19.5 GB). Release 2.0's timing ECO found nothing to repair,
   at setup +22.68 ps and hold +1.51 ps, as in release 2.0. The mended synthesis ran in the same folder.
2. Trial: ``make swap-route`` at four threads on a copy of run A's ``g1250_eco`` in a folder of its own. The ECO
   route took 21 min 44 s (peak 17.5 GB) and ended with no violation; the timing ECO found nothing to repair
   (setup +22.11 ps, hold +1.07 ps). Its sign-off ran in three parts, since the trial folder first lacked the
   mended sources (the function checks failed to find them): the layout and timing checks of the whole run, then
   ``--only`` the function and logic checks and ``--only macros,power,ir``; every check passed (frozen 7 of 7,
   equiv 6 of 6, mutants, gatesim, drc, lvs, slack, power, ir), and goals failed only on the figures that the
   partial runs left out.
3. Run B: a clean clone of 8b18e5d with ``build`` a link to run A's folder, ``make signoff``, on an otherwise
   idle machine from 23:30:02 to 00:59:11 (1 h 29 min). The stamps kept every stage of both bases, whose inputs
   were unchanged in content (``stamps: kept synth, floorplan, place, cts, route, final``), and the mended
   synthesis by its key; every later step ran: both timing ECOs, release 2.1's ECO (11 min 33 s of detailed
   routing at eight threads, peak 18.9 GB, no violation left) and timing ECO, release 1.1's ECO, the mutant check,
   the views, four sign-off runs and four own check runs.

Run B ended with status 0:

::

    make signoff: views_1.0 0
    make signoff: moresca_dpd 0
    make signoff: own_checks_1.0 0
    make signoff: build_1.1 0
    make signoff: clip_mutants 0
    make signoff: moresca_dpd_clip 0
    make signoff: own_checks_1.1 0
    make signoff: build_1250 0
    make signoff: moresca_dpd_1250 0
    make signoff: own_checks_1250 0
    make signoff: build_2.1 0
    make signoff: moresca_dpd_swap 0
    make signoff: own_checks_2.1 0

    SIGNOFF PASS moresca_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_clip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_swap: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(lock is not applicable in that clone, which has no locked files beside it). The rows of releases 1.0, 1.1 and
2.0 in ``runs/signoff.csv`` came out equal to the committed ones; release 2.1's 22 rows are new. Own checks passed
11 of 11 (1.0), 11 of 11 (1.1), 13 of 13 (2.0) and 13 of 13 (2.1).

Release 2.1 against release 2.0, from the two sign-off runs and own checks of run B:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``g1250_eco``)
     - Release 2.1 (``swap_eco``)
   * - Frozen
     - ``-``
     - 7 of 7: 0 cells added, removed, resized or moved; 40 nets rerouted; base layers and clock tree kept
   * - Setup at SS, ``func`` (``shift``)
     - +22.7 ps (+461.9 ps)
     - +22.1 ps (+461.5 ps)
   * - Hold at FF
     - +1.5 ps
     - +1.1 ps (``regs.irq_level`` to ``axi_bridge.irq``, as before)
   * - Path through the spare inverter
     - ``-``
     - setup +301.5 ps at SS, hold +51.5 ps at FF (``runs/swap_eco_1_paths.txt``)
   * - Bench
     - 11 runs
     - 12 runs, ``swap_status`` among them; equivalence (6 of 6) and RTL (6 of 6) against the mended sources
   * - Power at TT on the workload
     - 72.88 mW
     - 72.88 mW (SRAMs 38.65, clock 7.42, leakage 0.73)
   * - Static drop, VDD and VSS
     - 13.8 and 17.2 mV
     - 13.8 and 17.2 mV
   * - Clock skew ``clk`` at SS, TT, FF
     - 57.6, 45.2, 37.4 ps
     - 57.0, 44.8, 37.1 ps (insertion 297.6 ps at SS; ``clk`` with ``axi_clk`` 41.0 ps)
   * - Row of two, bus setup and hold
     - +447.5 and +61.0 ps
     - +447.5 and +61.0 ps; views within 1.1 ps
   * - Spares
     - 858 in 66 groups, none used
     - 858 in 66 groups, one used (``spare_g25_inv_2``)

The router rerouted 40 nets, the four of the edit and neighbours it moved, among them clock wires: the hold
figure and the skew moved by under 1 ps. The timing ECO found nothing to repair (``ECO: 0 cells swapped to another
threshold voltage in place, 0 cells new, moved or resized``), so the change stays in metal.

Release run
===========

Commit 3dae06d (run B's rows of ``runs/signoff.csv`` committed), a clean clone with ``build`` linked to run B's
folder and the locked files beside it: ``signoff run signoff/moresca_dpd_swap.toml -D variant=swap_eco --release
-j 8``, 12 min 38 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 168 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moresca_dpd_swap: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) on a clean clone of 3dae06d passed 14 of 14 in 18 min 20 s, beside the release
run and the first phase of a ``make signoff``.

Run C: ``make signoff`` from an empty build folder
==================================================

A clean clone of 3dae06d with ``build`` a link to an empty folder ran ``make signoff`` from 01:02:29 to 03:34:54
(2 h 32 min), beside the release run and CI for its first 18 minutes. It ended with status 0, every status line
0, with own checks 11, 11, 13 and 13 of as many and every row of ``runs/signoff.csv``, release 2.1's included,
equal to the committed ones. The locked files were beside this clone, so lock was compared:

::

    SIGNOFF PASS moresca_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_clip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moresca_dpd_swap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not done
========

* Releases 1.0 and 1.1 keep the fault; their documents say so and give the workaround (*MORESCA-DPD integration*,
  section "Sync strobe and arming").
* The register ``coef_bank.swapped`` stays as a scan-only flop with no functional load. The equivalence and RTL
  checks pass with it; it costs its clock pin's share of the clock power, within the figure's rounding.
