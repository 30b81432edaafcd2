==================================================
clip_eco_1: release 1.1, the clipping monitor ECO
==================================================

Release 1.1 adds the clipping monitor of register revision 0x02 (``STATUS[9]``, ``IRQ_ENABLE[2]``, ID
0x4D440229; ``doc/interface.rst``, Revisions) to release 1.0 as a functional ECO on its routed database. The
frozen RTL (5f87a0d) and the scripts that build release 1.0 were left alone. The RTL change and the test changes
are patches in ``eco/clip/`` that ``make clip-sources`` applies to a copy under ``build/clip/src``.

The base has no spare cells, so this is an all-layer ECO that keeps the placement: new cells go on free sites
between the start cells, which stay where they are, and the nets they touch are routed again on every layer. It
is not a metal-only change.

The runs
========

All on eight threads, in one checkout under ``/var/cache`` with an empty build folder at the start.

1. Commit e004b71, ``make gds``: release 1.0 from the RTL to GDS in 1 h 39 min (5,955 s).
2. Fast-forward to 2e9052e, ``make signoff``. The stamps kept every release 1.0 stage, whose inputs were
   unchanged in content. Release 1.0's ECO found nothing to repair (setup +6.26 ps, hold +3.45 ps, as in
   release 1.0) and its sign-off ended ``SIGNOFF PASS moresca_dpd: 27 passed``. Release 1.1's build stopped in
   the flow's fill step (see below). The checkout was fast-forwarded to b8f639c meanwhile; those commits changed
   only the ECO configuration's frozen table, the own checks' sources and the order of release 1.1's checks.
3. Commit 897e3d9, ``make signoff`` again in the same checkout. Release 1.0's sign-off ended
   ``SIGNOFF PASS moresca_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record`` and ``tests/own_checks.sh base_eco`` passed 11 of 11; ``tests/check_clip_mutants.py`` caught 26 of
   26 mutants in 23.3 minutes. The router of release 1.1's ECO was killed by the kernel for memory, and the
   run was stopped.
4. Beside it, release 1.0's database of b8e5b49 (the build of ``runs/full_4.rst``) took the ECO of run 2 through
   the timing ECO and a whole sign-off run, which found the two open nets described below.
5. Commit b3e08d1 (the SLVT patch OR and the wire check), in the checkout of runs 2 and 3: ``make build-1.1``
   (the ECO, the timing ECO, the wire check and the views) and ``make signoff-1.1`` (the sign-off run with
   ``--record`` and ``tests/own_checks.sh clip_eco``). ``make build-1.1`` took 57 minutes and
   ``make signoff-1.1`` 38 minutes, and both left status 0.

How the ECO is made
===================

``make clip-synth`` synthesizes the patched RTL with release 1.0's settings. Against release 1.0's database it
has exactly five registers that the database lacks, and every other register name is the same:
``datapath.tree[0].clip``, ``datapath.tree[1].clip``, ``datapath.dac_clip``, ``regs.clipped`` and
``regs.irq_enable[2]``. ``flow/clip_patch.py`` then writes the netlist edit, with no tool computing the patch:

* Each new register comes over as a scan flop (SDFH of the same drive and threshold) with a copy of its fan-in
  cone from the patched synthesis, down to registers that the database has. Synthesis buffers become wires.
  The five cones hold 65 gates.
* Three registers whose next state gains a term get a patch at their D pin, the old D ORed with the new term
  built from register outputs: ``regs.ack_rdata[9]`` (ID bit 9 of revision 0x02 and ``STATUS.clipped``),
  ``regs.ack_rdata[2]`` (``IRQ_ENABLE[2]``) and ``regs.irq_level`` (``clipped`` and ``IRQ_ENABLE[2]`` outside
  core reset). They take seven gates, which with the cones make the 72 new gates.
* ``regs.ack_rdata[8]`` loses ID bit 8 (revision 0x01 to 0x02). ``select_id`` enters that register's cone at
  exactly one gate, ``_56562_`` (OA211x2), and no other path from it reaches the cone, so that gate becomes an
  OA21x2 in the same place with its ``select_id`` input taken as inactive.

``flow/clip_eco.tcl`` applies the edit to release 1.0's ``5_2_route.odb`` (the variant ``base_eco``), follows
every net that lost a load for dead gates (none), and puts each new cell at the mean of the pins it connects.
With every start cell held FIRM, ``detailed_placement`` moved the 77 new cells into free sites (26.6 um in
total, at most 2.0 um). Each new flop joins the nearest of the shortest chains, so that the chains stay within
one flop of each other, ahead of any hold buffers on the link it splits. Where the chain flop is within 10 um
it takes that flop's clock leaf and scan enable net; otherwise those of the nearest flop on the ungated clock.
The signal nets of the new and changed cells, and of every cell within 1 um of a new one, were unrouted and
routed again. The flow's fill, report and stream steps then made the variant ``clip``, and ``make eco`` on it,
the same timing ECO as release 1.0's with extracted parasitics, made the variant ``clip_eco`` that is signed
off. The script's lines::

    ECO: 5 new registers, 72 new logic cells, 1 gates reduced (_56562_)
    ECO: 0 dead gates removed
    ECO: regs.clipped$_SDFFE_PN0P_ on chain 5 after gram_ram.rdata\[44\]$_DFFE_PP_ (13.7 um away), clock leaf clknet_leaf_257_clk_regs of regs.axi_shadow_data\[22\]$_DFFE_PP_
    ECO: regs.irq_enable\[2\]$_SDFFE_PN0P_ on chain 6 after regs.window_low\[23\]$_DFFE_PP_ (44.2 um away), clock leaf clknet_leaf_257_clk_regs of regs.chain\[1\]$_SDFFE_PN0P_
    ECO: datapath.tree\[0\].clip$_DFF_P_ on chain 2 after datapath.tree\[0\].level\[4\].operands\[1\]\[132\]$_DFF_P_ (0.3 um away), clock leaf clknet_leaf_204_clk_regs of datapath.tree\[0\].level\[4\].operands\[1\]\[132\]$_DFF_P_
    ECO: datapath.dac_clip$_SDFF_PN0_ on chain 3 after datapath.valid_pipe\[9\]$_SDFF_PN0_ (1.5 um away), clock leaf clknet_leaf_321_clk_regs of datapath.valid_pipe\[9\]$_SDFF_PN0_
    ECO: datapath.tree\[1\].clip$_DFF_P_ on chain 1 after coef_bank.coef_active\[105\]$_SDFFE_PN0P_ (1.6 um away), clock leaf clknet_leaf_57_clk_regs of coef_bank.coef_active\[105\]$_SDFFE_PN0P_
    ECO: 1951 nets rerouted

The detailed router went from 3,061 violations after its first pass to 215, 141, 1 and 0 in 28 minutes on
eight threads. Chains now hold 902, 903, 903, 903, 902, 902 and 902 flops on ``clk`` (93 on ``axi_clk``).

What failed on the way
======================

* The first edit swept every gate whose outputs drive nothing and removed the clock tree's 558 dummy loads
  (``clkload*``), which drive nothing by design. The sweep now follows only nets that lost a load in the edit
  (none died). Caught before routing.
* The database escapes brackets in names and the edit's Tcl lists unescaped them (FLW-0940 on
  ``datapath.valid_pipe[10]``). Names now go plain into the edit and are escaped where the database is asked.
* A first stitching took the nearest flop on any chain as the new flop's clock source. ``datapath.dac_clip``
  then took a leaf at 128.9 ps while its chain successor ``solver.word_x[12]`` sat on a leaf at 165.4 ps, and
  that scan link missed hold at FF by 11.6 ps (the timing ECO mended it with one buffer and a second routing
  of 50 nets). The new flop now takes its chain predecessor's leaf when that flop is within 10 um.
* Choosing the predecessor that way found links that hold repair had buffered (FLW-0947). The new flop now
  enters the chain at the start of such a path, so the link to the next flop keeps its buffers.
* With the read data patches built from an RVT OR, ``regs.ack_rdata[2]`` came out at +2.3 ps at SS, inside the
  timing ECO's 5 ps margin, and the ECO swapped ``fanout6812`` (a start cell on that path) from LVT to SLVT in
  place. The swap left that buffer's two nets without wires, and the ECO, having made no other change, routed
  nothing: sign-off of that trial found both nets open (LVS opens and missing parasitics on ``net6808`` and
  ``net6809``). The patches now use an SLVT OR, and ``flow/check_wires.tcl`` fails the build on any signal net
  without a wire (seen to fail on that trial's database and pass on release 1.0's). The ECO script is release
  1.0's and was left as it is; release 1.0's ECO swapped nothing.
* The [frozen] table first excepted the fill cells, which the check does not count as changes (``frozen.except
  names that match no change``); the exception was dropped.
* In ``make signoff``, the flow's fill, report and stream steps of the ECO variant ran at once under the
  parallel phase and the fill step's output was missing. The flow's make now runs one step at a time.
* A routing run of the ECO was killed by the kernel when a CI run, two sign-off runs and the router ran at once
  on the 48 GB machine.

Sign-off
========

``make signoff-1.1`` (run 5) ran ``signoff run signoff/moresca_dpd_clip.toml -D variant=clip_eco --record``.
The configuration includes the locked limits file, takes the patched RTL (``eco/clip/design.json``) as its
design and the patched synthesis as ``files.synth``, so equivalence is proved against revision 0x02, and its
[frozen] table starts from release 1.0's routed database (``base_eco/6_final.odb``)::

    PASS  frozen       5 of 5 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  routing      6 of 6 items passed, 683 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS moresca_dpd_clip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table:: Frozen table against release 1.0's routed database
   :header-rows: 1

   * - Kept
     - Changes
   * - ports, pins (shapes), pin order, outline
     - 0 each
   * - placement (no start cell moved or removed)
     - 0
   * - cells added, removed, resized, moved
     - 77 (goal: at most 200), 0, 1, 0
   * - nets rerouted
     - 1,515

The timing ECO found nothing to repair: ``before setup WNS 6.13 ps TNS 0.00 ps hold WNS 3.48 ps slew
violations 0``, no cell swapped, new, moved or resized, nothing routed. ``flow/check_wires.tcl`` then found every
signal net with two or more pins wired.

.. list-table:: Slack in ps, sign-off's, extracted, 5% OCV (release 1.0 from ``runs/full_4.rst``)
   :header-rows: 1

   * - Corner, mode
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - SS, func
     - +6.3
     - +6.1
     - +22.9
     - +22.5
   * - SS, shift
     - +569.0
     - +568.2
     - +22.9
     - +22.5
   * - TT, func
     - +155.5
     - +155.4
     - +12.2
     - +11.9
   * - TT, shift
     - +654.3
     - +653.7
     - +12.2
     - +11.9
   * - FF, func
     - +184.3
     - +184.5
     - +3.4
     - +3.5
   * - FF, shift
     - +702.8
     - +702.4
     - +3.4
     - +3.5

Other figures of the run against release 1.0: 56,271 placed cells (56,194), 8,288.1 um2 (8,279.8), 6,410
registers (6,405), 64.66 mW (64.64), drop 1.78% on VDD and 2.21% on VSS (the same), worst slew 282.4 ps at SS,
0 router markers, 10,987 DRC markers in the 19 stock rules (10,999), LVS clean, latency 12 cycles, 16,384
samples in 16,384 cycles, 42,918 update cycles. The mutants check drew its usual 30 and 20 over all modules (29
and 20 caught, the known equivalent survivor in ``dpd_capture``); ``tests/check_clip_mutants.py`` makes 26
mutants of the new logic alone and the patched bench caught all 26 (run 3).

Own checks
==========

``tests/own_checks.sh clip_eco build/flow/views_clip build/clip/src`` in run 5 (the patched copy's RTL and
benches for the reset and TAPS checks)::

    listed misses: 0
    11 passed, 0 failed

* floorplan: outline, 60.6% placed, pins and scan lengths as planned; scan arcs of every SDFH, 6,410 SE pins
  on ``scan_en``;
* scan flush: 8 of 8 chains (902, 903, 903, 903, 902, 902 and 902 on ``clk``, 93 on ``axi_clk``);
* supply shorts on ``clip_eco`` and on ``clip``: 0 touching pairs; Vt mix: SLVT 3.2% of cells (1,804);
* clock tree: ``clk`` at SS 272.6 ps insertion and 43.6 ps skew, TT 200.9 and 31.4 ps, FF 162.8 and 26.2 ps;
  ``axi_clk`` skew 9.0 ps or less; 37.8 ps between ``clk`` and ``axi_clk`` registers that exchange data at SS;
* views: SS, TT and FF models within 1.5 ps of the extracted netlist;
* flat row of two: bus setup +558.2 ps at SS, bus hold +56.9 ps at FF, all paths +6.1 ps setup and +3.5 ps
  hold, hold inside an instance the same flat and alone;
* four-state reset: 0 cycles with an unknown control output; TAPS 1, 2 and 3: latency 12, update 18,194, 42,918
  and 79,442 cycles, ID of revision 0x02.

The LEF of ``views_clip`` was compared with release 1.0's by a short script in this session, not a committed
check: the same size (121.554 by 157.95 um) and the same 238 pin blocks.

Not checked or estimated
========================

* lock was not applicable in the working copy of run 5, which had no locked files beside it; the release run
  below judged it, with record.
* The row simulation of eight instances (``tests/check_row.py``, CI) runs release 1.0's RTL. Revision 0x02 is
  simulated in the top-level bench, the gate simulations and the own checks of this run.
* As in release 1.0: SRAM figures rest on typical-only models, DRC ran on 42 of the 208 windows, LVS traces
  metal to the cells' pins with no device extraction, and equivalence holds scan_en at 0.

Release run
===========

Release 1.1 is commit bdb431d: the code of b3e08d1 and the ``runs/signoff.csv`` that run 5 recorded (release
1.0's rows, re-recorded in run 3, equal the committed ones). ``signoff run signoff/moresca_dpd_clip.toml -D
variant=clip_eco --release -j 8`` in a checkout of bdb431d with the build of run 5 and the locked files beside
it::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS moresca_dpd_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of run 5. The records of this section were committed after the release commit.
