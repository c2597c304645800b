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

<img src="runs/f06_routed_layout.png" width="420" alt="routed layout of run f06: SRAMs, placed cells, TopMetal1 wires and pin rows">

Release 1.0 is run f06 (`runs/f06_release.rst`): the base built from a clean
checkout of commit 29e7d9b, the eco stage at 1f5ccb8, and sign-off at commit
932386d, whose stage inputs are the same. The RTL was
frozen at commit 2bacd02 and changed once after it (commit fafc315, a copy of
the crossing counters in each link channel; see the plan, RTL freeze). The
outline is fixed: die 2,109.12 x 1,693.44 um.

**Both revisions are signed off.** The sign-off command's verdict under the
release bars (`signoff run signoff/tsm.toml --release`) is SIGNOFF PASS for
the base (`tsm`, 31 checks passed) and for the eco revision (`tsm-eco`, 32
checks passed), and no item is pending (there is no `signoff/pending`). What sign-off
noted without failing, and what was not checked, is listed below and in the
run record.

## Targets and results

Measured in run f06: every stage of the base built with make in a clean
checkout, sign-off of each revision with `--record` (`make record`), then
`signoff run signoff/tsm.toml --release` on each: SIGNOFF PASS for both, with
the record of `runs/signoff.csv` compared.

| Target (specification) | Base, measured | Status |
|---|---|---|
| core clock 120.24 MHz, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | WNS +0.277 ns (func, slow, sign-off's parasitics) | met |
| hold at slow and fast, 50 ps uncertainty | +0.178 ns slow, +0.059 ns fast | met |
| readout clock 100 MHz, asynchronous to core | no path joins the two clocks (constraint check); readout paths met | met |
| scan shift 50 MHz | setup and hold met in `shift` at every corner | met |
| port budgets (links 3.3 ns in, track finder 4.2 ns out, readout 5.5 in, 5.0 out) | worst port slacks in the table below | met |
| throughput one crossing per three cycles | 3 cycles per crossing (workload run) | met |
| latency at most 10 cycles from the first buffer read | 7 cycles | met |
| size about 32,000 placed cells (`WINNERS` 2 to 6) | 37,130 placed cells at `WINNERS` = 2 | estimate, nearest in range |
| outline 1.25:1 at 46% starting utilization, fixed at RTL freeze | die 2,109.12 x 1,693.44 um; 46.61% in that outline after the RTL change | met |
| edges: links and scan west, output east, readout north and south | held by the floorplan check | met |
| layers Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2 | met |
| static IR drop 3% per rail | 0.084% VDD, 0.069% VSS, feed at the chip's TopMetal2 crossings | met |
| no pin-access failures on SRAM or port pins | 0 router violations, routing check clean | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |
| clock slew at clock pins, 150 ps at typical | 89.8 ps at worst, none of 3,120 pins over | met |
| slew, capacitance and fanout limits | met at every corner and mode | met |
| SRAM clock lead 0.5 to 0.7 ns at slow (plan) | 0.584 ns (own clock report) | met |
| power (typical, workload run) | 78.8 mW | reported |

Worst port-path slack of each interface in ns, from sign-off's timing report
of run f06 (setup at slow, hold the worst of slow, typical and fast):

| Interface | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| links in | 2.466 | 0.111 | 14.149 | 0.111 |
| track finder out | 2.515 | 0.108 | 14.198 | 0.108 |
| readout in | 2.515 | 0.281 | 12.515 | 0.281 |
| readout out | 2.745 | 0.176 | 12.745 | 0.176 |
| scan in | 1.368 | 0.112 | 13.051 | 0.112 |
| scan out | 1.276 | 0.351 | 12.959 | 0.351 |

Clock insertion at the register clock pins (own clock report, run f06, mean
with earliest and latest, ns):

| Corner | core_clk registers | ro_clk registers | SRAM clock pins | SRAM lead |
|---|---|---|---|---|
| slow | 2.316 (2.088 to 2.708) | 1.284 (1.137 to 1.310) | 1.732 | 0.584 |
| typical | 1.477 (1.322 to 1.727) | 0.818 (0.723 to 0.839) | 1.062 | 0.415 |
| fast | 1.010 (0.905 to 1.174) | 0.562 (0.494 to 0.578) | 0.683 | 0.326 |

The eco revision is built by `flow/eco.tcl` on the routed base database of
the same run, and sign-off proves it equal to the patched RTL:

| Target (specification) | Eco revision, measured | Status |
|---|---|---|
| equivalent to the patched RTL, frozen macros, pins, clock tree and untouched cells | equiv, rtl and frozen passed | met |
| at most 200 cells added | 191 as sign-off counts them, 0 of them repair buffers; 2 antenna diodes besides, which sign-off does not count | met |
| at most 300 cells moved | 0 | met |
| new flop on an existing clock leaf and scan chain | `late_enable` on the control word's leaf (2 sinks before), scan chain 5 | met |
| setup at slow | WNS +0.276 ns | met |
| hold at slow and fast | +0.177 ns slow, +0.059 ns fast | met |
| slew, capacitance, fanout | met at every corner and mode | met |
| clock slew 150 ps at typical | 89.8 ps at worst | met |
| bench of the revision, coverage, mutants | 11 runs pass; coverage and mutants passed | met |
| own checks (scan shift, four-state, clock report, cell count) | passed: 3,121 flops in nine chains, SRAM lead 0.583 ns, 37,323 placed cells | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |

What sign-off noted without failing (both revisions): the equivalence and
RTL checks compare with `scan_en` low and leave `scan_out` out (the own scan
shift simulation covers the chains); one compare point of the base's RTL
check (`u_sort.rank[1]`) rests on 20,000 random cycles, not a proof; LVS and
DRC treat the SRAM as a black box, and metal density was not checked; the IR
drop is static; power leaves out glitches; the RC corners are the nominal
extraction rules scaled by 1.12 and 0.88. Of the mutants, four are set aside
by sign-off's rule and one control mutant survives (argued in the plan's
verification section).

Not checked, or weak, as known at release 1.0: the hand-off views were not
used in a chip-level timing, DRC or LVS run; in run f06 the own four-state
check of the eco revision ran on the base RTL (its make rule now runs the
patched RTL, which passed on f06's checkout); the post-route stage writes an
untracked file with an unreadable name into the checkout's root (a
congestion report of `global_route -end_incremental`); the design has 37,130
placed cells against the estimate of about 32,000 at the smallest `WINNERS`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tsm` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `config.tcl`, make fragments |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration and the specification's limits |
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
