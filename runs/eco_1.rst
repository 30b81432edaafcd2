=========================================
eco_1: repair and grid fix on full_1
=========================================

``make eco VARIANT=full1`` runs ``flow/eco.tcl`` on the detailed-routed database of `full_1.rst`_ (before fill),
with the flow's extraction of that block read at both corners, and then the flow's fill, final report and GDS
steps as the variant ``full1_eco``. The script's own report::

    before  setup WNS   -20.49 ps  TNS    -102.82 ps  hold WNS     4.52 ps  slew violations 6
    ECO: 29 M8 straps and 245 M8-M9 via arrays removed
    ECO: 32 cells new, moved or resized, 92 nets rerouted

Its figures before the repair agree with sign-off's on ``full_1`` (-20.485 ps, 102.8 ps in all, 6 slew pins).
``repair_design`` put 6 buffers on the 3 nets over the slew limit, setup repair resized 23 cells (21 to a faster
threshold) and added buffers on the ``read_bank`` select, and hold repair added 2 buffers. The router then took
the 92 touched nets from 700 violations to the same 2 markers at the stacked SRAMs in three iterations (about
25 minutes, capped at 8 iterations). The final line of the script (setup +113.7 ps, hold -33.6 ps) comes from
global-route estimates after detailed routing and was not used; sign-off extracts afresh.

The M8 straps were removed with the rule that separates them from the rail stacks: an M8 wire or an M8-M9 via
more than 1 um wide in both directions is part of the second grid, while the stacks have 40 nm M8 pads and
M8-M9 vias 80 nm tall. ``tests/check_supply_shorts.py`` on the final database of this variant finds no VDD
shape that touches a VSS shape on any layer, against 2,277 pairs on M8 in ``full1``.

Sign-off, ``signoff run signoff/moresca_dpd.toml -D variant=full1_eco --record`` (whole, both modes):

.. list-table::
   :header-rows: 1

   * - Figure
     - full_1
     - eco_1
   * - setup slack at SS, ``func`` (ps)
     - -20.5 (14 endpoints)
     - +7.3
   * - setup slack at SS, ``shift`` (ps)
     - +575.9
     - +575.9
   * - hold slack at FF, both modes (ps)
     - +6.5
     - +6.6
   * - pins over the slew limit at SS
     - 6 (worst 387.6 ps)
     - 0
   * - VDD to VSS shorts (routing, lvs)
     - 1 net pair, on M8
     - 0
   * - router markers
     - 2
     - 2 (the stacked SRAMs)
   * - DRC markers beyond stock blocks
     - 1,143 (M7.W.2, M8.L.1, V8.S.1-2, V8.W.1)
     - 33 (M7.W.2)
   * - power on the workload (mW), static drop
     - 64.8, 1.59%
     - 64.8, 1.59%
   * - clock insertion, skew (ps)
     - 253.2, 41.1
     - 253.3, 40.4

The run passes 23 checks. It failed on routing (the two markers at the stacked SRAMs), drc (M7.W.2, 33 markers
in the via stacks over the SRAMs) and on pending rows that no longer had a failure under them (setup, slew, the
short and three DRC rules), which were then taken out of ``signoff/pending``. The run wrote ``runs/signoff.csv``.
A second whole run on the same database with the final ``signoff/pending`` ended::

    SIGNOFF OPEN moresca_dpd (not signed off): 27 passed; open: routing, drc; not applicable: frozen, antenna,
    rebuilt, levels, faults

The M8 pads and V8 arrays that broke M8.L.1, V8.S.1-2 and V8.W.1 all belonged to the removed straps.

Own checks on this variant, all passing: floorplan, scan arcs, scan flush (8 of 8), supply shorts, Vt mix (SLVT 2.9% of
cells), clock tree (SS insertion at most 272.2 ps, skew 42.4 ps, 38.4 ps between the two clocks' exchanging registers; FF
164.2 ps and 26.4 ps), views (within 1.5 ps), flat row (bus setup +524.3 ps at SS, bus hold +58.6 ps at FF, hold
inside an instance +6.6 ps flat and alone), four-state reset and latency at every TAPS. The run of
``tests/own_checks.sh full1_eco`` stopped after the views check because the script was edited while it ran; the
flat row, reset and latency checks were then run on their own with the same commands.

Still open: the two router markers need a gap between the stacked capture SRAMs, and M7.W.2 needs narrower via
stacks in the SRAM grid. Both are floorplan and grid changes for the next pass, with the frozen outline and no M8
straps in ``flow/pdn.tcl``.

.. _full_1.rst: full_1.rst
