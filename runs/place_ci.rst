Placement of the committed RTL in CI
====================================

This is the flow as CI runs it (``make ci`` from a clean clone of commit 7635a21, six flow threads, 37 minutes for the
whole test command). Synthesis gave 52,380 cells (the datapath's register copies added about 800 to the 51,545 of the
first synthesis) and 10,308 um2 of cell area. After placement::

   Design area 11043 um^2 60% utilization.
   tns max 0.00
   wns max 0.00
   worst slack max 6.20
   Supplies at placed: every supply pin connected, VDD and VSS grids continuous
   Constraints: every SDC query matched, check_setup clean

The worst path (+6.2 ps) runs from the active coefficient bit ``coef_bank.coef_active[163]`` through a buffer tree
(fanout 4, 7 and 10), a Booth select and four 3:2 levels of stage 5 to ``datapath.tree[1].level[4].operands[0][4]``.
The reset inputs come first in the flow's report only because of the order of path groups, with about 830 ps to spare.
The same RTL placed by a separate run on eight threads gave the same slack. The early sign-off run
passed lock, placement (taps, 53,322 cells), exceptions, constrained (19 of 19) and sdc (21 of 21) with 26,568 timed
endpoints, and the floorplan and scan check passed (outline 120.042 x 156.060 um, placed utilization 59.9%,
synthesized utilization 56.3%, capture channel 8.000 um, 6,405 flops all scan flops, chains not stitched).

============================ ============ ============ =============
Figure                       place_1      place_4      this run
============================ ============ ============ =============
WNS (ps)                     -92.2        -18.0        0 (+6.2)
TNS (ps)                     -11,692.5    -18.6        0
Placed utilization           58.7%        59.5%        59.9%
SLVT share of placed cells   12.1%        2.4%         2.5%
============================ ============ ============ =============

The Vt shares were counted from ``3_place.odb`` by master name (RVT 75.7%, LVT 21.8%, SLVT 2.5% of 53,322 cells).
The slack is with ideal clocks, both corners loaded in one session and no extracted parasitics. Hold, the clock trees
and routing were not run.

Placement without the timing-driven mode (commit cde39dc)
=========================================================

In the third full pass the placer's global step (``3_3_place_gp``) took 19 min 32 s of the flow's 26 minutes up to
the placed database, nearly all of it in its two timing-driven rounds (each a whole timing update and
``repair_design`` inside the placer). The same step with ``GPL_TIMING_DRIVEN=0``, on that pass's ``3_2_place_iop.odb``
at four threads, took 76 s. CI therefore places as its own variant ``ci`` with that setting, and the stamps count
a stage variable given on make's command line, so a later ``make place`` of the variant ``base`` is never served
this placement. The checks that follow read constraints, taps, macros, pins, scan and the placed area; the timed
placement is ``make place``'s, and the full passes use it.

A clean clone of cde39dc, run as CI runs it (``env -i`` with an empty HOME, ``.ci/run``), passed 8 of 8 in 1,030 s
(17.2 minutes), against 1,732 s for 7125b05. The machine was not idle: a full flow on eight threads and an ECO on
six ran beside it. Its stage times: synthesis 4:47, floorplan 1:52 in five steps, global placement 1:36, resize
2:46, detailed placement 2:31. Its floorplan check: placed utilization 59.1% (58.4% in the timed placement of the
third pass), synthesized 54.9%, gaps 2.160 um, channel 8.000 um, 6,405 scan flops in chains of 902, 902, 902, 902,
902, 901, 901 and 93. The early sign-off passed lock, placement (taps, 53,926 cells), exceptions (3 of 3),
constrained (19 of 19) and sdc (21 of 21), with 26,569 timed endpoints.

A clean clone of 65bffb8 (the records of release 1.0 on top of the same CI), run the same way with one ECO on six
threads beside it, passed 8 of 8 in 891 s (14.9 minutes).
A clean clone of ba0ec5c, on an otherwise idle machine, passed 8 of 8 in 848 s (14.1 minutes).
