# Track-segment sorter-merger

`tsm` is the track-segment sorter-merger of a drift-tube barrel muon trigger
ASIC, one flat block on IHP SG13G2 at 120.24 MHz. It takes the segments of
eight chamber links, aligns them by bunch crossing in eight two-port
512x32 SRAM buffers, cancels ghosts and out-of-time duplicates, and sends the
best eight segments of every crossing east to the track finder, one crossing
every three cycles. A 144-bit readout bus passes north to south through the
outline on its own 100 MHz clock.

<img src="runs/f01_routed_layout.png" width="420" alt="routed layout of run f01">

The RTL is frozen at commit 2bacd02, with the outline fixed (core
2,088.96 x 1,670.76 um). The design is **not signed off**. The sign-off command's verdict and every
open item are listed below and in `signoff/pending`.

## Targets and results

Measured in run f01 (`runs/f01_first_signoff.rst`, commit 129e13a) unless
another run is named. The sign-off verdict of that run is SIGNOFF FAIL: 27
checks passed, and slack, clocks, electrical and record failed.

| Target (specification) | Measured | Status |
|---|---|---|
| core clock 120.24 MHz, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | WNS -0.378 ns, 57 endpoints | open |
| hold at slow and fast, 50 ps uncertainty | -0.061 ns slow (SRAM `A_DIN`), +0.041 ns fast | open |
| readout clock 100 MHz, asynchronous | met in func and shift | met |
| scan shift 50 MHz | setup +1.04 ns, hold +0.051 ns worst | met |
| port budgets (links 3.3 ns in, track finder 4.2 ns out, readout 5.5 in, 5.0 out) | constraints accepted by the sdc check; timed within the slack above | met in the SDC |
| throughput one crossing per three cycles | 3 cycles per crossing (workload run) | met |
| latency at most 10 cycles from the first buffer read | 7 cycles | met |
| size about 32,000 placed cells (`WINNERS` 2 to 6) | 35,416 placed cells at `WINNERS` = 2 | estimate, nearest in range |
| outline 1.25:1 at 46% starting utilization | core 2,088.96 x 1,670.76 um, 46.01% after synthesis, 49.3% routed | met |
| edges: links and scan west, output east, readout north and south | held by the floorplan check | met |
| layers Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2 | met |
| static IR drop 3% per rail | 0.073% (0.88 mV), feed at the chip's TopMetal2 crossings | met |
| no pin-access failures on SRAM or port pins | 0 router violations, 0 opens | met |
| DRC and LVS | 0 DRC markers (main and extra rules), LVS clean | met |
| clock slew at register clock pins, 150 ps at typical | 283 ps at 61 pins | open |
| slew, capacitance and fanout limits | 8 slew and 26 capacitance misses at slow | open |
| SRAM clock lead 0.5 to 0.7 ns at slow (plan) | 0.318 ns | open |
| ECO beside the SRAMs, both revisions signed off | not built | open |

Open items are listed with their figures in `signoff/pending`.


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
| `make signoff` | every stage to GDS, then `signoff run signoff/tsm.toml` and the own checks |
| `make own-checks` | scan shift simulation, four-state simulation, clock report, cell count |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order |

Builds go to `build/tsm` (set `BUILD=` for another folder). A stage is
rebuilt when the content of its inputs changes.
