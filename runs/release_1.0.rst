==============================
release_1.0: commit b8e5b49
==============================

Release 1.0 of ``moresca_dpd`` is commit b8e5b49; the repository carries no tag for it. Two runs were made on it, in this order.

1. ``make signoff NUM_CORES=8`` from a clean checkout (empty build folder), recorded in `full_4.rst`_. It
   rebuilt the block from the RTL to GDS, ran the ECO (nothing to repair), wrote the views, ran the whole
   sign-off with ``--record`` and ``tests/own_checks.sh``::

       SIGNOFF PASS moresca_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
       listed misses: 0
       11 passed, 0 failed

   lock was not applicable in that working copy, which had no locked files beside it to compare; record is not
   judged in a run that records. ``runs/signoff.csv`` is the file that run wrote.

2. ``signoff run signoff/moresca_dpd.toml -D variant=base_eco --release -j 8 --out build/signoff/release``, in a
   checkout of b8e5b49 whose build folder was that of run 1 and which had the locked files beside it::

       SIGNOFF PASS moresca_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   lock (2 of 2) and record (24 of 24, against the ``runs/signoff.csv`` of b8e5b49, which held the third pass's
   figures) were judged and passed. Its 111 figures equal those of run 1 (same database), but for the RTL
   simulation time (6.5 s against 6.1 s).

Not applicable, with sign-off's reasons: frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened block), faults (no fault is
listed).

What the checks left out or estimated, from their notes in run 2:

* The SRAMs are black boxes taken as their LEF pins in DRC and LVS, have typical-only timing views (paths that
  touch them are estimates) and no power view beyond the figures the configuration states (power and IR drop
  are estimates).
* asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
* The DRC deck ran on 42 of the die's 208 windows; 10,999 markers lie in 19 rules that stock blocks break too
  and are not judged.
* Equivalence was compared with ``scan_en`` = 0, and the scan outputs were not compared; the scan chains are
  checked by ``tests/check_scan.py`` (8 of 8 flush) instead.
* One set of RC rules serves the slow and the fast corner; power is from activity without cell delays (no
  glitch power); IR drop is static with ideal supplies at the 12 M9 pin shapes of each rail.
* One mutant survives (``capture.busy`` stuck at 0 in the logic of ``capture.read_pending``), recorded as
  equivalent in ``runs/mutants.rst``.

Figures (both runs): setup +6.3 ps at SS in ``func`` and +569.0 ps in ``shift``, hold +3.4 ps at FF, TT +155.5 /
+12.2 ps; worst slew 282.5 ps at SS (limit 320); 0 router markers, 0 judged DRC markers, LVS clean; IR drop
1.78% VDD and 2.21% VSS; 64.6 mW on the workload; 56,194 placed cells, 8,280 um2, die 19,199.5 um2; SLVT 3.2% of
cells; ``clk`` insertion / skew at SS 271.8 / 43.8 ps. The rest are in `full_4.rst`_.

Open after the release: nothing in ``signoff/pending`` or ``tb/pending``. A weakness of the ECO script found
after the release (it passed the constant ``scan_en`` by in its slew repair) is fixed in 8cf6163 and recorded in
`eco_2.rst`_; the release needed no ECO change.

.. _full_4.rst: full_4.rst
.. _eco_2.rst: eco_2.rst
