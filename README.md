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

<img src="runs/f07_routed_layout.png" width="420" alt="routed layout of run f07: SRAMs, placed cells, TopMetal1 wires and pin rows">

Release 1.1 is run f07 (`runs/f07_release.rst`). Every stage of both
revisions was built by make from a clean checkout of commit e11b179, the eco
stage again at 9f1fb81, and sign-off ran at commit e1b51fc, whose stage
inputs are the same. Release 1.1 adds the hand-off views to the repository
(`handoff/base`, `handoff/eco`) and two own checks that hold them to the
signed-off layout, states the clock budget that the chip must meet, and
moves the post-route stage's congestion report into the build folder. It
also gives the eco stage a round that buffers a base net which the eco's
routing pushes past its driver's limit, which this run's rebuilt base needed
(see the run record). The RTL and the constraints are those of release 1.0.
The RTL was frozen at commit 2bacd02 and changed once after it (commit
fafc315, a copy of the crossing counters in each link channel; see the plan,
RTL freeze). The outline is fixed: die 2,109.12 x 1,693.44 um.

**Both revisions are signed off.** The sign-off command's verdict under the
release bars (`signoff run signoff/tsm.toml --release`) is SIGNOFF PASS for
the base (`tsm`, 31 checks passed) and for the eco revision (`tsm-eco`, 32
checks passed), with the committed views found equal to the ones built, and
no item was pending at release 1.1 (there was no `signoff/pending`). The own
checks pass on both revisions. What sign-off noted without failing, and what was not
checked, is listed below and in the run record.

## Releases

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 91edf1a (tag `v1.0`); run f06, sign-off at 932386d | first release of both revisions | SIGNOFF PASS `tsm` (31 checks) and `tsm-eco` (32 checks) under `--release` |
| 1.1 | e1b51fc, where both release runs passed (tag `v1.1` on the commit of their records); run f07 | hand-off views committed and held to the layout (`rebuilt`, boundary timing, abstract); timing views with the block's on-chip variation; clock budget for the chip; congestion report under the build folder; the eco stage buffers base nets that its routing pushes past a limit | SIGNOFF PASS `tsm` (31 checks) and `tsm-eco` (32 checks) under `--release` |

Each release rebuilds from its commit with `make record` (whose figures the
release's `runs/signoff.csv` holds) and `make release`. The layout of
release 1.1 is not the same as that of release 1.0. The stages before
detailed placement gave the same databases, but the detailed placer's
mirroring pass mirrored 13,405 instances in run f07 against 13,407 in run
f06 from the same database, and every later stage differs from there. The
figures below are therefore those of run f07.

## Release 1.2, not released (run f09)

Release 1.2 is to lower the power of the workload run by 10%, to at most
70.9 mW, a goal that sign-off judges in the base's configuration
(`signoff/tsm_base.toml`). Run f09 (`runs/f09_release.rst`) built both
revisions from a clean checkout and ran the record's sign-off. The base is
signed off with the goal met, but the eco revision is not, so release 1.2
was not made: release 1.1 stays the released design, and the figures in the
rest of this page are those of release 1.1 unless they name run f09.

| Item | Run f09 | Status |
|---|---|---|
| power `power_mw`, typical, `func`, the workload run (goal at most 70.9 mW; 78.83 mW in release 1.0) | 69.96 mW base, 70.05 mW eco | met, sign-off's goals check |
| sign-off of the base | SIGNOFF PASS `tsm`, 30 checks passed, with `--record` | met |
| sign-off of the eco revision | SIGNOFF FAIL `tsm-eco`: `equiv`, `rtl` (368 registers of the changed logic differ from the patched RTL) and `frozen` (one base register's input changed) | open, in `signoff/pending` |
| own checks of the base | scan shift, four-state, clock report (SRAM lead 0.564 ns at slow), cell count (36,870), boundary timing (8.8 ps), abstract | passed |
| own checks of the eco revision | scan shift failed (a scan path through a new multiplexer); the rest passed | open, in `signoff/pending` |
| setup, hold at slow and fast (base) | +0.156 ns, +0.120 ns, +0.056 ns | met |
| port skew at slow (base, `core_clk`, at most 0.5 ns) | 0.477 ns | met |
| eco cells added and moved (at most 200 and 300) | 191 and 0 | met |

The saving, measured step by step in `runs/f08_power.rst` from the causes
named in `runs/f06_power.rst`: clock gates on the link channels' captured
words, stored word fields and crossing counters (an RTL change, see the
plan, RTL freeze), which put 76% of the registers on gated clocks (56%
before); a clock tree of `sg13g2_buf_4` leaves and `sg13g2_buf_8` trunk
buffers without balancing loads (clock network 14.80 to 9.58 mW); and
power recovery after the clock tree. The table by unit and group is in the
run record.

Open, and weak, in run f09:

* the eco stage's change of the routed netlist, written for the RTL of
  release 1.1, no longer matches the patched RTL after the clock gates; the
  cause is not yet found (the run record names what was tried);
* the eco stage's new rule for buffer trees moved a buffer whose subtree
  reached a scan input through a delay cell, which put a scan path through
  a new multiplexer and changed an input of a base register (`frozen`);
  the search now follows delay cells (commit 889dd5b), and a trial on run
  f09's base passed the scan shift and `frozen`, but no clean build of it
  has run yet;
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
  slack at fast is 0.059 ns.

## Targets and results

Measured in run f07: every stage of both revisions built with make in a
clean checkout, sign-off of each revision with `--record` (`make record`),
then `make release`, which runs `signoff run signoff/tsm.toml --release` on
each, with the record of `runs/signoff.csv` compared.

| Target (specification) | Base, measured | Status |
|---|---|---|
| core clock 120.24 MHz, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | WNS +0.112 ns (func, slow, sign-off's parasitics) | met |
| hold at slow and fast, 50 ps uncertainty | +0.121 ns slow, +0.064 ns fast | met |
| readout clock 100 MHz, asynchronous to core | no path joins the two clocks (constraint check); readout paths met | met |
| scan shift 50 MHz | setup and hold met in `shift` at every corner | met |
| port budgets (links 3.3 ns in, track finder 4.2 ns out, readout 5.5 in, 5.0 out) | worst port slacks in the table below | met |
| throughput one crossing per three cycles | 3 cycles per crossing (workload run) | met |
| latency at most 10 cycles from the first buffer read | 7 cycles | met |
| size about 32,000 placed cells (`WINNERS` 2 to 6) | 37,155 placed cells at `WINNERS` = 2 | estimate, nearest in range |
| outline 1.25:1 at 46% starting utilization, fixed at RTL freeze | die 2,109.12 x 1,693.44 um; 46.61% in that outline after the RTL change | met |
| edges: links and scan west, output east, readout north and south | held by the floorplan check | met |
| layers Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2 | met |
| static IR drop 3% per rail | 0.083% VDD, 0.106% VSS, feed at the chip's TopMetal2 crossings | met |
| no pin-access failures on SRAM or port pins | 0 router violations, routing check clean | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |
| clock slew at clock pins, 150 ps at typical | 89.9 ps at worst, none of 3,120 pins over | met |
| slew, capacitance and fanout limits | met at every corner and mode | met |
| SRAM clock lead 0.5 to 0.7 ns at slow (plan) | 0.545 ns (own clock report) | met |
| power (typical, workload run) | 78.8 mW | reported |
| hand-off views equal to the signed-off layout | `rebuilt` passed; boundary timing within 20 ps at every port, corner and mode (worst 11.9 ps); abstract matches GDS, die and pin order | met |

Worst port-path slack of each interface in ns, from sign-off's timing report
of run f07 (setup at slow, hold the worst of slow, typical and fast):

| Interface | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| links in | 2.647 | 0.095 | 14.330 | 0.095 |
| track finder out | 2.582 | 0.104 | 14.265 | 0.104 |
| readout in | 2.466 | 0.285 | 12.466 | 0.285 |
| readout out | 2.465 | 0.174 | 12.465 | 0.174 |
| scan in | 1.306 | 0.154 | 12.990 | 0.154 |
| scan out | 1.364 | 0.284 | 13.048 | 0.284 |

Clock insertion at the register clock pins (own clock report, run f07, mean
with earliest and latest, ns, from the clock source ahead of the pin's
driving cell). The clock budget that the chip must meet, from an ideal edge
at the pin, is in the integration notes.

| Corner | core_clk registers | ro_clk registers | SRAM clock pins | SRAM lead |
|---|---|---|---|---|
| slow | 2.279 (2.063 to 2.619) | 1.299 (1.134 to 1.364) | 1.733 | 0.545 |
| typical | 1.451 (1.306 to 1.657) | 0.830 (0.720 to 0.879) | 1.060 | 0.391 |
| fast | 0.993 (0.896 to 1.129) | 0.570 (0.492 to 0.610) | 0.683 | 0.310 |

The eco revision is built by `flow/eco.tcl` on the routed base database of
the same run, and sign-off proves it equal to the patched RTL:

| Target (specification) | Eco revision, measured | Status |
|---|---|---|
| equivalent to the patched RTL, frozen macros, pins, clock tree and untouched cells | equiv, rtl and frozen passed | met |
| at most 200 cells added | 192 as sign-off counts them: 191 of the change and one buffer on a base net that the eco's routing pushed past its capacitance limit | met |
| at most 300 cells moved | 0 (none resized or removed) | met |
| new flop on an existing clock leaf and scan chain | `late_enable` on the control word's clock leaf, scan chain 5 | met |
| setup at slow | WNS +0.119 ns | met |
| hold at slow and fast | +0.123 ns slow, +0.063 ns fast | met |
| slew, capacitance, fanout | met at every corner and mode | met |
| clock slew 150 ps at typical | 90.1 ps at worst | met |
| bench of the revision, coverage, mutants | 11 runs pass; 310 of 310 lines, 114 of 114 branches; mutants 30 of 30 and 19 of 20 | met |
| own checks (scan shift, four-state, clock report, cell count, boundary timing, abstract) | passed: 3,121 flops in nine chains, SRAM lead 0.545 ns, 37,347 placed cells, views within 11.8 ps | met |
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

Not checked, or weak, as known at release 1.1:

* the hand-off views were not used in a chip-level timing, DRC or LVS run;
* the timing views carry the `func` mode only: a reset's assertion, the
  reset pins in `shift` mode and `scan_en` and `scan_mode` have no arcs (see
  the integration notes, Timing views);
* each clock pin drives a long wire before its tree (`core_clk` 0.109 pF,
  the farthest load 787 um from the pin; `ro_clk` 0.098 pF, 478 um at slow),
  which a chip's timer sees only as a lumped load; a buffer at each clock pin
  would remove it, in a layout release;
* the detailed placer's mirroring pass gave a different result from the same
  database in runs f06 and f07, so a rebuild does not reproduce a release's
  layout exactly: run f07's setup slack came out 0.165 ns below run f06's,
  and its eco stage needed the buffer round that f06's did not;
* the design has 37,155 placed cells against the estimate of about 32,000 at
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
| `make ci` | the test command: `signoff run signoff/tsm.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement with the constraint, floorplan and early sign-off checks |
| `make report` | synthesis through detailed placement, reports and layout picture |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsm.toml` and the own checks, then the same for the eco revision (`make eco-signoff`) |
| `make eco-signoff` | the eco stage on the routed base, its views, the cell count, `signoff run signoff/tsm.toml -D variant=eco` and the own checks on it |
| `make own-checks` | scan shift simulation, four-state simulation, clock report, cell count, boundary timing of the committed views, abstract against the GDS |
| `make record` | `make signoff` with `--record`: both revisions' figures go to `runs/signoff.csv` |
| `make release` | once that record is committed: the views of both revisions, then `signoff run --release` on both |
| `make handoff`, `make handoff-eco` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin order of each revision, in its build folder |
| `make views` | copies the small views of both revisions to `handoff/base` and `handoff/eco`, to be committed |

Builds go to `build/tsm` (set `BUILD=` for another folder). A stage is
rebuilt when the content of its inputs changes.
