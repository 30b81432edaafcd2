====================================================================
eco_2: the ECO of commit 448ba0b on the third pass's routed database
====================================================================

``make eco NUM_CORES=6`` (ECO of 448ba0b) on the routed database of `full_3.rst`_, to try the changed ECO before
the fourth pass reached it. Since `full_3.rst`_ its script swaps threshold voltage in place first (no new
wires), repairs hold only where it is missed, writes its placed and globally routed database before detailed
routing, and when its router stops with DRT-1231 ``make eco`` routes that database in a second OpenROAD session
(``flow/eco_route.tcl``), after unrouting the nets of each cell that the error names. The script's report::

    before  setup WNS     5.83 ps  TNS       0.00 ps  hold WNS     4.79 ps  slew violations 19
    ECO: 0 clock leaf buffers moved to their sinks
    ECO: 0 cells swapped to another threshold voltage in place, 7 cells new, moved or resized
    ECO: 183 nets of these and their neighbours rerouted
    placed  setup WNS     5.83 ps  TNS       0.00 ps  hold WNS     4.79 ps  slew violations 17
    ECO route: no access to a pin of datapath.tree\[0\].stage7_sum\[0\]$_DFF_P_ in the first session; its 4 routed nets unrouted
    ECO route: routed in a session of its own

``repair_design`` put 7 buffers on the 4 nets over the slew limit; setup and hold needed nothing (the hold
repair of `full_3.rst`_'s ECO had added one buffer only because it repaired to 5 ps). The "placed" line still
reads the extracted parasitics of the nets that the buffers split, so its slew count means nothing; sign-off
extracts afresh.

The first session's router went from 615 violations after its first iteration to 93 after its second and
stopped in its third, as in the second and third passes::

    [ERROR DRT-1231] Pin datapath.tree\[0\].stage7_sum\[0\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0930] ECO routing stopped: DRT-1231

The second session read the placed database, unrouted the 4 nets of that flop, computed pin access for every
cell afresh and routed from the stored guides: 620, 100, 96, 4, 4 and 0 violations after its six iterations,
36 minutes on six threads beside another flow. The flow's fill, final report and GDS steps then ran on the
result as the variant ``base_eco``. So the router's stop comes from the first session's pin access, which does
not see a new neighbour of an untouched cell; a session of its own does.

Sign-off of that variant, ``signoff run signoff/moresca_dpd.toml -D variant=base_eco -j 6 --out
build/signoff_fb`` (whole, without ``--record``), ended::

    SIGNOFF FAIL moresca_dpd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    fail slew/func/SS: 11 pins over; worst datapath.tap_line[1].digits[24]$_DFF_P_/SE 0.3261 ns (at most 0.32), ...

(the slew rows had left ``signoff/pending`` in b8e5b49, hence FAIL rather than OPEN). The two NAND2x1 nets were
repaired; the 11 scan enable pins (322 to 326 ps) were not, because ``scan_en`` is a constant under the SDC's case
analysis in the ECO session and ``repair_design`` passes a constant net by, as at the resize stage before
``flow/pre_resize.tcl`` lifted it. Commit 8cf6163 lifts it in the ECO as well. Everything else passed: routing
(0 router markers), drc (0 judged markers), lvs, slack (setup +6.0 ps at SS in ``func``, +571.6 ps in ``shift``,
hold +3.5 ps at FF, TT +157.0 / +14.3 ps), ir (2.21%), power (64.6 mW), 55,760 placed cells, 8,161.9 um2.

The ECO of 8cf6163 on the same database
=======================================

``make eco NUM_CORES=6`` again on the routed database of `full_3.rst`_, with ``scan_en``'s case analysis lifted
for the slew repair. Its report::

    before  setup WNS     5.83 ps  TNS       0.00 ps  hold WNS     4.79 ps  slew violations 19
    ECO: 0 clock leaf buffers moved to their sinks
    ECO: 0 cells swapped to another threshold voltage in place, 15 cells new, moved or resized
    ECO: 369 nets of these and their neighbours rerouted
    placed  setup WNS     5.83 ps  TNS       0.00 ps  hold WNS     4.79 ps  slew violations 6
    ECO route: no access to a pin of datapath.tree\[0\].stage7_sum\[0\]$_DFF_P_ in the first session; its 4 routed nets unrouted
    ECO route: routed in a session of its own

``repair_design`` now buffered the scan enable branches as well (15 cells against 7). The first session's router
went from 1,627 to 129 violations and stopped with DRT-1231 on the same pin; the second session routed from
1,632, 136 and 108 to 0 violations in 32 minutes on six threads. Sign-off of that variant, ``signoff run
signoff/moresca_dpd.toml -D variant=base_eco -j 8 --out build/signoff_eco3`` in the main working copy::

    SIGNOFF PASS moresca_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with 0 pins over the slew limit (worst 307.8 ps at SS), setup +6.1 ps at SS in ``func`` (+571.5 ps in
``shift``), hold +4.7 ps at FF, TT +156.3 / +13.8 ps, 0 router markers, 0 judged DRC markers, LVS clean, IR drop
2.21%, 64.6 mW, 55,762 placed cells and 8,162.5 um2. The own checks were not run on this variant. So the ECO
stage now closes the slew class that the third pass left and routes past the router's stop; the released block
(`full_4.rst`_) needed neither.

.. _full_3.rst: full_3.rst
.. _full_4.rst: full_4.rst
