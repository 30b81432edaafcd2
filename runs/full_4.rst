======================================================================
full_4: make signoff from a clean checkout, SIGNOFF PASS (release 1.0)
======================================================================

`full_3.rst`_ met setup and hold at every corner in both modes before any ECO, and ended SIGNOFF OPEN on one class:
19 pins 2 to 37 ps over the 320 ps slew limit at SS once extracted, on two long NAND2x1 nets and on scan enable
branches, all under the limit on the flow's estimates. Its ECO repaired the NAND2x1 nets but stopped in the router
(DRT-1231). Commit 448ba0b fixes the class at its cause and makes the ECO robust:

* ``SLEW_MARGIN = 20`` (``flow/config.mk``): ``repair_design`` aims 20% inside the limit at the resize stage,
  where ``flow/pre_resize.tcl`` lifts ``scan_en``'s case analysis so that its tree is repaired too, and again on
  the global route's parasitics. The resize stage found 22 slew violations (4 in `full_3.rst`_) and put 891
  buffers on 136 nets (442 on 120); global route found 10 more nets and put 20 buffers on them (none in
  `full_3.rst`_).
* ``flow/eco.tcl`` swaps threshold voltage in place first (no new wires), repairs hold only where it is missed,
  writes its placed database before detailed routing, and ``make eco`` routes that database in a session of its
  own (``flow/eco_route.tcl``) when the first session's router stops with DRT-1231. That path was tried on
  `full_3.rst`_'s database in `eco_2.rst`_, where it routed to 0 violations.

Commit b8e5b49 then emptied ``signoff/pending``, since a row under which nothing fails must go.

The run
=======

``git clone`` of the repository at 448ba0b into an empty folder, ``build`` a link to an empty folder, then
``make signoff NUM_CORES=8`` from 17:11 UTC. The working copy was fast-forwarded to b8e5b49 during synthesis;
that commit changed only ``signoff/pending``, which nothing before the sign-off run reads, so the run is that of
b8e5b49. ``make signoff`` rebuilt everything from the RTL (commit 5f87a0d): synthesis, floorplan, placement,
tree, routing, GDS (18:52), the ECO and its GDS (18:59), the views (19:04), the whole sign-off run with
``--record`` (19:26) and ``tests/own_checks.sh`` (19:40): 2 h 29 min in all. Another ECO and a sign-off run of
`eco_2.rst`_ and a CI run (`place_ci.rst`_) shared the machine for part of that time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Notes
   * - synthesis
     - 5:23
     - 52,375 cells
   * - floorplan
     - 1:58
     -
   * - global placement
     - 18:29
     - two timing-driven rounds
   * - resize and detailed placement
     - 3:51
     - 891 buffers on 136 nets (slew 20% inside the limit, fanout 32); placed utilization 60.6% without fill
   * - clock tree
     - 5:00
     - 10 leaves moved to their sinks, 1,152 hold buffers
   * - global route
     - 8:37
     - no overflow, 24.6% of M2 to M7; 20 buffers on 10 slew nets; setup +20.2 ps at the margin after
       repair, 86 hold buffers
   * - detailed route
     - 51:15
     - 12,568, 1,511, 840, 37 and 0 violations after its first five iterations
   * - fill, final report, GDS
     - 4:49
     -
   * - ECO
     - about 4 (with its fill, report and GDS 7)
     - nothing to repair, so nothing routed (report below)

The ECO's report::

    before  setup WNS     6.26 ps  TNS       0.00 ps  hold WNS     3.45 ps  slew violations 0
    ECO: 0 clock leaf buffers moved to their sinks
    ECO: 0 cells swapped to another threshold voltage in place, 0 cells new, moved or resized
    after   setup WNS     6.26 ps  TNS       0.00 ps  hold WNS     3.45 ps  slew violations 0

The flow's own drop analysis in its final report, with its default activity, gave 94 mV worst on VDD, as in
the earlier passes; sign-off's ir check, at the workload's power with the M9 straps as sources, is the one that
counts, and passes (below).

Sign-off
========

``signoff run signoff/moresca_dpd.toml -D variant=base_eco -j 8 --record``, inside ``make signoff``::

    SIGNOFF PASS moresca_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable there only because the working copy had no locked files beside it to compare; the
release run (`release_1.0.rst`_) compared them. record is not judged in a run that records.
``tests/own_checks.sh base_eco``, also inside ``make signoff``: 11 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_3 (before any ECO)
     - this run (ECO variant)
   * - setup slack at SS, ``func`` / ``shift``
     - +5.8 / +572.0 ps
     - +6.3 / +569.0 ps
   * - hold slack at FF, both modes
     - +4.8 ps
     - +3.4 ps
   * - setup / hold slack at TT, ``func``
     - +156.9 / +13.9 ps
     - +155.5 / +12.2 ps
   * - pins over the slew limit (worst, SS)
     - 19 (357 ps)
     - 0 (282.5 ps, limit 320)
   * - router markers, judged DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean (10,999 markers in 19 rules that stock blocks break too, not judged)
   * - static IR drop, VDD / VSS
     - 1.78% / 2.21%
     - 1.78% / 2.21% (12.5 / 15.5 mV), both worst at the Gram SRAM (116.8, 52.6 / 52.2)
   * - power on the workload, TT
     - 64.6 mW
     - 64.6 mW (34.8 mW in the five SRAMs)
   * - placed cells, cell area
     - 55,753, 8,161 um2
     - 56,194, 8,280 um2
   * - die, utilization
     - 19,199.5 um2
     - 19,199.5 um2 (121.554 x 157.95 um), 60.6% placed
   * - SLVT share of cells (area)
     - 3.1% (2.3%)
     - 3.2% (2.4%)
   * - ``clk`` insertion / skew, SS / TT / FF
     - 273.4 / 44.5, 203.0 / 33.3, 164.1 / 27.3 ps
     - 271.8 / 43.8, 200.4 / 31.4, 162.2 / 26.2 ps
   * - ``axi_clk`` skew; ``clk`` with ``axi_clk``, SS
     - within 7.5 ps; 42.1 ps
     - 9.0 ps; 37.8 ps
   * - clock slew (TT, limit 60 ps)
     - 24.9 ps
     - 26.3 ps

The worst setup path at SS (+6.3 ps) runs from ``coef_bank.coef_active[210]`` through two buffers, a Booth
select and the 3:2 levels to ``datapath.tree[0].level[4].operands[0][10]``; the worst hold path at FF (+3.4 ps)
is ``gram.ram_wdata[51]`` into the Gram SRAM's ``wdata_in[51]``. Both paths in full are in
``runs/full_4_paths.txt``.

Own checks (``tests/own_checks.sh base_eco``): floorplan (outline 121.554 x 157.950 um, placed utilization
60.6%, synthesized 54.9%), scan arcs (6,405 SE pins follow ``scan_en``), scan flush (8 of 8 chains, 7 on
``clk`` of 901 or 902 flops and 93 on ``axi_clk``), supply shorts on the database ``make gds`` wrote and on the
final one (0 touching pairs, M8 and M9 straps of both supplies), Vt mix, clock tree (above), timing views (SS,
TT and FF models within 1.5 ps of the extracted netlist), flat row of two instances (bus setup +554.6 ps at SS,
bus hold +57.2 ps at FF, every path inside: setup +6.3 ps, hold +3.4 ps, hold inside an instance equal flat
and alone), four-state reset (cycles 16 to 600, no unknown control output) and latency and update cycles at
TAPS 1, 2 and 3 (12 cycles each; 18,194, 42,918 and 79,442 cycles). The arraying and view check reports are excerpted
in ``runs/full_4_arraying.txt``.

What was not run: no chip-level timing, grid or DRC run; the SRAMs have typical-only views, so every figure
that touches them (their paths, power and drop) is an estimate, as sign-off's notes say; DRC ran on 42 of the
die's 208 windows, as sign-off draws them.

.. _full_3.rst: full_3.rst
.. _eco_2.rst: eco_2.rst
.. _place_ci.rst: place_ci.rst
.. _release_1.0.rst: release_1.0.rst
