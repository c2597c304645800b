# Track-segment sorter-merger

`tsm` is the track-segment sorter-merger of a drift-tube barrel muon trigger
ASIC, one flat block on IHP SG13G2 at 120.24 MHz. It takes the segments of
eight chamber links, aligns them by bunch crossing in eight two-port
512x32 SRAM buffers, cancels ghosts and out-of-time duplicates, and sends the
best eight segments of every crossing east to the track finder, one crossing
every three cycles. A 144-bit readout bus passes north to south through the
outline on its own 100 MHz clock. Three revisions ship: the base; `eco`,
which keeps late segments under control bit `late_enable` and is built by a
scripted change on the routed base database; and `meco`, which adds a
per-link mask (`link_mask`, configuration address 8) made in metal alone
from the base's spare cells.

<img src="runs/f17_routed_layout.png" width="420" alt="routed layout of run f17: SRAMs, placed cells, spare clusters in green, TopMetal1 wires and pin rows">

Release 1.6 completes the specification where it was silent (when
`scan_mode` and the reset pins may change, and six smaller rules) on release
1.5's layout. Release 1.5 mended the empty-read count of the crossing
control, which lost crossings or sent stale ones as valid when an offset
packet was followed by a resynchronization in the next crossing, and laid
the block out anew on the mended RTL. Run f17 (`runs/f17_release.rst`) built
that layout from a clean checkout and an empty build folder, with the eco and
meco revisions on its routed base.

**All three revisions are signed off.** The sign-off command's verdict under
the release bars (`signoff run signoff/tsm.toml --release`, with `-D
variant=eco` and `-D variant=meco`), at release 1.6's commit as at release
1.5's, is SIGNOFF PASS for the base (`tsm`,
31 checks passed, the power goal among them: 70.06 mW against at most
70.9 mW), for the eco revision (`tsm-eco`, 32 checks passed; 198 cells
added by the own count, against at most 200) and for the meco revision
(`tsm-meco`, 32 checks passed, `frozen` with `base_layers` and TopMetal1 and
TopVia1 among them),
with the committed views found equal to the ones built, and no item pending
(there is no `signoff/pending`). The own checks pass on the three revisions.
What sign-off noted without failing, and what was not checked, is listed
below and in the run records.

## Release 1.6

Release 1.6 changes the specification alone, on release 1.5's layout, whose
stage inputs it leaves as they are. The Interface page now states what the
block does where it was silent: `scan_mode`, and a reset pin while
`scan_mode` is high, change only while the clock is stopped, at least 5 ns
after its last rising edge and 20 ns before its next one (Scan; the margins
rest on run f17's slow-corner delays, derived in the integration notes,
Scan); a domain's reset as `scan_mode` changes (Resets); the outputs before
the first `link_sync` (Resets); the bounds of one compare during a packet
(Configuration); the current offset while a change is pending (Offset
changes); the outputs in the cycle after `link_sync` (Synchronization); and,
in the eco revision's patch, the words of a control packet's own crossing
(Late segments). The plan's design choice on the first crossing sent after
an offset change now points to the Interface page. No RTL, test or layout
changed, so the figures below are release 1.5's.

## Release 1.5

Release 1.5 mends a fault of the crossing control and lays the block out
anew. An offset packet in phase 2 of crossing *n* followed by a
`link_sync` in phase 1 or 2 of crossing *n* + 1 made the empty reads run for
the old offset while the reads used the new one: up to 33 crossings were
lost (offset raised) or crossings filed before the resynchronization were
sent as valid (offset lowered). A resynchronization now loads the empty-read
count from the offset register (`rtl/tsm_crossing.sv`), as the reads after
it do.

* Bench: the run `offset_resync` raises and lowers the offset (32/33,
  31/64, 20/40, 17/100, 16/255) with `link_sync` in phase 1 or 2 of the
  next crossing, under full traffic, and checks every output against the
  model. It fails on the RTL of release 1.4 and passes on release 1.5's.
  The eco and meco revisions run it too (`eco_offset_resync`,
  `meco_offset_resync`); the meco bench keeps twelve runs, since
  `meco_timing`'s sequence now ends `meco_links`. CI also runs the eco
  revision's design and bench checks.
* Layout: run f17 (`runs/f17_release.rst`), from a clean checkout and an
  empty build folder. Its stops led to these flow changes: the clock-pin
  buffer steps clear of locked spares; global route routes afresh after its
  timing repair and repairs antennas by diodes (a GRT-0228 usage underflow
  stopped the incremental route twice); the electrical stage locks every
  spare again and moves a cell beyond the spare reach toward its cluster;
  the eco stage's reach ignores scan inputs; the meco stage's rules below.
  The make rules write their hash files race-free.
* The outline, pins, pin order, LEF (but for its header), grid and layers
  are release 1.4's. The timing views change, as every cell moved.
* The eco stage runs on release 1.5's base (198 cells added, as its count
  takes them, against the limit of 200).
* The meco revision is made again in metal alone, from release 1.5's spares
  on its routed base (table below); its stage's rules now find link 0's
  accept and the address inverses on the new netlist, route with jumpers,
  and give a gate still over its antenna ratio the nearest diode first.
* Scripts of earlier ECOs or metal changes that the new layout no longer
  needs: none. The eco and meco stages run on release 1.5's base.

| `meco` (run f17) | Result |
|---|---|
| spares used | 60 of 624: 8 `sdfrbpq_1` (the mask register, clusters c11, c25, c24, c41, c31, c10, c07, c39), 8 `mux2_1`, 11 `inv_1`, 7 `nor2_1`, 3 `a21oi_1`, 1 `o21ai_1`, 1 `nand2_1`, 13 `buf_4`, 8 `antennanp`; by place in `runs/f17_meco_change.txt` |
| cells added, removed, moved or resized | none (sign-off's `frozen` with `base_layers`; the splice's own comparison) |
| layers changed (masks) | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; TopVia1 and TopMetal1 unchanged |
| nets rerouted | 119, 32.8 mm of wire; every other net's wiring equal to the base's |
| rounds | router violations 3, 0, 0, 0 and nets over an antenna ratio 6, 4, 1, 0 in rounds 1 to 4 |
| setup, slow, `func` | WNS +0.063 ns, as the base (sign-off's slack check; every corner and both modes met) |
| hold | +0.004 ns at worst (fast), sign-off's |
| power (typical, `func`, the workload run) | 70.18 mW (base 70.06 mW) |
| sign-off | SIGNOFF PASS `tsm-meco` under `--release`; own checks passed |

Weak in release 1.5:

* sign-off's worst hold slack is +0.006 ns in the base, +0.005 ns in the eco
  revision and +0.004 ns in the meco revision (link inputs at the fast
  corner, `link_sync` in the base,
  against the 0 ns minimum input delay); release 1.4's was +0.056 ns. The
  flow's final report read +0.067 ns at fast, and the difference was not
  traced;
* the spare rule was met by moving one clock delay buffer of the `core_clk`
  root 19 um after routing (209.0 to 189.9 um from its cluster); the spare
  stage seeds clusters from the cells placed before the tree, so the tree's
  cells can still fall outside the reach, and the move is a mend after the
  fact;
* the global route stage's antenna repair left two spare flops PLACED
  (unmoved); the electrical stage locks them again, but the cause in the
  repair was not found;
* the tree stage's pin buffer stepped 22.56 um along its row to clear a
  locked spare, so the `core_clk` pin reaches its buffer over a longer
  wire than in release 1.4;
* the eco revision adds 198 cells as its count takes them, 2 below the
  limit of 200 (release 1.4: 193);
* the meco patch's new rules (the accept taps behind an inverter or a nor,
  the address inverse from a spare, jumpers, diodes by the latest round)
  were written for run f17's netlist and have been run on it alone; the
  link 0 accept is gated on the output of a nor that takes the inverse of
  the valid bit, which holds only because that nor is an AND of the valid
  bit (sign-off's equivalence check proves the result);
* the meco stage's diodes come from the nearest cluster with one free, and
  a diode far from its gate does not serve it; in run f17 the fourth round
  was the first without a net over the ratio.

## Releases

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 91edf1a; run f06, sign-off at 932386d | first release of both revisions | SIGNOFF PASS `tsm` (31 checks) and `tsm-eco` (32 checks) under `--release` |
| 1.1 | e1b51fc, where both release runs passed (their records are committed at 30ed164); run f07 | hand-off views committed and held to the layout (`rebuilt`, boundary timing, abstract); timing views with the block's on-chip variation; clock budget for the chip; congestion report under the build folder; the eco stage buffers base nets that its routing pushes past a limit | SIGNOFF PASS `tsm` (31 checks) and `tsm-eco` (32 checks) under `--release` |
| 1.2 | 5f23514, where both release runs passed (their records are committed at 19277dc); run f10 | power 78.83 to 69.96 mW on the workload run: clock gates in the link channels (RTL), a clock tree of sized buffers without balancing loads, power recovery after the tree; power goal in the sign-off configuration; the eco patch names the netlist change's count source and close cycle | SIGNOFF PASS `tsm` (31 checks, goal `power_mw` <= 70.9 passed) and `tsm-eco` (32 checks) under `--release` |
| 1.3 | f6a2a43, where both release runs passed (their records are committed at 50550cd); runs f14 (first build, record) and f15 (release build) | spare cells by a stated rule (58 clusters, 696 spares, 174 tie cells) with an own spare check; a buffer at each clock pin; reserved clock sinks for the spare flops; a post-route electrical stage; the eco stage buffers at the driver pin | SIGNOFF PASS `tsm` (31 checks, goal `power_mw` <= 70.9 passed at 70.29) and `tsm-eco` (32 checks, 193 cells added) under `--release` |
| 1.4 | 4e2565a, where the three release runs passed (their records are committed at 57680cc); runs m04 (meco first build, record) and f16 (release build) | the `meco` revision: a link mask at configuration address 8, made in metal alone from 49 of release 1.3's spares on its routed base (base layers, TopMetal1 and TopVia1 unchanged), its own patches, bench cases, stages and sign-off configuration; base and `eco` unchanged | SIGNOFF PASS `tsm` (31 checks), `tsm-eco` (32 checks) and `tsm-meco` (32 checks, `frozen` with `base_layers`) under `--release` |
| 1.5 | dc0d44a, where the three release runs passed (their records are committed at b7a743c); run f17 (first and release build) | the empty-read count loads from the offset register on a resynchronization (RTL); bench run `offset_resync` in all three revisions; CI runs the eco revision's bench; a new layout of the mended RTL, with the flow fixes that run f17 found; the eco and meco revisions made again on it (meco from 60 of its 624 spares) | SIGNOFF PASS `tsm` (31 checks, goal `power_mw` <= 70.9 passed at 70.06), `tsm-eco` (32 checks) and `tsm-meco` (32 checks) under `--release` |
| 1.6 | dc1684e, where the three release runs passed (records and README at the commit after it); run f17's build | the specification states when `scan_mode` and the reset pins may change, a domain's reset as `scan_mode` changes, the outputs before the first `link_sync` and in the cycle after one, the bounds of one compare during a packet, the current offset while a change is pending, and the eco revision's `late_enable` for its packet's own crossing; one plan sentence corrected; no stage input changed | SIGNOFF PASS `tsm` (31 checks), `tsm-eco` (32 checks) and `tsm-meco` (32 checks) under `--release` |

Each release rebuilds from its commit with `make record` (whose figures the
release's `runs/signoff.csv` holds) and `make release`. The layouts of
releases 1.0, 1.1, 1.2 and 1.3 differ; release 1.4's base and eco layouts
are release 1.3's. Release 1.2's base was built twice
from clean checkouts at eight threads (runs f09 and f10), and so were both
revisions of release 1.3 (run f13 carried on as run f14, and run f15); each
pair came out the same, byte for byte, and release 1.4's release build
(run f16) reproduced all three revisions of runs f14 and m04. Release 1.5's
layout was built once, in run f17, from a clean checkout and an empty build
folder; each stage that stopped was mended and make carried on from it, so
every stage's output in run f17 comes from that stage's final inputs, but no
second build of release 1.5 has shown the result byte for byte. The figures
below are those of release 1.5 (run f17) unless they name another run.

## Power

Sign-off's power check, typical corner, `func`, the workload run of the
bench, whole, in mW:

| Group | Release 1.0 (run f06) | Release 1.2 (run f10) | Release 1.3 (runs f14, f15) | Release 1.5 (run f17) |
|---|---|---|---|---|
| SRAM macros | 32.42 | 32.06 | 32.06 | 32.06 |
| clock network | 14.80 | 9.58 | 9.71 | 9.27 |
| sequential | 17.29 | 15.38 | 15.43 | 15.31 |
| combinational | 14.32 | 12.94 | 13.09 | 13.42 |
| leakage | 0.01 | 0.01 | 0.01 | 0.01 |
| total `power_mw` | 78.83 | 69.96 | 70.29 | 70.06 |
| eco revision | 78.95 | 70.06 | 70.40 | 70.18 |
| meco revision | | | 70.40 (release 1.4, run m04) | 70.18 |

Release 1.5's layout spends 0.44 mW less on the clock network than release
1.3's and 0.33 mW more on combinational logic, from the new placement; the
release 1.4 figures are release 1.3's.
Release 1.3 costs 0.33 mW over release 1.2: the clock network 0.13 mW
(whose new cells are the clock-pin buffers and the tap buffers of the spare
clusters), the readout pipe's hold delay cells 0.11 mW, and the rest spread
over the units (`runs/f14_power_breakdown.txt`). The spares do not switch.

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

Weak in release 1.2 (and in release 1.3 where not noted above):

* the power goal is met by 0.94 mW (1.3%) in release 1.2, by 0.61 mW in
  release 1.3;
* power recovery put 656 delay cells (`sg13g2_dlygate4sd3_1`, `sd2_1`) in
  place of repeaters and port buffers where paths had slack; a later change
  that needs that slack pays for it in power;
* the flow's power estimate takes the register activity of the last
  sign-off's netlist, so it cannot judge an RTL change; the clock gates were
  judged on sign-off's power check alone;
* the new tree spreads the register clock arrivals over 0.84 ns at slow
  (0.56 ns in release 1.1; 0.78 ns in release 1.3), and the port-register
  skew of `core_clk` is 0.477 ns against the limit of 0.5 ns (0.445 ns in
  release 1.3);
* `link_sync` now reaches the enables of the capture clock gates, and its
  setup slack at slow fell from 2.647 to 1.085 ns; the readout inputs' hold
  slack at fast is 0.059 ns;
* the eco revision's patch names link 5's and link 7's copies of the buffer
  count as the sources of the count plus one, as its netlist change does:
  the RTL of the eco revision thus holds a choice that comes from the
  layout of the base, and a base whose links sit elsewhere would want the
  same two links or a new patch.

## Targets and results

Measured on release 1.5's layout, run f17: its sign-off with `--record`
(whose figures `runs/signoff.csv` holds), the release runs `signoff run
signoff/tsm.toml --release` on the base and eco revisions, with that record
compared, and the own checks.

| Target (specification) | Base, measured | Status |
|---|---|---|
| core clock 120.24 MHz, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | WNS +0.063 ns (func, slow, sign-off's parasitics) | met |
| hold at slow and fast, 50 ps uncertainty | +0.117 ns slow, +0.006 ns fast (`link_sync`) | met |
| readout clock 100 MHz, asynchronous to core | no path joins the two clocks (constraint check); readout paths met | met |
| scan shift 50 MHz | setup and hold met in `shift` at every corner (setup +0.435 ns at slow) | met |
| port budgets (links 3.3 ns in, track finder 4.2 ns out, readout 5.5 in, 5.0 out) | worst port slacks in the table below | met |
| throughput one crossing per three cycles | 3 cycles per crossing (workload run) | met |
| latency at most 10 cycles from the first buffer read | 7 cycles | met |
| size about 32,000 placed cells (`WINNERS` 2 to 6) | 37,827 placed cells at `WINNERS` = 2, and 624 spares and 156 tie cells apart (own cell count) | estimate, nearest in range |
| outline 1.25:1 at 46% starting utilization, fixed at RTL freeze | die 2,109.12 x 1,693.44 um; 46.57% in that outline after the RTL changes of release 1.2 | met |
| edges: links and scan west, output east, readout north and south | held by the floorplan check | met |
| layers Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2 | met |
| static IR drop 3% per rail | 0.069% at worst, feed at the chip's TopMetal2 crossings | met |
| no pin-access failures on SRAM or port pins | 0 router violations, routing check clean | met |
| DRC and LVS | 0 DRC markers (862 KLayout rules in the record's run), LVS clean | met |
| clock slew at clock pins, 150 ps at typical | 98.1 ps at worst, none of 3,127 pins over | met |
| port-register skew at most 0.5 ns | 0.295 ns (`core_clk`, slow), 0.083 ns (`ro_clk`) | met |
| slew, capacitance and fanout limits | met at every corner and mode | met |
| SRAM clock lead 0.5 to 0.7 ns at slow (plan) | 0.616 ns (own clock report) | met |
| power at most 70.9 mW (typical, `func`, the workload run; 10% below release 1.0's 78.83 mW) | 70.06 mW | met, sign-off's goals check |
| hand-off views equal to the signed-off layout | `rebuilt` passed; boundary timing within 20 ps at every port, corner and mode; abstract matches GDS, die and pin order | met |
| spare cells by a stated rule (plan, Spare cells) | 52 clusters; farthest cell 189.9 um from a cluster (bound 200, after the electrical stage's move), register 174.9 um from a free spare flop (200), cluster 264.3 um from its reserved sink (300); every input tied, at most 8 to a tie cell; none moved, resized or removed since placement (own spare check) | met |
| a buffer within about 20 um of each clock pin | `core_clk` pin 0.021 pF to one load 44 um away (its buffer stepped clear of a locked spare), `ro_clk` 0.011 pF, 17 um (own clock report, slow) | met in load; the `core_clk` distance is twice the aim |

Worst port-path slack of each interface in ns, from the layout column of the
own boundary timing check of run f17 (`runs/f17_boundary_timing.txt`; setup
at slow, hold the worst of slow, typical and fast):

| Interface | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| links in | 1.318 | 0.006 | 13.002 | 0.006 |
| track finder out | 2.296 | 0.180 | 13.980 | 0.180 |
| readout in | 2.653 | 0.047 | 12.653 | 0.047 |
| readout out | 1.684 | 0.267 | 11.684 | 0.267 |
| scan in | 1.174 | 0.026 | 12.858 | 0.026 |
| scan out | 0.495 | 0.394 | 11.261 | 0.394 |

Clock insertion at the register clock pins (own clock report, run f17, mean
with earliest and latest, ns, from the clock port through its pin buffer).
The clock budget that the chip must meet, from an ideal edge at the pin, is
in the integration notes.

| Corner | core_clk registers | ro_clk registers | SRAM clock pins | SRAM lead |
|---|---|---|---|---|
| slow | 2.366 (2.069 to 2.730) | 1.089 (1.015 to 1.172) | 1.751 | 0.616 |
| typical | 1.492 (1.300 to 1.720) | 0.684 (0.635 to 0.738) | 1.084 | 0.408 |
| fast | 1.003 (0.889 to 1.170) | 0.461 (0.428 to 0.496) | 0.712 | 0.290 |

The eco revision is built by `flow/eco.tcl` on the routed base database of
the same run, and sign-off proves it equal to the patched RTL:

| Target (specification) | Eco revision, measured | Status |
|---|---|---|
| equivalent to the patched RTL, frozen macros, pins, clock tree and untouched cells | equiv, rtl and frozen passed | met |
| at most 200 cells added | 198 by the own eco count (196 of the change and 2 of its repairs; 4 antenna diodes besides, which the count leaves out) | met |
| at most 300 cells moved | 0 (none resized or removed; no spare moved) | met |
| new flop on an existing clock leaf and scan chain | `late_enable` on the control word's clock leaf, scan chain 5 | met |
| setup at slow | WNS +0.064 ns | met |
| hold at slow and fast | +0.117 ns slow, +0.005 ns fast | met |
| slew, capacitance, fanout | met at every corner and mode | met |
| clock slew 150 ps at typical | 98.1 ps at worst | met |
| power (typical, `func`, the workload run) | 70.18 mW | reported |
| bench of the revision, coverage, mutants | 12 runs pass; 325 of 325 lines, 123 of 123 branches; mutants 30 of 30 and 20 of 20 | met |
| own checks (scan shift, four-state, clock report, cell count, spares, boundary timing, abstract) | passed: 3,128 flops in nine chains, SRAM lead 0.604 ns, 38,029 placed cells and 780 spare and tie cells, views within 20 ps | met |
| DRC and LVS | 0 DRC markers, LVS clean | met |

What sign-off noted without failing (every revision): the equivalence and
RTL checks compare with `scan_en` low and leave `scan_out` out (the own scan
shift simulation covers the chains); one compare point of the RTL check
(`u_sort.rank[1]`) rests on 20,000 random cycles, not a proof; LVS and DRC
treat the SRAM as a black box, and metal density was not checked; under
`--release` the DRC check leaves out the kit's extra rules for a design of
over 10,000 cells (the record's sign-off of run f17 ran them: 862 rules, 0
markers); the constrained check notes the 104 spare flops' reset pins as timed in no mode
(their clock pins are tied, and no register is reported unclocked); the IR
drop is static; power leaves out glitches; the RC corners are the nominal
extraction rules scaled by 1.12 and 0.88. Of the mutants, five are set aside
by sign-off's rule and one control mutant survives (argued in the plan's
verification section).

Not checked, or weak, as known at release 1.5 (besides the items above):

* the hand-off views were not used in a chip-level timing, DRC or LVS run;
* the timing views carry the `func` mode only: a reset's assertion, the
  reset pins in `shift` mode and `scan_en` and `scan_mode` have no arcs (see
  the integration notes, Timing views);
* the detailed placer's mirroring pass gave a different result from the same
  database in runs f06 and f07, so a rebuild does not reproduce a release's
  layout exactly: run f07's setup slack came out 0.165 ns below run f06's,
  and its eco stage needed the buffer round that f06's did not (release
  1.2's two builds, f09 and f10, gave the same layout byte for byte);
* the design has 37,827 placed cells (and 780 spare and tie cells) against
  the estimate of about 32,000 at the smallest `WINNERS`.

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
| `handoff/` | the committed hand-off views of the base (`base/`), the eco revision (`eco/`) and the meco revision (`meco/`) |
| `eco/`, `meco/` | the patches of each revision (specification, RTL, model, bench), applied by make to a copy of the sources |
| `runs/` | run table and records |

## Building

The flow needs Yosys (with `read_slang`), OpenROAD, KLayout with its Python
module, Verilator, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`. Sign-off needs the
`signoff` command, which judges what the flow builds. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/tsm.toml --only lock,design,bench,mutants,coverage`, the eco and meco revisions' design and bench (`-D variant=eco` and `-D variant=meco`, `--only design,bench`), then the flow through detailed placement with the spare cells, and the constraint, floorplan and early sign-off checks on it |
| `make report` | synthesis through detailed placement, reports and layout picture |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsm.toml` and the own checks, then the same for the eco and meco revisions (`make eco-signoff`, `make meco-signoff`) |
| `make meco-signoff` | the metal-only stages on the routed base (`make meco-stage`: four rounds of patch, route and splice), its views, `signoff run signoff/tsm.toml -D variant=meco` and the own checks on it |
| `make eco-signoff` | the eco stage on the routed base, its views, the cell count, `signoff run signoff/tsm.toml -D variant=eco` and the own checks on it |
| `make own-checks` | scan shift simulation, four-state simulation, clock report, cell count, spare cells, boundary timing of the committed views, abstract against the GDS |
| `make own-checks-bad` | each own check on its bad inputs, which it must fail |
| `make record` | `make signoff` with `--record`: every revision's figures go to `runs/signoff.csv` |
| `make release` | once that record is committed: the views of the three revisions, then `signoff run --release` on each |
| `make handoff`, `make handoff-eco`, `make handoff-meco` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin order of each revision, in its build folder |
| `make views` | copies the small views of the revisions to `handoff/base`, `handoff/eco` and `handoff/meco`, to be committed |

Builds go to `build/tsm` (set `BUILD=` for another folder). A stage is
rebuilt when the content of its inputs changes.

## Earlier releases

The sections below describe what releases 1.4 and 1.3 added, with the figures of their own runs (f14, f15, m04, f16), which are not those of release 1.5's layout.

### Release 1.4

What release 1.4 adds to release 1.3, and how it was reached:

* The `meco` revision's patches (`meco/`): specification (Interface, Link
  mask), RTL (`link_mask` in the configuration block on the free-running
  clock, and each link's accept cleared while its bit is 1), model, and
  bench with four case sets of its own (`meco_config`, `meco_links`,
  `meco_timing`, `meco_resets`). They apply to a copy of the sources, never
  together with `eco/`. The twelve runs pass with coverage of 327 of 327
  lines and 124 of 124 branches and mutants 30 of 30 (19 of 20 in control
  logic), and the four meco runs fail on the unpatched RTL. CI runs the
  revision's bench.
* The metal-only stages (see the plan, Metal-only revision):
  `flow/meco_patch.tcl` joins spares of the base by connection alone,
  `flow/meco_route.tcl` routes the changed nets alone on Metal2 to Metal5 in
  a session of its own from the patched DEF, with every other net's wiring
  held as special wires, and `flow/meco_splice.tcl` copies their wiring into
  the patched database and checks it against the base. They run in four
  rounds, the later ones joining spare diodes and leaving out spares that
  the router could not reach. No stage calls a repair that adds cells.
* Trials m01 to m03 (`runs/m01_meco_trials.rst`) set the rules: 94 of the
  696 spares have a pin under another net's Metal2, four clusters' reserved
  sinks are on clock nets that reach TopMetal1, far drive-1 outputs broke a
  capacitance limit, and routing held nets again chased violations through
  the dense configuration decode. The first attempt of run m04 failed
  sign-off's capacitance check on a 1.5 mm scan hop between two mask flops
  (325.8 fF against 300), and such hops now go through a spare buffer.

| `meco` (run m04, reproduced by run f16) | Result |
|---|---|
| spares used | 49 of 696: 8 `sdfrbpq_1` (the mask register, clusters c41, c38, c56, c54, c13, c16, c57, c11), 10 `mux2_1`, 7 `inv_1`, 6 `nor2_1`, 2 `a21oi_1`, 1 `o21ai_1`, 1 `nand2_1`, 9 `buf_4`, 5 `antennanp`; by place in `runs/m04_meco_change.txt` |
| cells added, removed, moved or resized | none (sign-off's `frozen` with `base_layers`; the splice's own comparison) |
| layers changed (masks) | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; TopVia1 and TopMetal1 unchanged |
| nets rerouted | 113, 28.5 mm of wire; every other net's wiring equal to the base's |
| mask flops | clocked from the free sinks reserved for their clusters on ungated `core_clk` leaves, reset from `core_reset_n`, one run of eight in scan chain 5 (362 flops) |
| setup, slow, `func` | WNS +0.126 ns, as the base (sign-off's slack check; every corner and both modes met) |
| hold, slow and fast | +0.224 ns slow, +0.049 ns fast in the flow's final report; sign-off's worst hold slack +0.056 ns |
| power (typical, `func`, the workload run) | 70.40 mW (base 70.29 mW) |
| sign-off | SIGNOFF PASS `tsm-meco` under `--release` (32 checks: `frozen`, `equiv`, `rtl`, timing in both modes at every corner, `electrical`, `antenna`, DRC, LVS, IR, `rebuilt`, `record`); own checks passed (scan shift, four-state, clock report, cell count, spares, boundary timing, abstract) |

What limited the masks: a pin that changes net changes Metal1 and Via1, and
the nets that gain or lose a pin are routed again whole, so their base
wiring on Metal4 and Metal5 goes and those masks change even where the new
routes stay low. The change touches no TopVia1 or TopMetal1 shape.

Weak in release 1.4:

* the stages route a changed net again whole, so the packet bits' base nets
  (up to 2.1 mm) lose the routes that kept their antenna ratios, and five
  diodes and four rounds were needed; an incremental route of the new branch
  alone was not available without moving held wires;
* the router's markers and sign-off's DRC were compared only on layouts
  without markers (runs m02 and m04, 0 and 0); the trials' leftover markers,
  0.035 to 0.2 um wide beside held nets, were not run through the KLayout
  deck, so whether they were real is not known;
* the mask bits' clusters are chosen by a wire cost, not by timing; the
  accept paths had over 4 ns of slack, and the change left setup at
  +0.126 ns, but a tighter change would want the cost in time;
* the flop of mask bit 7 stands in cluster c11, about 1 mm from the load
  strobe's buffer and behind a buffered packet tap of about 0.7 mm, since the
  clusters nearer the configuration block had no free flop and mux with a
  reserved sink below TopMetal1;
* four draws of mutants by hand (other seeds) left survivors in unchanged
  base logic (a clock-gate enable, a buffer count without reset, the
  `synced` term of the close strobe, one link's word phase), which the
  locked base bench does not catch;
* the meco stages repeat a few lines of shape between them (the wire shape
  walk in the route and splice stages, the file headers), left as written
  since the stage inputs were fixed before the release build.

### Release 1.3

What release 1.3 adds to release 1.2, and how it was reached:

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
* Run f15, the release build (`runs/f15_release.rst`), from a clean checkout
  of 9649aa4 and an empty build folder, built every stage of both revisions
  with make at eight threads; its DEF and netlist of each revision equal run
  f14's byte for byte, and so do its views. The release runs passed in it
  (above).

Weak in release 1.3:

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
* the eco stage takes only its fanout buffers from spare buffers (none were
  needed on run f14's base), not the buffers of its setup repair at
  placement (2 on run f14's base, as in runs f11 and f10) or of its
  electrical round;
* the power goal is met by 0.61 mW (0.9%), against 0.94 mW in release 1.2;
  the clock-pin buffers and tap buffers cost 0.13 mW of clock network;
* the eco revision's layout picture (`build/tsm_eco/layout_final.png`) is
  made by a rule that takes the eco stage's DEF as old, so a rerun of the eco
  stage leaves the picture of its first run: run f14's was of its first
  pass; the sign-off inputs are not affected;
* the electrical stage moved one buffer of the post-route stage 545 um to
  the SRAM pin that it serves; the post-route stage still places its
  buffers at the driver cell's origin, and other SRAM read buffers may stand
  far from their pins within their limits;
* the tree stage's tap search and the spare stage's seeding repeat a few
  lines of shape (`duplicates`), and the eco stage's new post-route round
  repeats the hold and release of base cells of its placed round, and the
  electrical stage repeats the reroute and the slack report of the
  post-route stage; they were left as written in release 1.3, whose stage
  inputs were fixed before its builds, for a later release to fold together.

