# MORESCA-DPD

MORESCA-DPD is a widely-linear digital predistorter with on-chip least-squares adaptation, hardened as one ASAP7
macro (`moresca_dpd`) for a D-band backhaul transmitter with eight chains. Each instance predistorts one complex
sample per cycle at 1.125 GHz with a memory polynomial (direct and conjugate terms, orders 1 and 3, two memory taps,
and a constant for LO leakage), captures what it sent and what the shared feedback receiver saw, solves the normal
equations for a new coefficient set with an FP32 LDL^H solver, and swaps the set in on a strobe that all eight
abutted instances share.

<img src="runs/layout_routed.png" width="300" alt="moresca_dpd, routed, release 1.0">

**Release 1.0 is commit b8e5b49, and the block is signed off.** `make signoff` from a clean checkout
at that commit rebuilt it from the RTL to GDS, with the ECO, and its whole sign-off run ended
`SIGNOFF PASS moresca_dpd: 27 passed`; `tests/own_checks.sh` passed 11 of 11 in the same run, and
`signoff run signoff/moresca_dpd.toml --release` on that build ended `SIGNOFF PASS moresca_dpd: 29 passed`, lock
and record included (`runs/release_1.0.rst`). `signoff/pending`
is empty and there is no `tb/pending`. The records of these runs were committed after the release commit.

The picture is the released block as the flow's final report renders it (`runs/full_4.rst`): the transmit
datapath fills the west column, the four capture SRAMs sit in the north-east corner, two by two with a 2.16 um gap
in each column, and the Gram SRAM below them on the east edge. The observation bus enters on the west edge and
leaves on the east edge at the same height.

## Targets and results

Figures are from `make signoff` at commit b8e5b49 (`runs/full_4.rst`: variant `base_eco`, RTL commit 5f87a0d),
its whole sign-off run (`runs/signoff.csv`) and `tests/own_checks.sh` in the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS and FF, both modes, extracted, 5% OCV | setup +6.3 ps at SS in `func` (+569.0 ps in `shift`), hold +3.4 ps at FF in both modes; TT +155.5 and +12.2 ps | `full_4` |
| Throughput | 1 sample per cycle | 16,384 samples in 16,384 cycles | bench `workload` |
| Latency, pin to pin | at most 14 cycles, equal for every TAPS | 12 at TAPS 1, 2 and 3 | bench, `tests/check_taps.py` |
| Update cycles | at most 987.655 K^2 | 42,918 at K = 9 (530 K^2); 18,194 at K = 5, 79,442 at K = 13 | bench, `tests/check_taps.py` |
| Size | about 50,000 cells | 52,375 cells synthesized, 56,194 placed after scan, tree and repair (8,280 um2) | `full_4` |
| Outline | 121.554 x 157.95 um (at most 19,200 um2), 54% starting utilization | 121.554 x 157.95 um, 19,199.5 um2; 54.9% at synthesis, 60.6% placed | `full_4`, `tests/check_floorplan.py` |
| Clock insertion and skew | 350 ps, 80 ps, every corner | `clk` at SS 271.8 ps and 43.8 ps, TT 200.4 and 31.4 ps, FF 162.2 and 26.2 ps; `axi_clk` within 9.0 ps; 37.8 ps between `clk` and `axi_clk` registers that exchange data at SS | `tests/check_clock_tree.tcl` in `full_4` |
| SLVT share | at most 35% of cells | 3.2% of cells (2.4% of area) | `tests/check_vt_mix.py` in `full_4` |
| Power, IR drop | 3% per rail | 64.6 mW on the workload at TT; static drop 1.78% on VDD and 2.21% on VSS, both worst at the Gram SRAM | `full_4` |
| Routing, DRC, LVS, slew | no marker, no class of error beyond a stock block's; 320 ps slew | no router marker, no judged DRC marker (10,999 in 19 rules that stock blocks break too), LVS clean; worst slew 282.5 ps at SS, clock slew 26.3 ps | `full_4` |
| Scan | eight chains, flush | 7 x 901/902 on `clk`, 93 on `axi_clk`, 8 of 8 chains flush | `tests/check_scan.py` in `full_4` |
| Arraying | two abutted instances; Liberty within 10 ps | bus setup +554.6 ps at SS, hold +57.2 ps at FF, hold inside an instance the same flat and alone; SS, TT and FF models within 1.5 ps | `tests/check_array.py`, `tests/check_views.py` in `full_4` |
| Row of eight | one strobe swaps all eight sets on one sample | 8 of 8 on sample s + 8, bus unchanged through an instance in core reset | `tests/check_row.py` (CI) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.3%; 29 of 30 and 20 of 20 (one equivalent survivor) | `full_4`, CI, `runs/mutants.rst` |

## State

Release 1.0 (commit b8e5b49) is signed off. The RTL is frozen at commit 5f87a0d and no RTL change was needed
after it. The fourth full pass (`runs/full_4.rst`) repaired slew 20% inside the limit from the resize stage on,
which cleared the 19 slew pins that had kept the third pass open, and met setup and hold at every corner in
both modes with no ECO change; the ECO stage ran and found nothing to repair. The ECO's routing, which had
stopped the second and third passes with DRT-1231, now finishes in a session of its own (`runs/eco_2.rst`).

Open or weak, as found:

* After the release, the ECO was found to leave scan enable branches unrepaired (it passed the constant
  `scan_en` by, `runs/eco_2.rst`); commit 8cf6163 fixes that. The released block needed no ECO change, so the
  release is unaffected. The fixed ECO on the third pass's database buffered those branches, routed in its
  second session and gave SIGNOFF PASS (29 passed) there too (`runs/eco_2.rst`; own checks not run on it).
* Hold at FF is met by 3.4 ps, on the Gram SRAM's write data. Flat timing of two abutted instances costs
  nothing inside an instance (`tests/check_array.py`), so a row keeps that margin; it is small, and it rests on
  the SRAM's typical-only model.
* The SRAMs have typical-only timing and no power views of their own, so their paths, the power and the drop
  are estimates.

The own checks that the command does not make are in `tests/`: scan arcs and scan flush, supply shorts and
straps, four-state reset, latency and update cycles at every TAPS, Vt mix, clock insertion and skew at SS, TT and
FF, floorplan, utilization and pin placement, the timing views against the extracted netlist, the flat row of two
instances and the row simulation of eight. Each was seen to fail on a bad input.

## Hand-off

`make signoff` writes these from the routed database of the ECO variant (`base_eco`); `make views VARIANT=...`
writes the views of any variant into `build/flow/views`. Each was checked in the run of `runs/full_4.rst`.

| View | File | Built by | Checked by |
|---|---|---|---|
| Layout | `build/flow/results/asap7/moresca_dpd/base_eco/6_final.gds` | `make signoff` (`make gds`, `make eco`) | `signoff run` (drc, lvs, routing) in `full_4` |
| Abstract | `moresca_dpd.lef` | `make views` | `tests/check_views.py` in `full_4` |
| Timing models | `moresca_dpd_ss.lib`, `_tt.lib`, `_ff.lib` | `make views`, one session a corner | `tests/check_views.py` (within 1.5 ps of the extracted netlist, limit 10 ps) in `full_4` |
| Netlist | `moresca_dpd.v` | `make views` | `tests/check_array.py` (flat row of two) in `full_4` |
| Parasitics | `moresca_dpd.spef` | the flow's extraction | `tests/check_array.py`, `signoff run` (parasitics) in `full_4` |
| Constraints | `moresca_dpd_func.sdc`, `moresca_dpd_shift.sdc` (plain SDC, reference pins written out) | `make views` | written and read back by OpenSTA in `make views` |
| Reference model | `model/` | | `signoff run` (bench) in `full_4`, CI |
| Arraying results | `build/array/`, `build/own_checks/` | `tests/own_checks.sh` | `tests/check_array.py`, `tests/check_views.py` in `full_4` |
| Integration notes | `doc/integration.rst` | | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, row bench of eight instances, small benches of the own checks, models of the two kit memories |
| `model/` | bit-exact Python reference model and the closed-loop demonstration |
| `tests/` | expected-data generator and generated cases (`tests/cases/`), own checks, the CI script |
| `flow/` | constraints, ORFS design configuration, floorplan, grid, hook and ECO scripts, view scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python
module (`$PYTHON_EXE`) and Python 3 with numpy.

## Commands

The test command is `make ci`. It runs `signoff run signoff/moresca_dpd.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (`make place`, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), and then side by side
`signoff run --early` on the placed database, the floorplan check and the scan arcs and flush on the placed
netlist, with `tests/check_taps.py`, `tests/check_reset_x.py` and `tests/check_row.py` beside the flow. CI places as its own variant
`ci` without the placer's timing-driven mode (`runs/place_ci.rst`). It ends with a line of passed and failed
checks; a clean-clone run of commit ba0ec5c took 14 minutes (848 s, 8 passed, on an idle machine), one of
65bffb8 15 minutes (891 s, with an ECO beside it) and one of cde39dc 17 minutes (1,030 s, on a loaded machine), against 29 minutes for 7125b05 and 37 before that. `.ci/run` installs what is missing and calls
it. Routing and the whole sign-off are not part of CI; `make signoff` runs them (2 h 29 min from a clean checkout on eight threads, `runs/full_4.rst`).

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | flow stages in `build/flow` (`TAPS=` and `VARIANT=` select a variant); a stage is kept while the content of its inputs is unchanged |
| `make eco` | the ECO on the routed database, as the variant `NAME_eco` with its own GDS |
| `make signoff` | GDS, ECO, views, the whole `signoff run --record` and `tests/own_checks.sh` |
| `make views` | hand-off views in `build/flow/views` |
| `make early`, `make check-floorplan`, `make scan-check` | early sign-off, floorplan check and scan checks of the placed database |
| `make picture`, `make picture-routed` | `runs/layout_place.png`, `runs/layout_routed.png` |
| `python3 tests/make_cases.py` | regenerates `tests/cases/` from the model |
