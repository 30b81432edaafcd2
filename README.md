# MORESCA-DPD

MORESCA-DPD is a widely-linear digital predistorter with on-chip least-squares adaptation, hardened as one ASAP7
macro (`moresca_dpd`) for a D-band backhaul transmitter with eight chains. Each instance predistorts one complex
sample per cycle at 1.125 GHz with a memory polynomial (direct and conjugate terms, orders 1 and 3, two memory taps,
and a constant for LO leakage), captures what it sent and what the shared feedback receiver saw, solves the normal
equations for a new coefficient set with an FP32 LDL^H solver, and swaps the set in on a strobe that all eight
abutted instances share.

<img src="runs/layout_routed.png" width="300" alt="moresca_dpd after routing">

The picture shows the routed block of the third full pass (`runs/full_3.rst`, rendered by the flow's final
report): the transmit datapath fills the west column, the four capture SRAMs sit in the north-east corner, two by
two with a 2.16 um gap in each column, and the Gram SRAM below them on the east edge. The observation bus enters on
the west edge and leaves on the east edge at the same height.

## Targets and results

Figures are from the whole sign-off run of the third full pass (`runs/full_3.rst`, variant `base`, flow of commit
efc4cdd on RTL commit 5f87a0d) and from `tests/own_checks.sh` on the same database. That run ended SIGNOFF OPEN,
with 27 checks passed and electrical open. Its ECO did not finish, so these are the figures of the routed database
before any ECO.

| Target | Specification | Measured | Run | Open |
|---|---|---|---|---|
| Core clock | 889 ps at SS and FF, both modes, extracted, 5% OCV | before any ECO: setup +5.8 ps at SS in `func` (+572.0 ps in `shift`), hold +4.8 ps at FF in both modes; TT +156.9 and +13.9 ps | `full_3` | |
| Throughput | 1 sample per cycle | 16,384 samples in 16,384 cycles | bench `workload` | |
| Latency, pin to pin | at most 14 cycles, equal for every TAPS | 12 at TAPS 1, 2 and 3 | bench, `tests/check_taps.py` | |
| Update cycles | at most 987.655 K^2 | 42,918 at K = 9 (530 K^2); 18,194 at K = 5, 79,442 at K = 13 | bench, `tests/check_taps.py` | |
| Size | about 50,000 cells | 52,375 cells synthesized, 55,753 placed after scan, tree and repair | `full_3` | |
| Outline | 121.554 x 157.95 um (at most 19,200 um2), 54% starting utilization | 121.554 x 157.95 um, 19,199.5 um2; 54.9% at synthesis, 58.4% placed | `full_3`, `tests/check_floorplan.py` | |
| Clock insertion and skew | 350 ps, 80 ps, every corner | `clk` at SS 273.4 ps and 44.5 ps, TT 203.0 and 33.3 ps, FF 164.1 and 27.3 ps; `axi_clk` within 7.5 ps; 42.1 ps between `clk` and `axi_clk` registers that exchange data | `tests/check_clock_tree.tcl` on `full_3` | |
| SLVT share | at most 35% of cells | 3.1% of cells (2.3% of area) | `tests/check_vt_mix.py` on `full_3` | |
| Power, IR drop | 3% per rail | 64.6 mW on the workload; static drop 1.78% on VDD and 2.21% on VSS, both worst at the Gram SRAM | `full_3` | |
| Routing, DRC, LVS, slew | no marker, no class of error beyond a stock block's; 320 ps slew | no router marker, no rule beyond a stock block's, LVS clean; 19 pins over the slew limit at SS, worst 357 ps | `full_3` | `signoff/pending` |
| Scan | eight chains, flush | 7 x 901/902 on `clk`, 93 on `axi_clk`, 8 of 8 chains flush | `tests/check_scan.py` on `full_3` | |
| Arraying | two abutted instances; Liberty within 10 ps | bus setup +560.1 ps at SS, hold +57.4 ps at FF, hold inside an instance the same flat and alone; SS, TT and FF models within 1.3 ps | `tests/check_array.py`, `tests/check_views.py` on `full_3` | |
| Row of eight | one strobe swaps all eight sets on one sample | 8 of 8 on sample s + 8, bus unchanged through an instance in core reset | `tests/check_row.py` (CI) | |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.3%; 29 of 30 and 20 of 20 (one equivalent survivor) | CI, `runs/mutants.rst` | |

## State

The RTL is frozen at commit 5f87a0d and no RTL change was needed. The block is not signed off. The third full
pass (`runs/full_3.rst`) took the frozen RTL to GDS on the frozen outline of 121.554 x 157.95 um, with a gap
between the stacked capture SRAMs, a power grid with M8 straps under the M9 straps of each supply (no VDD shape
touches a VSS shape in the database that `make gds` writes), a fanout limit of 32 and clock leaves moved to their
registers after the tree. Its routed database meets setup and hold at every corner in both modes before any
ECO, routes with no marker and passes drc, lvs, ir and 24 other checks. Two items stay open:

* 19 pins over the 320 ps slew limit at SS (worst 357 ps), in `signoff/pending`. `make eco` repairs them
  (7 buffers on 4 nets), but its detailed router stops with DRT-1231 on a pin of an untouched flop of
  `datapath.tree[0].stage7_sum`, as it did on the second pass (`runs/full_2.rst`). `make signoff` therefore
  stops in `make eco`; the sign-off run of the table was made by hand on the routed database.
* The ECO's routing itself, which needs a way past the router's stop before the block can be signed off.

The whole sign-off is recorded in `runs/signoff.csv`. The hand-off views below were written from the same routed
database and are therefore those of a block that is not signed off.

The own checks that the command does not make are in `tests/`: scan arcs and scan flush, supply shorts and
straps, four-state reset, latency and update cycles at every TAPS, Vt mix, clock insertion and skew at SS, TT and
FF, floorplan, utilization and pin placement, the timing views against the extracted netlist, the flat row of two
instances and the row simulation of eight. Each was seen to fail on a bad input.

## Hand-off

`make views` writes these into `build/flow/views` from the routed database of a variant (`VARIANT=base` for the
database of `runs/full_3.rst`, `VARIANT=base_eco` once the ECO routes); `make signoff` runs it on the ECO variant.

| View | File | Built by | Checked by |
|---|---|---|---|
| Layout | `build/flow/results/asap7/moresca_dpd/base/6_final.gds` | `make gds` | `signoff run` (drc, lvs, routing) in `full_3` |
| Abstract | `moresca_dpd.lef` | `make views` | `tests/check_views.py` in `full_3` |
| Timing models | `moresca_dpd_ss.lib`, `_tt.lib`, `_ff.lib` | `make views`, one session a corner | `tests/check_views.py` (within 10 ps of the extracted netlist) in `full_3` |
| Netlist | `moresca_dpd.v` | `make views` | `tests/check_array.py` (flat row of two) in `full_3` |
| Parasitics | `moresca_dpd.spef` | the flow's extraction | `tests/check_array.py`, `signoff run` (parasitics) |
| Constraints | `moresca_dpd_func.sdc`, `moresca_dpd_shift.sdc` (plain SDC, reference pins written out) | `make views` | written and read back by OpenSTA in `make views` |
| Reference model | `model/` | | `signoff run` (bench), CI |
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
checks; a clean-clone run of commit cde39dc took 17 minutes (1,030 s, 8 passed, on a loaded machine), against 29
minutes for 7125b05 and 37 before that. `.ci/run` installs what is missing and calls
it. Routing and the whole sign-off take about three hours and are not part of CI; `make signoff` runs them.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | flow stages in `build/flow` (`TAPS=` and `VARIANT=` select a variant); a stage is kept while the content of its inputs is unchanged |
| `make eco` | the ECO on the routed database, as the variant `NAME_eco` with its own GDS |
| `make signoff` | GDS, ECO, views, the whole `signoff run --record` and `tests/own_checks.sh` |
| `make views` | hand-off views in `build/flow/views` |
| `make early`, `make check-floorplan`, `make scan-check` | early sign-off, floorplan check and scan checks of the placed database |
| `make picture`, `make picture-routed` | `runs/layout_place.png`, `runs/layout_routed.png` |
| `python3 tests/make_cases.py` | regenerates `tests/cases/` from the model |
