# Track-segment sorter-merger

`tsm` is the track-segment sorter-merger of a drift-tube barrel muon trigger
ASIC, one flat block on IHP SG13G2 at 120.24 MHz. It takes the segments of
eight chamber links, aligns them by bunch crossing in eight two-port
512x32 SRAM buffers, cancels ghosts and out-of-time duplicates, and sends the
best eight segments of every crossing east to the track finder, one crossing
every three cycles. A 144-bit readout bus passes north to south through the
outline on its own 100 MHz clock. Two revisions ship: the base, and `eco`,
which keeps late segments under control bit `late_enable` and is built by a
scripted change on the routed base database.

<img src="runs/f04_routed_layout.png" width="420" alt="routed layout of run f04: SRAMs, placed cells, TopMetal1 wires and pin rows">

The RTL was frozen at commit 2bacd02 and changed once after it (commit
fafc315, a copy of the crossing counters in each link channel; see the plan,
RTL freeze). The outline is fixed: die 2,109.12 x 1,693.44 um. The design is
**not signed off**: the sign-off command's verdict on the base is SIGNOFF FAIL
on one clock-slew item, and and the eco revision misses its cell budget, setup by 0.085 ns and one fanout limit. Every
open item is listed below and in `signoff/pending`.

## Targets and results

Measured in run f04 (`runs/f04_closure_third.rst`): `make signoff` in a
checkout of commit c363f5e for the base. No input of a base stage changed up
to commit 0a07d85, at which `signoff run signoff/tsm.toml --release` gave
SIGNOFF FAIL with 30 checks passed and clocks failed.

| Target (specification) | Base, measured | Status |
|---|---|---|
| core clock 120.24 MHz, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | WNS +0.183 ns (func, slow, sign-off's parasitics) | met |
| hold at slow and fast, 50 ps uncertainty | +0.139 ns slow, +0.061 ns fast | met |
| readout clock 100 MHz, asynchronous to core | no path joins the two clocks (constraint check); readout paths met | met |
| scan shift 50 MHz | setup and hold met in `shift` at every corner | met |
| port budgets (links 3.3 ns in, track finder 4.2 ns out, readout 5.5 in, 5.0 out) | worst port slacks in the table below | met |
| throughput one crossing per three cycles | 3 cycles per crossing (workload run) | met |
| latency at most 10 cycles from the first buffer read | 7 cycles | met |
| size about 32,000 placed cells (`WINNERS` 2 to 6) | 37,240 placed cells at `WINNERS` = 2 | estimate, nearest in range |
| outline 1.25:1 at 46% starting utilization, fixed at RTL freeze | die 2,109.12 x 1,693.44 um; 46.61% in that outline after the RTL change | met |
| edges: links and scan west, output east, readout north and south | held by the floorplan check | met |
| layers Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2 | met |
| static IR drop 3% per rail | passed (sign-off `ir`), feed at the chip's TopMetal2 crossings | met |
| no pin-access failures on SRAM or port pins | 0 router violations, routing check clean | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |
| clock slew at clock pins, 150 ps at typical | 158 ps at 4 of 3,120 pins (window registers) | open |
| slew, capacitance and fanout limits | met at every corner and mode | met |
| SRAM clock lead 0.5 to 0.7 ns at slow (plan) | 0.530 ns (own clock report) | met |
| ECO: at most 200 cells added and 300 moved | see the eco table | open |

Worst port-path slack of each interface in ns, from sign-off's timing report
of run f04 (setup at slow, hold the worst of slow, typical and fast):

| Interface | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| links in | 2.054 | 0.092 | 13.737 | 0.092 |
| track finder out | 2.529 | 0.096 | 14.213 | 0.096 |
| readout in | 2.572 | 0.286 | 12.572 | 0.286 |
| readout out | 2.474 | 0.187 | 12.474 | 0.187 |
| scan in | 1.204 | 0.075 | 12.888 | 0.075 |
| scan out | 1.166 | 0.348 | 12.850 | 0.348 |

Clock insertion at the register clock pins (own clock report, run f04, mean
with earliest and latest, ns):

| Corner | core_clk registers | ro_clk registers | SRAM clock pins | SRAM lead |
|---|---|---|---|---|
| slow | 2.307 (2.100 to 2.672) | 1.257 (1.128 to 1.300) | 1.777 | 0.530 |
| typical | 1.468 (1.329 to 1.697) | 0.803 (0.719 to 0.836) | 1.088 | 0.380 |
| fast | 1.002 (0.909 to 1.151) | 0.551 (0.494 to 0.579) | 0.698 | 0.304 |

The eco revision (`make eco-signoff` at commit 0a07d85 on run f04's base
database, whose inputs are the same at that commit; the eco stage is a script
on the routed base, proved equal to the patched RTL by sign-off's equivalence
check). Sign-off's verdict: SIGNOFF FAIL, 27 checks passed, and slack,
electrical, goals and record failed (no figures of the revision are recorded
in `runs/signoff.csv` yet):

| Target (specification) | Eco revision, measured | Status |
|---|---|---|
| equivalent to the patched RTL, frozen macros, pins, clock tree and untouched cells | equiv, rtl and frozen passed | met |
| at most 200 cells added | 219 as sign-off counts them (210 of the change, 9 of its setup repair), and 30 antenna diodes | open |
| at most 300 cells moved | 0 | met |
| new flop on an existing clock leaf and scan chain | `late_enable` on the control word's leaf (2 sinks), scan chain 5 | met |
| setup at slow | -0.085 ns at 8 endpoints (fill lookup) | open |
| hold at slow and fast | +0.143 ns slow, +0.064 ns fast | met |
| slew, capacitance, fanout | one buffer with 9 loads against 8 | open |
| clock slew 150 ps at typical | 161 ps at 4 pins, as in the base | open |
| bench of the revision, coverage, mutants | 11 runs pass; coverage and mutants passed | met |
| own checks (scan shift, four-state, clock report, cell count) | passed: 3,121 flops in nine chains, SRAM lead 0.529 ns, 37,489 placed cells | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |


## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tsm` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `config.tcl`, make fragments |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and records |

## Building

The flow needs Yosys (with `read_slang`), OpenROAD, KLayout with its Python
module, Verilator, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`. Sign-off needs the
`signoff` command, which judges what the flow builds. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/tsm.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement with the constraint, floorplan and early sign-off checks |
| `make report` | synthesis through detailed placement, reports and layout picture |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsm.toml` and the own checks, then the same for the eco revision (`make eco-signoff`) |
| `make eco-signoff` | the eco stage on the routed base, its views, the cell count, `signoff run signoff/tsm.toml -D variant=eco` and the own checks on it |
| `make own-checks` | scan shift simulation, four-state simulation, clock report, cell count |
| `make record` | `make signoff` with `--record`: both revisions' figures go to `runs/signoff.csv` |
| `make release` | once that record is committed: `signoff run --release` on both revisions, then the hand-off views of both |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin order of each revision |

Builds go to `build/tsm` (set `BUILD=` for another folder). A stage is
rebuilt when the content of its inputs changes.
