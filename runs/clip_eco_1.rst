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

How the ECO is made
===================

``make clip-synth`` synthesizes the patched RTL with release 1.0's settings. Against release 1.0's database it
has exactly five registers that the database lacks, and every other register name is the same:
``datapath.tree[0].clip``, ``datapath.tree[1].clip``, ``datapath.dac_clip``, ``regs.clipped`` and
``regs.irq_enable[2]``. ``flow/clip_patch.py`` then writes the netlist edit, with no tool computing the patch:

* Each new register comes over as a scan flop (SDFH of the same drive and threshold) with a copy of its fan-in
  cone from the patched synthesis, down to registers that the database has. Synthesis buffers become wires.
  The five cones hold 72 gates.
* Three registers whose next state gains a term get a patch at their D pin, the old D ORed with the new term
  built from register outputs: ``regs.ack_rdata[9]`` (ID bit 9 of revision 0x02 and ``STATUS.clipped``),
  ``regs.ack_rdata[2]`` (``IRQ_ENABLE[2]``) and ``regs.irq_level`` (``clipped`` and ``IRQ_ENABLE[2]`` outside
  core reset). Each takes two or three gates, which are among the 72.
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
eight threads. Chains now hold 902, 903, 902, 903, 903, 902 and 902 flops on ``clk`` (93 on ``axi_clk``).
