==========================
MORESCA-DPD runs
==========================

Every run that decided something, in order. Up to the clock tree, slack figures are the flow's own at the slow
corner (SS, 0.63 V, 100 C) with 27 ps setup uncertainty and 5% derates, with ideal clocks before the tree. From
the first full pass on they are sign-off's, with extracted parasitics, at SS for setup and at FF for hold. The
record of each run is in the file named in the first column.

The RTL is frozen at commit 5f87a0d, the RTL of `full_1.rst`_. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit and in the record of the run that follows it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `taps_cells.rst`_ (TAPS 1, 2, 3)
     - working tree of 3bfa1e8
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 5,174 / 6,925 / 8,588
   * - `place_1.rst`_
     - working tree of 3bfa1e8
     - detailed placement, trial global route
     - -92.2
     - -11,692.5
     - not run
     - 0 (trial global route)
     - not run
     - 10,817 (design area)
   * - `place_4.rst`_
     - datapath between 3bfa1e8 and 03203a1
     - detailed placement
     - -18.0
     - -18.6
     - not run
     - not run
     - not run
     - 10,274 (synthesis)
   * - `place_ci.rst`_
     - 7635a21
     - detailed placement, early sign-off
     - 0 (+6.2)
     - 0
     - not run
     - not run
     - not run
     - 11,043 (design area)

   * - `cts_1.rst`_
     - 9e6fa3c (placed database)
     - clock tree, trial global route
     - +1.5 (placement parasitics)
     - 0
     - +10.0 at the flow's margin, 1,188 hold buffers
     - 0 (trial global route)
     - not run
     - ``-``
   * - `cts_2.rst`_
     - 9e6fa3c (placed database)
     - clock tree, global route
     - +2.1 (global route)
     - 0
     - +10.0 at the flow's margin, 431 hold buffers
     - 0
     - not run
     - ``-``
   * - `full_1.rst`_
     - 5f87a0d (flow of b91f242)
     - GDS, whole sign-off
     - -20.5
     - -102.8
     - +6.5
     - 0
     - 2 router markers, VDD-VSS short, 4 rules
     - 8,222 (placed cells)
   * - `eco_1.rst`_
     - 5f87a0d (flow and ECO of c588067)
     - ECO on the routed database, GDS, whole sign-off
     - +7.3
     - 0
     - +6.6
     - 0
     - 2 router markers, M7.W.2 (33)
     - 8,223 (placed cells)
   * - `full_2.rst`_ (before the ECO)
     - 5f87a0d (flow of a08d9f0)
     - GDS, whole sign-off
     - -5.6
     - -5.6
     - +3.3
     - 0
     - 0 router markers, no rule beyond a stock block's
     - 8,179 (placed cells)
   * - `full_2.rst`_ (ECO)
     - 5f87a0d (ECO of 2608b08)
     - ECO on the routed database, stopped in its router (DRT-1231)
     - not run
     - not run
     - not run
     - ``-``
     - not run
     - ``-``
   * - `full_3.rst`_
     - 5f87a0d (flow of efc4cdd)
     - GDS, whole sign-off before the ECO, whose router stopped (DRT-1231)
     - +5.8
     - 0
     - +4.8
     - 0
     - 0 router markers, no rule beyond a stock block's
     - 8,161 (placed cells)
   * - `eco_2.rst`_
     - 5f87a0d (ECO of 448ba0b on `full_3.rst`_)
     - ECO, routed in a session of its own after DRT-1231, GDS, whole sign-off
     - +6.0
     - 0
     - +3.5
     - 0
     - 0 router markers, no rule beyond a stock block's; 11 scan enable pins over the slew limit
     - 8,162 (placed cells)
   * - `eco_2.rst`_ (ECO of 8cf6163)
     - 5f87a0d (ECO of 8cf6163 on `full_3.rst`_)
     - ECO, routed in a session of its own after DRT-1231, GDS, whole sign-off: SIGNOFF PASS
     - +6.1
     - 0
     - +4.7
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,162 (placed cells)
   * - `full_4.rst`_ (release 1.0)
     - 5f87a0d (``make signoff`` at b8e5b49, clean checkout)
     - GDS, ECO (no change), whole sign-off: SIGNOFF PASS, own checks 11 of 11
     - +6.3
     - 0
     - +3.4
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,280 (placed cells)
   * - `clip_eco_1.rst`_ (release 1.1)
     - 5f87a0d with ``eco/clip/rtl.patch`` (revision 0x02)
     - functional ECO on release 1.0's routed database, timing ECO, whole sign-off: SIGNOFF PASS moresca_dpd_clip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record, own checks 11 of 11
     - +6.1
     - 0
     - +3.5
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,288 (placed cells)
   * - `g1250_1.rst`_ run 1 (1.25 GHz grade, no spares, ``g1250_t1``)
     - 5f87a0d with ``eco/clip/`` patches (revision 0x02)
     - placement, tree, GDS, ECO, whole sign-off without ``--record``: SIGNOFF FAIL on hold (-4.4 ps at FF)
     - +12.1 (routed, before the ECO)
     - 0
     - -4.4
     - 0
     - 0 router markers, DRC and LVS passed
     - ``-``
   * - `g1250_1.rst`_ run 2 (release 2.0, ``g1250_eco``)
     - 5f87a0d with ``eco/clip/`` patches (revision 0x02)
     - GDS, ECO (hold), whole sign-off: SIGNOFF PASS moresca_dpd_1250: 28 passed; own checks 11 of 13 (clock tree missed, views check fixed and passed)
     - +22.3
     - 0
     - +2.6
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,308 (placed cells, 858 spare)
   * - `g1250_2.rst`_ trial (1.25 GHz grade, fixed SRAM clock hook, ``g1250``)
     - 5f87a0d with ``eco/clip/`` patches (revision 0x02)
     - clock tree and global route from run 2's placement of ``g1250_1.rst``: clock tree check PASS with placement parasitics (``clk`` skew 63.1 ps at SS)
     - +7.7 (flow's repair after the tree)
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
   * - `g1250_2.rst`_ full build (all three releases, ``make signoff`` from a clean checkout of 3aac2fa)
     - 5f87a0d; revision 0x02 from ``eco/clip/`` patches for releases 1.1 and 2.0
     - every stage of all three: SIGNOFF PASS for ``moresca_dpd`` (27 passed), ``moresca_dpd_clip`` (28) and ``moresca_dpd_1250`` (27); own checks 11 of 11 and 13 of 13 for releases 1.0 and 2.0, release 1.1's 9 of 11 (two checks on folders shared with the grade's), then 11 of 11 after the fix of aad6f21; target status 1
     - +22.7 (grade); release 1.0 +6.3, release 1.1 +6.1
     - 0
     - +1.5 (grade); +3.4, +3.5
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,331 (grade's placed cells, 858 spare)
   * - `g1250_2.rst`_ release run (release 2.0, commit f627611, ``g1250_eco`` of the full build)
     - 5f87a0d with ``eco/clip/`` patches (revision 0x02)
     - ``signoff run --release``: SIGNOFF PASS moresca_dpd_1250: 29 passed (lock 3 of 3, record 24 of 24)
     - +22.7
     - 0
     - +1.5
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,331 (placed cells, 858 spare)
   * - `swap_eco_1.rst`_ trial (release 2.1's ECO at four threads on run A's ``g1250_eco``)
     - 5f87a0d with ``eco/clip/`` and ``eco/swap/`` patches
     - metal-only ECO routed with no violation; sign-off in three parts, every check passed
     - +22.1
     - 0
     - +1.1
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,331 (placed cells, 858 spare, one used)
   * - `swap_eco_1.rst`_ run B (all four releases, ``make signoff`` in a clean checkout of 8b18e5d on run A's bases)
     - 5f87a0d; revision 0x02 from ``eco/clip/``, release 2.1's mend from ``eco/swap/``
     - every step, status 0: SIGNOFF PASS for ``moresca_dpd`` (27 passed), ``moresca_dpd_clip`` (28), ``moresca_dpd_1250`` (27) and ``moresca_dpd_swap`` (28); own checks 11, 11, 13 and 13 of as many
     - +22.1 (2.1); 2.0 +22.7, 1.0 +6.3, 1.1 +6.1
     - 0
     - +1.1 (2.1); +1.5, +3.4, +3.5
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,331 (2.1: 0 cells added, removed, resized or moved)
   * - `swap_eco_1.rst`_ run C (all four releases, ``make signoff`` from a clean checkout of 3dae06d with an empty build folder)
     - 5f87a0d; ``eco/clip/`` and ``eco/swap/`` patches
     - every stage of all four, status 0: SIGNOFF PASS for all four (28, 29, 28 and 29 passed, lock included); own checks 11, 11, 13 and 13 of as many; every row of ``runs/signoff.csv`` unchanged
     - +22.1 (2.1); 2.0 +22.7, 1.0 +6.3, 1.1 +6.1
     - 0
     - +1.1 (2.1); +1.5, +3.4, +3.5
     - 0
     - 0 router markers, no rule beyond a stock block's, LVS clean
     - 8,331 (2.1: 0 cells added, removed, resized or moved)

.. _swap_eco_1.rst: swap_eco_1.rst
.. _clip_eco_1.rst: clip_eco_1.rst
.. _g1250_1.rst: g1250_1.rst
.. _g1250_2.rst: g1250_2.rst
.. _taps_cells.rst: taps_cells.rst
.. _eco_2.rst: eco_2.rst
.. _full_4.rst: full_4.rst
.. _release_1.0.rst: release_1.0.rst
.. _eco_1.rst: eco_1.rst
.. _full_2.rst: full_2.rst
.. _full_3.rst: full_3.rst
.. _full_1.rst: full_1.rst
.. _cts_1.rst: cts_1.rst
.. _cts_2.rst: cts_2.rst
.. _place_1.rst: place_1.rst
.. _place_4.rst: place_4.rst
.. _place_ci.rst: place_ci.rst

The bench's mutant analysis is recorded in `mutants.rst <mutants.rst>`_.
