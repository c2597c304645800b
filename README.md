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

<img src="runs/f09_routed_layout.png" width="420" alt="routed layout of runs f09 and f10, which are the same: SRAMs, placed cells, TopMetal1 wires and pin rows">

Release 1.2 is run f10 (`runs/f10_release.rst`). Every stage of the base was
built by make from a clean checkout of commit ff73f7e, the eco stage and the
views of both revisions at fd719f1, whose base stage inputs are the same.
The record's sign-off ran at f8faa61 (base) and 3f3d93f (eco revision),
which add only the committed views, and the release runs at 5f23514. Release 1.2 lowers the power
of the workload run from 78.83 mW (release 1.0) to 69.96 mW, 11.3% less,
against a goal of at most 70.9 mW that sign-off judges
(`signoff/tsm_base.toml`). For that it changes the RTL (clock gates on the
link channels' captured words, stored word fields and crossing counters; see
the plan, RTL freeze), the clock tree and the post-tree repair; the eco
revision's RTL patch now names the sources that its netlist change uses (see
the plan, Late-segment provision). The outline and the pins are those of
release 1.1: die 2,109.12 x 1,693.44 um. Run f10's base is the same layout as
run f09's, DEF and netlist byte for byte, and the same picture.

**Both revisions are signed off.** The sign-off command's verdict under the
release bars (`signoff run signoff/tsm.toml --release`) is SIGNOFF PASS for
the base (`tsm`, 31 checks passed, the power goal among them) and
for the eco revision (`tsm-eco`, 32 checks passed), with the
committed views found equal to the ones built, and no item pending (there
is no `signoff/pending`). The own checks pass on both revisions. What
sign-off noted without failing, and what was not checked, is listed below
and in the run record.

## Release 1.3, in progress

Release 1.3 is the base of the next mask set: spare cells spread over the
logic by a stated rule, so that a late change can be made in metal alone,
and a buffer beside each clock pin. It changes no function. It is built and
measured but not yet released, so release 1.2 stays the design of record.

* Spare cells (see the plan, Spare cells): 58 clusters of two scan flops,
  eight gates, a buffer, a delay cell and an antenna diode, with three tie
  cells each (696 spares, 174 tie cells, 2.02% of the placed cells when they
  go in), placed by `flow/spares.tcl` between the repair and detailed
  placement, held dont_touch and locked. Every cell lies within 200 um of a
  cluster and every register within 200 um of a free spare flop; each
  cluster has a free sink on an ungated `core_clk` leaf within 300 um, or a
  tap buffer of its own (8 of 58). The own spare check (`make spares`)
  measures all of it on the final database and fails on its three bad
  inputs.
* Clock-pin buffers (see the plan, Clock-pin buffers): `core_clk` drives an
  `sg13g2_buf_16` and `ro_clk` an `sg13g2_buf_8`, 15 and 14 um from their
  pins, so the pin loads fall from 0.113 and 0.095 pF to 0.019 and 0.010 pF
  at slow (run f11). The tree stages report the port-register skew and fail
  above 0.45 ns.
* Run f11, the first build (`runs/f11_spares.rst`), met timing and passed 28
  sign-off checks, but its power was 71.28 mW against the goal of at most
  70.9 mW: the spare flops sat on the clock root while the tree was built,
  and the tree grew 97 buffers (1.46 mW) to reach them. The tree stage now
  reserves sinks on the tree as built instead. Run f11's eco revision routed
  to -0.121 ns, and the eco stage now sizes new cells after routing (+0.114
  ns on the same base).
* Run f13, the first build from a clean checkout and an empty build folder
  (base stages at cacba0f), met timing (+0.100 ns) but failed sign-off's
  electrical check on two drivers that the post-route stage had left over a
  capacitance limit: its buffers go to the driver cell's origin, so the
  buffer behind an SRAM read pin stood at the macro's corner, 513 um from
  the pin (`runs/f13_first_build.rst`). The same two drivers cost run f13's
  eco revision its setup (-0.020 ns).
* A post-route electrical stage, `5_4_electrical` (`flow/electrical.tcl`),
  now mends every driver over a capacitance or slew limit, or within 3% of a
  standard cell's capacitance limit, with a buffer at its pin or by moving
  its lone far buffer beside it, and the eco stage's electrical round buffers
  at the driver pin.
* Run f14 is the first build of the final stage inputs (9649aa4): run f13's
  base carried on by make from `5_4_electrical`, then the eco revision
  (`runs/f14_first_build.rst`). Base: setup +0.126 ns, hold +0.233 ns slow
  and +0.056 ns fast (flow's final report), port-register skew 0.445 ns
  routed, SRAM lead 0.635 ns, pin loads 0.019 and 0.010 pF at slow, 37,055
  placed cells, 696 spares (1.88% of them) and 174 tie cells, the own checks passed
  (spares: farthest cell 175.9 um, register 164.3 um, reserved sink
  261.2 um). Sign-off's power of run f14 is 70.29 mW against the goal of
  at most 70.9 mW (release 1.2: 69.96 mW). Its base views are committed.
* Run f15, the release build, from a clean checkout of 9649aa4 and an empty
  build folder, is to reproduce run f14 byte for byte, and then to go
  through `make record` and `make release`.

Weak in release 1.3's build so far:

* the port-register skew of run f14 is 0.445 ns routed against sign-off's
  0.5 ns, while the tree stage's estimate read 0.363 ns: the 0.45 ns bound
  at the tree stage does not bound the routed figure;
* the flow's timer and sign-off differ at the last tenth of a femtofarad
  (300.08 against 300.1 fF on one net of run f14's first pass), which the
  electrical stage covers with a 3% margin on standard-cell capacitance
  limits, and on no other limit;
* the antenna repair at global route loads long nets with diodes (setup
  -1.651 ns after it in run f13, -0.828 ns in f11); a timing repair after
  it stopped with EST-0104, so the post-route stage repairs those paths;
* the eco stage takes only its fanout buffers from spare buffers, not the
  buffers of its setup repair (2 in runs f11 and f10);
* the tree stage's tap search and the spare stage's seeding repeat a few
  lines of shape (`duplicates`), and the eco stage's new post-route round
  repeats the hold and release of base cells of its placed round, and the
  electrical stage repeats the reroute and the slack report of the
  post-route stage; they were left as written, since changing a stage now
  would change the inputs that the release build must reproduce.

## Releases

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 91edf1a; run f06, sign-off at 932386d | first release of both revisions | SIGNOFF PASS `tsm` (31 checks) and `tsm-eco` (32 checks) under `--release` |
| 1.1 | e1b51fc, where both release runs passed (their records are committed at 30ed164); run f07 | hand-off views committed and held to the layout (`rebuilt`, boundary timing, abstract); timing views with the block's on-chip variation; clock budget for the chip; congestion report under the build folder; the eco stage buffers base nets that its routing pushes past a limit | SIGNOFF PASS `tsm` (31 checks) and `tsm-eco` (32 checks) under `--release` |
| 1.2 | 5f23514, where both release runs passed (their records are committed at 19277dc); run f10 | power 78.83 to 69.96 mW on the workload run: clock gates in the link channels (RTL), a clock tree of sized buffers without balancing loads, power recovery after the tree; power goal in the sign-off configuration; the eco patch names the netlist change's count source and close cycle | SIGNOFF PASS `tsm` (31 checks, goal `power_mw` <= 70.9 passed) and `tsm-eco` (32 checks) under `--release` |

Each release rebuilds from its commit with `make record` (whose figures the
release's `runs/signoff.csv` holds) and `make release`. The layouts of
releases 1.0, 1.1 and 1.2 differ. Release 1.2's base was built twice from
clean checkouts at eight threads (runs f09 and f10) and came out the same,
byte for byte; the figures below are those of run f10.

## Power (release 1.2)

Sign-off's power check, typical corner, `func`, the workload run of the
bench, whole, in mW:

| Group | Release 1.0 (run f06) | Release 1.2 (run f10) |
|---|---|---|
| SRAM macros | 32.42 | 32.06 |
| clock network | 14.80 | 9.58 |
| sequential | 17.29 | 15.38 |
| combinational | 14.32 | 12.94 |
| leakage | 0.01 | 0.01 |
| total `power_mw` | 78.83 | 69.96 |
| eco revision | 78.95 | 70.06 |

Where the power went in release 1.0 is in `runs/f06_power.rst`; the trials,
each measured, in `runs/f08_power.rst`; the table by unit in the run record.
Three changes made the saving: clock gates on the link channels' captured
words, stored word fields and crossing counters (an RTL change, see the
plan, RTL freeze), which put 76% of the registers on gated clocks (56%
before); a clock tree of `sg13g2_buf_4` leaves and `sg13g2_buf_8` trunk
buffers under an `sg13g2_buf_16` root, without balancing loads (clock
network 14.80 to 9.58 mW); and power recovery after the clock tree, with
setup repaired back to the flow's margin. The SRAM accesses, 32 mW, were
left as they are.

Weak in release 1.2:

* the power goal is met by 0.94 mW (1.3%);
* power recovery put 656 delay cells (`sg13g2_dlygate4sd3_1`, `sd2_1`) in
  place of repeaters and port buffers where paths had slack; a later change
  that needs that slack pays for it in power;
* the flow's power estimate takes the register activity of the last
  sign-off's netlist, so it cannot judge an RTL change; the clock gates were
  judged on sign-off's power check alone;
* the new tree spreads the register clock arrivals over 0.84 ns at slow
  (0.56 ns in release 1.1), and the port-register skew of `core_clk` is
  0.477 ns against the limit of 0.5 ns;
* `link_sync` now reaches the enables of the capture clock gates, and its
  setup slack at slow fell from 2.647 to 1.085 ns; the readout inputs' hold
  slack at fast is 0.059 ns;
* the eco revision's patch names link 5's and link 7's copies of the buffer
  count as the sources of the count plus one, as its netlist change does:
  the RTL of the eco revision thus holds a choice that comes from the
  layout of the base, and a base whose links sit elsewhere would want the
  same two links or a new patch.

## Targets and results

Measured in run f10: every stage of both revisions built with make in a
clean checkout, sign-off of each revision with `--record` (the commands of
`make record`), then the release runs, `signoff run signoff/tsm.toml
--release` on each, with the record of `runs/signoff.csv` compared.

| Target (specification) | Base, measured | Status |
|---|---|---|
| core clock 120.24 MHz, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | WNS +0.156 ns (func, slow, sign-off's parasitics) | met |
| hold at slow and fast, 50 ps uncertainty | +0.120 ns slow, +0.056 ns fast | met |
| readout clock 100 MHz, asynchronous to core | no path joins the two clocks (constraint check); readout paths met | met |
| scan shift 50 MHz | setup and hold met in `shift` at every corner | met |
| port budgets (links 3.3 ns in, track finder 4.2 ns out, readout 5.5 in, 5.0 out) | worst port slacks in the table below | met |
| throughput one crossing per three cycles | 3 cycles per crossing (workload run) | met |
| latency at most 10 cycles from the first buffer read | 7 cycles | met |
| size about 32,000 placed cells (`WINNERS` 2 to 6) | 36,870 placed cells at `WINNERS` = 2 | estimate, nearest in range |
| outline 1.25:1 at 46% starting utilization, fixed at RTL freeze | die 2,109.12 x 1,693.44 um; 46.57% in that outline after the RTL changes | met |
| edges: links and scan west, output east, readout north and south | held by the floorplan check | met |
| layers Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2 | met |
| static IR drop 3% per rail | 0.054% VDD, 0.063% VSS, feed at the chip's TopMetal2 crossings | met |
| no pin-access failures on SRAM or port pins | 0 router violations, routing check clean | met |
| DRC and LVS | 0 DRC markers (862 KLayout rules), LVS clean | met |
| clock slew at clock pins, 150 ps at typical | 80.0 ps at worst, none of 3,127 pins over | met |
| slew, capacitance and fanout limits | met at every corner and mode | met |
| SRAM clock lead 0.5 to 0.7 ns at slow (plan) | 0.564 ns (own clock report) | met |
| power at most 70.9 mW (typical, `func`, the workload run; 10% below release 1.0's 78.83 mW) | 69.96 mW | met, sign-off's goals check |
| hand-off views equal to the signed-off layout | `rebuilt` passed; boundary timing within 20 ps at every port, corner and mode (worst 8.8 ps); abstract matches GDS, die and pin order | met |

Worst port-path slack of each interface in ns, from the layout column of the
own boundary timing check of run f10 (`runs/f10_boundary_timing.txt`; setup
at slow, hold the worst of slow, typical and fast):

| Interface | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| links in | 1.085 | 0.105 | 12.768 | 0.105 |
| track finder out | 2.354 | 0.116 | 14.038 | 0.116 |
| readout in | 2.699 | 0.059 | 12.699 | 0.059 |
| readout out | 1.814 | 0.289 | 11.814 | 0.289 |
| scan in | 1.047 | 0.172 | 12.730 | 0.172 |
| scan out | 0.860 | 0.371 | 12.452 | 0.371 |

Clock insertion at the register clock pins (own clock report, run f10, mean
with earliest and latest, ns, from the clock source ahead of the pin's
driving cell). The clock budget that the chip must meet, from an ideal edge
at the pin, is in the integration notes.

| Corner | core_clk registers | ro_clk registers | SRAM clock pins | SRAM lead |
|---|---|---|---|---|
| slow | 2.453 (2.089 to 2.932) | 1.113 (1.061 to 1.149) | 1.890 | 0.564 |
| typical | 1.533 (1.304 to 1.849) | 0.696 (0.662 to 0.719) | 1.159 | 0.374 |
| fast | 1.014 (0.880 to 1.254) | 0.461 (0.438 to 0.476) | 0.745 | 0.269 |

The eco revision is built by `flow/eco.tcl` on the routed base database of
the same run, and sign-off proves it equal to the patched RTL:

| Target (specification) | Eco revision, measured | Status |
|---|---|---|
| equivalent to the patched RTL, frozen macros, pins, clock tree and untouched cells | equiv, rtl and frozen passed | met |
| at most 200 cells added | 193 as sign-off counts them: 191 of the change and 2 buffers of its setup repair (2 antenna diodes besides, which sign-off does not count) | met |
| at most 300 cells moved | 0 (none resized or removed) | met |
| new flop on an existing clock leaf and scan chain | `late_enable` on the control word's clock leaf, scan chain 5 | met |
| setup at slow | WNS +0.155 ns | met |
| hold at slow and fast | +0.129 ns slow, +0.056 ns fast | met |
| slew, capacitance, fanout | met at every corner and mode | met |
| clock slew 150 ps at typical | 80.2 ps at worst | met |
| power (typical, `func`, the workload run) | 70.06 mW | reported |
| bench of the revision, coverage, mutants | 11 runs pass; 325 of 325 lines, 123 of 123 branches; mutants 30 of 30 and 20 of 20 | met |
| own checks (scan shift, four-state, clock report, cell count, boundary timing, abstract) | passed: 3,128 flops in nine chains, SRAM lead 0.562 ns, 37,065 placed cells, views within 8.3 ps | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |

What sign-off noted without failing (both revisions): the equivalence and
RTL checks compare with `scan_en` low and leave `scan_out` out (the own scan
shift simulation covers the chains); one compare point of the base's RTL
check (`u_sort.rank[1]`) rests on 20,000 random cycles, not a proof; LVS and
DRC treat the SRAM as a black box, and metal density was not checked; the IR
drop is static; power leaves out glitches; the RC corners are the nominal
extraction rules scaled by 1.12 and 0.88. Of the mutants, five are set aside
by sign-off's rule and one control mutant survives (argued in the plan's
verification section).

Not checked, or weak, as known at release 1.2 (besides the power items above):

* the hand-off views were not used in a chip-level timing, DRC or LVS run;
* the timing views carry the `func` mode only: a reset's assertion, the
  reset pins in `shift` mode and `scan_en` and `scan_mode` have no arcs (see
  the integration notes, Timing views);
* each clock pin drives a long wire before its tree (`core_clk` 0.113 pF,
  the farthest load 784 um from the pin; `ro_clk` 0.095 pF, 483 um at slow),
  which a chip's timer sees only as a lumped load; a buffer at each clock pin
  would remove it, in a layout release;
* the detailed placer's mirroring pass gave a different result from the same
  database in runs f06 and f07, so a rebuild does not reproduce a release's
  layout exactly: run f07's setup slack came out 0.165 ns below run f06's,
  and its eco stage needed the buffer round that f06's did not (release
  1.2's two builds, f09 and f10, gave the same layout byte for byte);
* the design has 36,870 placed cells against the estimate of about 32,000 at
  the smallest `WINNERS`.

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
| `handoff/` | the committed hand-off views of the base (`base/`) and the eco revision (`eco/`) |
| `runs/` | run table and records |

## Building

The flow needs Yosys (with `read_slang`), OpenROAD, KLayout with its Python
module, Verilator, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`. Sign-off needs the
`signoff` command, which judges what the flow builds. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/tsm.toml --only lock,design,bench,mutants,coverage`, then the flow through detailed placement with the spare cells, and the constraint, floorplan and early sign-off checks on it |
| `make report` | synthesis through detailed placement, reports and layout picture |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsm.toml` and the own checks, then the same for the eco revision (`make eco-signoff`) |
| `make eco-signoff` | the eco stage on the routed base, its views, the cell count, `signoff run signoff/tsm.toml -D variant=eco` and the own checks on it |
| `make own-checks` | scan shift simulation, four-state simulation, clock report, cell count, spare cells, boundary timing of the committed views, abstract against the GDS |
| `make own-checks-bad` | each own check on its bad inputs, which it must fail |
| `make record` | `make signoff` with `--record`: both revisions' figures go to `runs/signoff.csv` |
| `make release` | once that record is committed: the views of both revisions, then `signoff run --release` on both |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin order of each revision, in its build folder |
| `make views` | copies the small views of both revisions to `handoff/base` and `handoff/eco`, to be committed |

Builds go to `build/tsm` (set `BUILD=` for another folder). A stage is
rebuilt when the content of its inputs changes.
