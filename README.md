# Track-segment sorter-merger

`tsm` is the track-segment sorter-merger of a drift-tube barrel muon trigger
ASIC, one flat block on IHP SG13G2 at 120.24 MHz. It takes the segments of
eight chamber links, aligns them by bunch crossing in eight two-port
512x32 SRAM buffers, cancels ghosts and out-of-time duplicates, and sends the
best eight segments of every crossing east to the track finder, one crossing
every three cycles. A 144-bit readout bus passes north to south through the
outline on its own 100 MHz clock.

<img src="runs/p02_place_layout.png" width="420" alt="placed layout">

## Targets and results

STATUS_TABLE

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tsm` |
| `tb/`, `tests/`, `model/` | testbench, generated test cases and their generator, reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.tcl` |
| `scripts/` | the project's own checks |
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
| `make ci` | the test command: bench, coverage and mutants by `signoff run signoff/tsm.toml --only lock,design,bench,mutants,coverage`, then the flow through global placement with the constraint, floorplan and early sign-off checks |
| `make report` | synthesis through detailed placement, reports and layout picture |
| `make signoff` | every stage to GDS, then `signoff run signoff/tsm.toml` and the own checks |
| `make own-checks` | scan shift simulation, four-state simulation, clock report, cell count |

Builds go to `build/tsm` (set `BUILD=` for another folder). A stage is
rebuilt when the content of its inputs changes.
