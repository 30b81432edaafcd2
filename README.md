# MORESCA-DPD

MORESCA-DPD is a widely-linear digital predistorter with on-chip least-squares adaptation, hardened as one ASAP7
macro (`moresca_dpd`) for a D-band backhaul transmitter with eight chains. Each instance predistorts one complex
sample per cycle at 1.125 GHz, or at 1.25 GHz in the second speed grade, with a memory polynomial (direct and conjugate terms, orders 1 and 3, two memory taps,
and a constant for LO leakage), captures what it sent and what the shared feedback receiver saw, solves the normal
equations for a new coefficient set with an FP32 LDL^H solver, and swaps the set in on a strobe that all eight
abutted instances share.

<img src="runs/layout_swap.png" width="300" alt="moresca_dpd release 2.1, the 1.25 GHz grade after its metal-only ECO, with the spare inverter that the ECO took marked in red">

**Release 2.1 is commit 3dae06d, release 2.0 with the swap status mend made as a metal-only ECO on its routed
database, and it is signed off.** `signoff run signoff/moresca_dpd_swap.toml --release` on the build of run B
ended `SIGNOFF PASS moresca_dpd_swap: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with lock 2 of 2
and record 24 of 24 (`runs/swap_eco_1.rst`). In releases 1.0, 1.1 and 2.0, STATUS read neither `armed` nor `swapped` for one `clk` cycle
after a swap's copy; release 2.1 sets `swapped` at the copy edge (`doc/specification.rst`, section "Coefficient
bank and swap timing"). The RTL mend and two bench tests are patches in `eco/swap/` on the revision 0x02 copy,
and `flow/swap_eco.tcl` moves the flag's one load to a spare inverter, with no cell added, moved, resized or
removed (`runs/swap_eco_1.rst`). `make signoff` in a clean checkout of 8b18e5d, on a build folder whose bases an
earlier run had built from empty at 9e9fbeb and which its stamps kept by content, ended with status 0 in 1 h 29
min: `SIGNOFF PASS moresca_dpd_swap: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record`,
with the [frozen] table passing (0 cells added, removed, resized or moved, 40 nets rerouted, base layers and
clock tree kept) and `tests/own_checks.sh` 13 of 13 on the variant `swap_eco`, and SIGNOFF PASS with every own
check passing for releases 1.0, 1.1 and 2.0 beside it. `make signoff` from a clean checkout of 3dae06d with an
empty build folder then ended with status 0 as well, in 2 h 32 min (run C). The picture marks the spare inverter (`make picture-swap`).
The ID register is release 2.0's, 0x4D440229.

**Release 2.0 is commit f627611, the 1.25 GHz speed grade of revision 0x02, and it is signed off.**
`signoff run signoff/moresca_dpd_1250.toml --release` on the clean build ended `SIGNOFF PASS moresca_dpd_1250: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with lock 3 of 3 and record 24 of 24
(`runs/g1250_2.rst`). It runs `clk` at 800 ps and
`axi_clk` at 1,600 ps with release 1.1's function cycle for cycle, from the same patched copy of the sources
(`make clip-sources`), and keeps release 1.0's outline, pins and supply pins, so either grade drops into the row.
It is a new base, laid out by `flow/config_1250.mk`, with 66 groups of spare cells for later metal-only changes
(`doc/specification.rst`, section "1.25 GHz speed grade"; `runs/g1250_1.rst`, `runs/g1250_2.rst`). In
`make signoff` from a clean checkout of 3aac2fa with an empty build folder (`runs/g1250_2.rst`, 3 h 42 min), its
sign-off run (variant `g1250_eco`) ended `SIGNOFF PASS moresca_dpd_1250: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`, releases 1.0 and 1.1 ended SIGNOFF PASS beside it with their rows of
`runs/signoff.csv` unchanged, and `tests/own_checks.sh` passed 13 of 13 on the grade, its clock tree included
(`clk` skew 57.6 ps at SS). That target ended with status 1 on release 1.1's own checks, which shared folders
with the grade's; with that fixed (aad6f21), run B of `runs/swap_eco_1.rst` passed every step, release 2.0's
rows of `runs/signoff.csv` unchanged.

**Release 1.1 is commit bdb431d, register revision 0x02, and it is signed off.** It adds a clipping monitor
(`STATUS[9]` `clipped`, `IRQ_ENABLE[2]`, ID 0x4D440229 at TAPS = 2; `doc/interface.rst`, Revisions), made as a
functional ECO on release 1.0's routed database (`runs/clip_eco_1.rst`). In the runs of that record
(`make signoff`, and its release 1.1 targets again after two faults were fixed) the configuration
`signoff/moresca_dpd_clip.toml` ended `SIGNOFF PASS moresca_dpd_clip: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record`, with the
[frozen] table passing (77 cells added, 0 removed, 1 resized, 0 moved, 1,515 nets rerouted) and `tests/own_checks.sh` passing 11 of 11 on the variant `clip_eco`;
`signoff run signoff/moresca_dpd_clip.toml --release` on that build ended `SIGNOFF PASS moresca_dpd_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults` (lock 1 of 1 and record 24 of 24 included) in a checkout of bdb431d with the locked files beside it.

**Release 1.0 is commit b8e5b49, register revision 0x01, and it stays as it was.** The frozen RTL (5f87a0d) is
unchanged. Of the scripts that build release 1.0, the SRAM clock hook changed (3aac2fa) and makes the same choice
on release 1.0's tree, and `make signoff` rebuilds its database and its sign-off before the ECO: in the clean
build of `runs/g1250_2.rst` it ended `SIGNOFF PASS moresca_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` again, with its rows of `runs/signoff.csv` unchanged and own checks 11 of 11. Its figures are those
of `runs/full_4.rst`, and `runs/release_1.0.rst` holds its release run. No item is open in `tb/pending` or
`signoff/pending`; what is open or weak is listed under State.

The picture is release 2.1 with the spare inverter that its ECO took marked in red. `runs/layout_1250.png`
marks release 2.0's 66 spare groups (`make picture-1250`) and `runs/layout_clip.png` release 1.1's ECO cells. The
spare groups lie on a 15 um grid over the standard-cell area, with a column of groups in the channel
between the capture SRAM columns and none on the macros. The floorplan is release 1.0's: the transmit datapath
fills the west column, the four capture SRAMs sit in the north-east corner, two by two with a 2.16 um gap in
each column, and the Gram SRAM below them on the east edge.

## Targets and results

### Release 2.1, the swap status ECO on release 2.0

Figures are from run B of `runs/swap_eco_1.rst` (variant `swap_eco`, clean checkout of 8b18e5d): its sign-off run
of `signoff/moresca_dpd_swap.toml` (the `moresca_dpd_swap` rows of `runs/signoff.csv`) and `tests/own_checks.sh`
on that variant. Every target of release 2.0 below holds for release 2.1 with the figures given here; the rest
are release 2.0's unchanged.

| Target | Specification | Measured | Release 2.0 | Run |
|---|---|---|---|---|
| Function | revision 0x02 with `swapped` set at the copy edge | 12 bench runs pass, `swap_status` among them (STATUS, ACTIVE and a W1C at every `clk` offset from -4 to +4 around the copy edge, delays 0, 1, 5 and 29); the taps check's sweep at TAPS 1, 2 and 3; both fail without the mend; equivalence and RTL proofs against the mended sources | 11 runs | `swap_eco_1`, CI |
| Change | metal only: no cell added, removed, resized or moved | 0, 0, 0 and 0; base layers, fill and clock tree kept; 40 nets rerouted; one spare inverter used | | `swap_eco_1` |
| Core clock | 800 ps at SS and FF, both modes, extracted, 5% OCV | setup +22.1 ps at SS in `func` (+461.5 ps in `shift`), hold +1.1 ps at FF; through the spare inverter +301.5 ps and +51.5 ps | +22.7 ps, +1.5 ps | `swap_eco_1` |
| Power, IR drop | as release 2.0 | 72.9 mW on the workload at TT; static drop 13.8 mV (2.19%) on VDD and 17.2 mV (2.73%) on VSS | the same | `swap_eco_1` |
| Clock insertion and skew | 350 ps, 80 ps, every corner | `clk` at SS 297.6 ps and 57.0 ps, TT 44.8 ps, FF 37.1 ps; `axi_clk` within 6.6 ps; 41.0 ps between the clocks' exchanging registers | 57.6 ps at SS | `tests/check_clock_tree.tcl` in `swap_eco_1` |
| Scan, spares, arraying | as release 2.0 | 8 of 8 chains flush (`coef_bank.swapped` stays in its chain); 858 spares, one used; row of two bus setup +447.5 ps, hold +61.0 ps; views within 1.1 ps | the same | `tests/own_checks.sh` in `swap_eco_1` |

### Release 2.0, the 1.25 GHz grade

Figures are from `make signoff` in `runs/g1250_2.rst` (variant `g1250_eco`, clean checkout of 3aac2fa): its
sign-off run of `signoff/moresca_dpd_1250.toml` (the `moresca_dpd_1250` rows of `runs/signoff.csv`) and
`tests/own_checks.sh` on that variant, run again side by side with release 1.1's after the fix of aad6f21. Release
1.1's figures stand beside them; `runs/g1250_1.rst` holds the grade's earlier build, whose clock tree missed.

| Target | Specification | Measured | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock | 800 ps at SS and FF, both modes, extracted, 5% OCV | setup +22.7 ps at SS in `func` (+461.9 ps in `shift`), hold +1.5 ps at FF in both modes; TT +114.0 and +9.1 ps | 889 ps: +6.1 ps, +3.5 ps | `g1250_2` |
| Function | revision 0x02 cycle for cycle | 11 bench runs pass, `registers` and `clipped` among them (ID 0x4D440229); 12 cycles, 16,384 samples in 16,384 cycles, 42,918 update cycles at K = 9 (529.85 K^2; counted as in release 1.0's Update cycles row); equivalence with the grade's synthesis of the patched sources | the same | `g1250_2` |
| Size | about 50,000 cells | 52,391 cells synthesized, 56,669 placed (55,811 of the design and 858 spare), 8,331 um2 | 52,197, 56,271 | `g1250_2` |
| Outline and pins | release 1.0's, compared exactly | 121.554 x 157.95 um (19,199.5 um2); LEF size, 238 pins, 260 pin shapes and 24 supply shapes equal to release 1.0's; placed pins equal to release 1.0's placement in CI | the same | `tests/check_pins.py` in `g1250_2`, CI |
| Utilization | placed under 68%, spares included | 60.9% | 60.6% | `tests/check_floorplan.py` in `g1250_2` |
| Spare cells | groups within 20 um of every point, 1% to 2% of cells | 66 groups of 13 cells on a 15 um grid, 1.51% of placed cells, worst point 16.8 um from a group; flops on the `clk` tree, in no chain | none | `tests/check_spares.py` in `g1250_2` |
| SLVT share | at most 35% of cells | 1.1% of cells (0.1% placed, 0.9% after the tree) | 3.2% | `tests/check_vt_mix.py`, `make vt-stages` in `g1250_2` |
| Clock insertion and skew | 350 ps, 80 ps, every corner | `clk` at SS 297.8 ps and 57.6 ps, TT 221.4 and 45.2 ps, FF 178.5 and 37.4 ps; `axi_clk` 280.8 ps at SS, within 6.7 ps; 41.0 ps between `clk` and `axi_clk` registers that exchange data at SS | met | `tests/check_clock_tree.tcl` in `g1250_2` |
| Power, IR drop | 3% of 0.63 V (18.9 mV) per rail, block and chip grid together | 72.9 mW on the workload at TT (38.7 mW in the five SRAMs, 7.4 mW in the clock, 0.7 mW leakage); static drop 13.8 mV (2.19%) on VDD and 17.2 mV (2.73%) on VSS, both worst at the Gram SRAM | 64.7 mW; drop as release 1.0 | `g1250_2` |
| Routing, DRC, LVS, slew | as release 1.0 | no router marker, no judged DRC marker (10,834 in 21 rules that stock blocks break too), LVS clean (0 of 55,838 nets open); worst slew 286.7 ps at SS | the same kind | `g1250_2` |
| Scan | eight chains, flush, spares in none | 902 or 903 flops on each `clk` chain, 93 on `axi_clk`; 8 of 8 chains flush; 66 spare flops in none | 8 of 8 | `tests/check_scan.py`, `tests/check_floorplan.py` in `g1250_2` |
| Arraying | two abutted grade instances; Liberty within 10 ps | bus setup +447.5 ps at SS, hold +61.0 ps at FF, hold inside an instance the same flat and alone; SS, TT and FF models within 1.1 ps | +558.2, +56.9 ps; 1.5 ps | `tests/check_array.py`, `tests/check_views.py` in `g1250_2` |

### Release 1.1

Figures are from run 5 of `runs/clip_eco_1.rst` (`make build-1.1` and `make signoff-1.1`, variant `clip_eco`,
commit b3e08d1), its
sign-off run of `signoff/moresca_dpd_clip.toml` (the `moresca_dpd_clip` rows of `runs/signoff.csv`) and
`tests/own_checks.sh` on that variant. Release 1.0's figures follow in the next table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS and FF, both modes, extracted, 5% OCV | setup +6.1 ps at SS in `func` (+568.2 ps in `shift`), hold +3.5 ps at FF in both modes; TT +155.4 and +11.9 ps (release 1.0: +6.3 and +3.4 ps) | `clip_eco_1` |
| ECO size | at most 200 cells added (the ECO's own goal) | 77 cells added (5 scan flops and 72 gates), 0 removed, 1 resized (`_56562_`, OA211x2 to OA21x2), 0 moved; 1,515 nets rerouted by sign-off's count (the ECO unrouted 1,951) | `clip_eco_1` ([frozen]) |
| Frozen layout | ports, pin shapes, pin order, outline and placement of release 1.0 | all five unchanged; no start cell moved | `clip_eco_1` ([frozen]) |
| Function | revision 0x02; latency, throughput and update cycles as in revision 0x01 | 11 bench runs pass, `clipped` among them; 12 cycles, 16,384 samples in 16,384 cycles, 42,918 update cycles at K = 9 (counted as in release 1.0's Update cycles row); equivalence with the patched RTL's synthesis | `clip_eco_1`, `tests/check_taps.py` |
| Mutants of the new logic | every one caught | 26 of 26 caught by the `clipped` run (`tests/check_clip_mutants.py`) | `clip_eco_1` |
| Size | about 50,000 cells | 52,197 cells synthesized from the patched RTL, 56,271 placed (8,288 um2, 60.6% of the core); 6,410 registers | `clip_eco_1` |
| Clock insertion and skew | 350 ps, 80 ps, every corner | `clk` at SS 272.6 ps and 43.6 ps, TT 200.9 and 31.4 ps, FF 162.8 and 26.2 ps; `axi_clk` within 9.0 ps; 37.8 ps between `clk` and `axi_clk` registers that exchange data at SS | `tests/check_clock_tree.tcl` in `clip_eco_1` |
| SLVT share | at most 35% of cells | 3.2% of cells (2.4% of area) | `tests/check_vt_mix.py` in `clip_eco_1` |
| Power, IR drop | 3% of 0.63 V (18.9 mV) per rail, block and chip grid together | 64.7 mW on the workload at TT; static drop within 0.1 mV of release 1.0's on both rails, both worst at the Gram SRAM | `clip_eco_1` |
| Routing, DRC, LVS, slew | no marker, no class of error beyond a stock block's; 320 ps slew | no router marker, no judged DRC marker (10,987 in 19 rules that stock blocks break too), LVS clean (0 of 56,167 nets open); worst slew 282.4 ps at SS, clock slew 26.3 ps | `clip_eco_1` |
| Scan | eight chains, flush | 902 or 903 flops on each `clk` chain, 93 on `axi_clk`; 8 of 8 chains flush | `tests/check_scan.py` in `clip_eco_1` |
| Arraying | two abutted instances; Liberty within 10 ps | bus setup +558.2 ps at SS, hold +56.9 ps at FF, hold inside an instance the same flat and alone; SS, TT and FF models within 1.5 ps; LEF with release 1.0's size and 238 pins unchanged | `tests/check_array.py`, `tests/check_views.py` in `clip_eco_1` |

### Release 1.0

Figures are from `make signoff` at commit b8e5b49 (`runs/full_4.rst`: variant `base_eco`, RTL commit 5f87a0d),
its whole sign-off run (the `moresca_dpd` rows of `runs/signoff.csv`) and `tests/own_checks.sh` in the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS and FF, both modes, extracted, 5% OCV | setup +6.3 ps at SS in `func` (+569.0 ps in `shift`), hold +3.4 ps at FF in both modes; TT +155.5 and +12.2 ps | `full_4` |
| Throughput | 1 sample per cycle | 16,384 samples in 16,384 cycles | bench `workload` |
| Latency, pin to pin | at most 14 cycles, equal for every TAPS | 12 at TAPS 1, 2 and 3 | bench, `tests/check_taps.py` |
| Update cycles | at most 987.655 K^2 | 42,918 at K = 9 (530 K^2); 18,194 at K = 5, 79,442 at K = 13; `clk` cycles from the `axi_clk` edge of the UPDATE write's transfer to the `axi_clk` edge at which `irq` is first seen high | bench, `tests/check_taps.py` |
| Size | about 50,000 cells | 52,375 cells synthesized, 56,194 placed after scan, tree and repair (8,280 um2) | `full_4` |
| Outline | 121.554 x 157.95 um (at most 19,200 um2), 54% starting utilization | 121.554 x 157.95 um, 19,199.5 um2; 54.9% at synthesis, 60.6% placed | `full_4`, `tests/check_floorplan.py` |
| Clock insertion and skew | 350 ps, 80 ps, every corner | `clk` at SS 271.8 ps and 43.8 ps, TT 200.4 and 31.4 ps, FF 162.2 and 26.2 ps; `axi_clk` within 9.0 ps; 37.8 ps between `clk` and `axi_clk` registers that exchange data at SS | `tests/check_clock_tree.tcl` in `full_4` |
| SLVT share | at most 35% of cells | 3.2% of cells (2.4% of area) | `tests/check_vt_mix.py` in `full_4` |
| Power, IR drop | 3% of 0.63 V (18.9 mV) per rail, block and chip grid together | 64.6 mW on the workload at TT; static drop 12.5 mV (1.98%) on VDD and 15.5 mV (2.46%) on VSS, both worst at the Gram SRAM | `full_4` |
| Routing, DRC, LVS, slew | no marker, no class of error beyond a stock block's; 320 ps slew | no router marker, no judged DRC marker (10,999 in 19 rules that stock blocks break too), LVS clean; worst slew 282.5 ps at SS, clock slew 26.3 ps | `full_4` |
| Scan | eight chains, flush | 7 x 901/902 on `clk`, 93 on `axi_clk`, 8 of 8 chains flush | `tests/check_scan.py` in `full_4` |
| Arraying | two abutted instances; Liberty within 10 ps | bus setup +554.6 ps at SS, hold +57.2 ps at FF, hold inside an instance the same flat and alone; SS, TT and FF models within 1.5 ps | `tests/check_array.py`, `tests/check_views.py` in `full_4` |
| Row of eight | one strobe swaps all eight sets on one sample | 8 of 8 on sample s + 8, bus unchanged through an instance in core reset | `tests/check_row.py` (CI) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.3%; 29 of 30 and 20 of 20 (one equivalent survivor) | `full_4`, CI, `runs/mutants.rst` |

## State

Release 2.1 (commit 3dae06d, built as 8b18e5d), release 2.0 (commit f627611), release 1.1 (commit bdb431d) and release
1.0 (commit b8e5b49) are signed off. Release 2.1 is release 2.0's routed database with the metal-only ECO of
`flow/swap_eco.tcl`, signed off by `signoff/moresca_dpd_swap.toml` against the mended copy in `build/swap/src`
(`eco/swap/` on top of `eco/clip/`).
Release 2.0, the 1.25 GHz grade, is built from the same patched copy as release 1.1 with `flow/config_1250.mk`, which includes release 1.0's
configuration and changes the sources, the period (the constraints take the grade's budgets from
`MORESCA_GRADE`), the thresholds (LVT synthesis, SLVT only in the flow's repairs, no RVT logic) and the spares
(`flow/spares.tcl`). The RTL is frozen at commit
5f87a0d. Revision 0x02 exists only as patches in `eco/clip/` (`rtl.patch` for the RTL, `tb.patch` and
`taps.patch` for the benches), which `make clip-sources` applies to a copy in `build/clip/src`, and as the ECO
on release 1.0's routed database: `flow/clip_patch.py` writes the netlist edit from the patched RTL's synthesis
(new registers with copies of their cones, small patches at three D pins, one gate of a fourth register's cone
simplified), `flow/clip_eco.tcl` places it around the fixed start cells, stitches the five new scan flops and
routes the touched nets, and `make eco` then repairs timing with extracted parasitics as for release 1.0. The
ECO keeps the placement but touches every layer; the base has no spare cells, so it is not a metal-only change.

Open or weak, as found:

* The `make signoff` run of release 1.1 was not one run from an empty build folder. A clean checkout built
  release 1.0 from the RTL to GDS, and `make signoff` then ran in that checkout, keeping those stages by content;
  its release 1.1 part was run again by its own targets after two faults found on the way were fixed
  (`runs/clip_eco_1.rst` lists the commits and the faults).
* `make signoff` from a clean checkout of 3dae06d with an empty build folder (run C of `runs/swap_eco_1.rst`)
  ended with status 0 in 2 h 32 min, every verdict SIGNOFF PASS, every own check passed and every row of
  `runs/signoff.csv` unchanged.
* The grade's earlier build missed the clock skew (SRAM clock pins about 150 ps before the registers,
  `runs/g1250_1.rst`). The SRAM clock hook's leaf search stopped at the tree builder's delay buffer and counted
  the clock gates' net as a leaf; with both fixed (3aac2fa) the grade's skew is 57.6 ps at SS, and release 1.0's
  tree chooses the same leaves as before, its sign-off rows unchanged (`runs/g1250_2.rst`).
* The timing ECO now routes every net left without a wire after repair, so a threshold swap in place can no
  longer leave a net open, and it repairs hold with 8 ps to spare. On release 1.0's and release 1.1's routed
  databases the changed script wrote databases identical to the released ones (`runs/g1250_1.rst`).
* Hold at FF is met by 1.5 ps in release 2.0 (`regs.irq_level` to `axi_bridge.irq`, a `clk` to `axi_clk` path
  that carries the 33 ps inter-clock hold uncertainty), 3.5 ps in release 1.1 and 3.4 ps in release 1.0. Flat timing of two abutted
  instances costs nothing inside an instance (`tests/check_array.py`), so a row keeps that margin; it is small,
  and it rests on the SRAM's typical-only model.
* The SRAMs have typical-only timing and no power views of their own, so their paths, the power and the drop
  are estimates.
* Releases 1.0, 1.1 and 2.0 set `STATUS.swapped` one `clk` edge after the swap's copy, so for one `clk` cycle
  STATUS reads `armed` 0 and `swapped` 0. Release 2.1, release 2.0 with a metal-only ECO, sets it at the copy
  edge. *MORESCA-DPD integration*, section "Sync strobe and arming", gives the workaround for the earlier
  releases. Release 2.1 keeps release 2.0's ID, so software cannot tell the two apart by ID.
* In release 2.1 the register `coef_bank.swapped` has no functional load and stays in its scan chain, where a
  capture still observes the copy condition; the mended RTL has no such register, and the equivalence and RTL
  proofs pass with it.

The own checks that the command does not make are in `tests/`: scan arcs and scan flush, supply shorts and
straps, four-state reset, latency and update cycles at every TAPS, Vt mix, clock insertion and skew at SS, TT and
FF, floorplan, utilization and pin placement, the timing views against the extracted netlist, the flat row of two
instances, the row simulation of eight, the mutants of the clipping monitor and the wires of the ECO's database.
Each was seen to fail on a bad input.

## Hand-off

`make signoff` writes the views of release 1.0 from the variant `base_eco` into `build/flow/views`, those of
release 1.1 from the variant `clip_eco` into `build/flow/views_clip`, those of release 2.0 from the variant
`g1250_eco` into `build/flow/views_1250`, and those of release 2.1 from the variant `swap_eco` into
`build/flow/views_swap`, under the same names; `make views
VARIANT=... VIEWS_DIR=...` writes the views of any variant. Release 1.1 keeps release 1.0's LEF pins and
outline, which its frozen table holds. Each view was checked in the runs named.

| View | File | Built by | Checked by |
|---|---|---|---|
| Layout | `build/flow/results/asap7/moresca_dpd/swap_eco/6_final.gds` (2.1), `g1250_eco/6_final.gds` (2.0), `clip_eco/6_final.gds` (1.1), `base_eco/6_final.gds` (1.0) | `make signoff` | `signoff run` (drc, lvs, routing) in `swap_eco_1` (all four releases), `g1250_2`, `clip_eco_1` and `full_4` |
| Abstract | `moresca_dpd.lef` | `make views` | `tests/check_views.py` in `g1250_2`, `clip_eco_1` and `full_4` |
| Timing models | `moresca_dpd_ss.lib`, `_tt.lib`, `_ff.lib` | `make views`, one session a corner | `tests/check_views.py` (limit 10 ps) in `g1250_2`, `clip_eco_1` and `full_4` |
| Netlist | `moresca_dpd.v` | `make views` | `tests/check_array.py` (flat row of two) in `g1250_2`, `clip_eco_1` and `full_4` |
| Parasitics | `moresca_dpd.spef` | the flow's extraction | `tests/check_array.py`, `signoff run` (parasitics) in `g1250_2`, `clip_eco_1` and `full_4` |
| Constraints | `moresca_dpd_func.sdc`, `moresca_dpd_shift.sdc` (plain SDC, reference pins written out) | `make views` | written and read back by OpenSTA in `make views` |
| Reference model | `model/` | | `signoff run` (bench) in `g1250_2`, `clip_eco_1`, `full_4`, CI |
| Arraying results | `build/array/`, `build/own_checks/` | `tests/own_checks.sh` | `tests/check_array.py`, `tests/check_views.py` in `g1250_2`, `clip_eco_1` and `full_4` |
| Integration notes | `doc/integration.rst` | | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, row bench of eight instances, small benches of the own checks, models of the two kit memories |
| `model/` | bit-exact Python reference model and the closed-loop demonstration |
| `tests/` | expected-data generator and generated cases (`tests/cases/`), own checks, the CI script |
| `flow/` | constraints, ORFS design configuration, floorplan, grid, hook and ECO scripts, view scripts |
| `eco/` | release 1.1's patches to the RTL and the benches in `eco/clip/`, and its design file for the sign-off (release 2.0 builds from the same patched copy; its design file is `design_1250.json`); release 2.1's patches and design file in `eco/swap/`, which apply on top of release 1.1's |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python
module (`$PYTHON_EXE`) and Python 3 with numpy.

## Commands

The test command is `make ci`. It runs `signoff run signoff/moresca_dpd.toml --only
lock,design,bench,mutants,coverage`, release 1.1's patched RTL and bench (`make clip-sources`, then `signoff run
signoff/moresca_dpd_clip.toml --only design,bench`), release 2.1's mended RTL and bench and its taps sweep
(`make swap-sources`, `signoff run signoff/moresca_dpd_swap.toml --only design,bench`, `tests/check_taps.py
--sources build/swap/src`), the flow of the newest base, the 1.25 GHz grade with its
spares, through placement (`make place GRADE=1250`, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), and then side by side `signoff run --early` with the
grade's configuration on the placed database, the floorplan check with the pin comparison against release 1.0,
the spare check and the scan arcs and flush on the placed netlist, with `tests/check_taps.py`, `tests/check_reset_x.py` and `tests/check_row.py` beside the flow. CI
places as its own variant `ci` without the placer's timing-driven mode (`runs/place_ci.rst`). It ends with a line
of passed and failed checks; a clean-clone run of commit 3dae06d passed 14 of 14 in 18 minutes (1,100 s, beside
release 2.1's release run and the start of a `make signoff`, `runs/swap_eco_1.rst`), one of c32a54b 14 of 14 in 8
minutes (497 s, beside a detailed route at four threads), one of f627611 11 of 11 in 14 minutes (848 s, beside the grade's release run, `runs/g1250_2.rst`), one of eb74832 with the grade 11 of 11 in 14.5 minutes
(870 s, idle machine), one of 2ed68c5 in 18 minutes (1,091 s, beside a detailed route, an ECO and a sign-off run); before the grade, one of commit 225b563 took 15 minutes (891 s, 9 passed, on an idle
machine), one of 897e3d9 19 minutes (1,161 s, beside a routing run, two sign-off runs and the mutant check). `.ci/run` installs what is missing and calls it. Routing, the ECOs and the whole sign-off are not part
of CI; `make signoff` runs them. On the present machine it took 2 h 32 min from a clean checkout of 3dae06d with
an empty build folder (run C of `runs/swap_eco_1.rst`), and 1 h 29 min on kept bases (run B); from a
clean checkout of 3aac2fa with an empty build folder it had taken 3 h 42 min on an earlier, slower machine, 2 h 03
min of it for the bases (`runs/g1250_2.rst`).

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | flow stages in `build/flow` (`TAPS=` and `VARIANT=` select a variant); a stage is kept while the content of its inputs is unchanged |
| `make eco` | the ECO on the routed database, as the variant `NAME_eco` with its own GDS |
| `make signoff` | all four releases in five phases: release 1.0's and the grade's bases side by side (with both syntheses of the patched copies), both timing ECOs, release 2.1's ECO alone, then release 1.0's views, sign-off and own checks beside release 1.1's ECO and `tests/check_clip_mutants.py`, then the sign-off and own checks of releases 1.1, 2.0 and 2.1; it fails unless every verdict is SIGNOFF PASS and every own check passed (status files in `build/signoff_logs`). From a clean checkout of 3dae06d with an empty build folder: status 0 in 2 h 32 min (run C of `runs/swap_eco_1.rst`); at 8b18e5d on kept bases 1 h 29 min (run B) |
| `make clip-sources`, `clip-synth`, `clip-eco` | release 1.1's patched copy, its synthesis, and the ECO on release 1.0's database (variants `clip` and `clip_eco`) |
| `make views` | hand-off views in `build/flow/views` |
| `make grade-gds`, `grade-eco`, `build-1250`, `signoff-1250`, `own-checks-1250` | release 2.0: the grade's base (`GRADE=1250`, variant `g1250`, seven threads), its ECO (`g1250_eco`), views in `build/flow/views_1250`, sign-off and own checks |
| `make swap-sources`, `swap-synth`, `swap-eco`, `build-2.1`, `signoff-2.1`, `own-checks-swap` | release 2.1: the mended copy in `build/swap/src`, its synthesis at the grade's settings (variant `swap`), the metal-only ECO on release 2.0's database and its timing ECO (variants `swap` and `swap_eco`, eight threads), views in `build/flow/views_swap`, sign-off and own checks |
| `make path-classes`, `make vt-stages` | worst setup paths by class and the threshold mix of a variant's stage databases |
| `make picture-1250`, `make picture-swap` | `runs/layout_1250.png`, the grade with its spare cells marked, and `runs/layout_swap.png`, release 2.1 with the spare cell that its ECO took marked |
| `make early`, `make check-floorplan`, `make scan-check` | early sign-off, floorplan check and scan checks of the placed database |
| `make picture`, `make picture-routed`, `make picture-clip` | `runs/layout_place.png`, `runs/layout_routed.png`, `runs/layout_clip.png` |
| `python3 tests/make_cases.py` | regenerates `tests/cases/` from the model |
