#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CheckFailure, cell_models, parse_netlist, require_tool, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CONTROL_PATTERN = re.compile(r"[xXzZ]")


def sources(args, build):
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    kit = [ROOT / "scripts/sg13g2_slgcp_1.v", sram_dir / f"{SRAM}.v",
           sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    if args.netlist is not None:
        if not args.netlist.is_file():
            raise CheckFailure(f"netlist {args.netlist} not found")
        instances, _ = parse_netlist(args.netlist)
        design = [args.netlist, cell_models(instances, build)]
    else:
        design_file = args.design if args.design is not None else args.root / "design.json"
        if not design_file.is_file():
            raise CheckFailure(f"{design_file} not found")
        design = [args.root / name for name in json.loads(design_file.read_text())["files"]]
    found = []
    for source in [ROOT / "scripts/four_state_tb.sv"] + design + kit:
        if not Path(source).is_file():
            raise CheckFailure(f"source {source} not found")
        found.append(str(source))
    return found


def main():
    parser = argparse.ArgumentParser(description="four-state simulation from reset with idle links")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder of design.json and the RTL it names")
    parser.add_argument("--design", type=Path,
                        help="design.json of a revision, its files named from --root (default: the one in --root)")
    parser.add_argument("--netlist", type=Path, help="gate netlist to simulate in place of the RTL")
    parser.add_argument("--out", type=Path, required=True, help="build folder of this check")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--sync-cycle", type=int, default=12, help="core cycle of the one link_sync, -1 for none")
    args = parser.parse_args()

    start = time.time()
    failures = []
    args.out.mkdir(parents=True, exist_ok=True)
    unknown_data = {"trk_data": 0, "ro_out_data": 0}
    samples = {"core": 0, "ro": 0}
    try:
        require_tool("iverilog")
        require_tool("vvp")
        image = args.out / "four_state.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image)] + sources(args, args.out),
            args.out / "iverilog.log", 300)
        log = args.out / "simulation.log"
        run(["vvp", "-n", str(image), f"+cycles={args.cycles}", f"+sync_cycle={args.sync_cycle}"], log, 300)

        done = False
        releases = {}
        for line in log.read_text().splitlines():
            core = re.fullmatch(r"core (\d+) (\d+) trk_valid (\S{8}) trk_sector (\S{8}) scan_out (\S{8}) "
                                r"trk_data_unknown (\d+)", line)
            readout = re.fullmatch(r"ro (\d+) ro_out_valid (\S) scan_out (\S) ro_out_data_unknown (\d+)", line)
            release = re.fullmatch(r"(core|ro)_release (\d+)", line)
            if core:
                cycle, at, valid, sector, scan, data = core.groups()
                samples["core"] += 1
                for name, value in (("trk_valid", valid), ("trk_sector", sector), ("scan_out[7:0]", scan)):
                    if CONTROL_PATTERN.search(value):
                        failures.append(f"{name} = {value} in core cycle {cycle} ({int(at) / 1000:.1f} ns)")
                unknown_data["trk_data"] += int(data) > 0
            elif readout:
                at, valid, scan, data = readout.groups()
                samples["ro"] += 1
                for name, value in (("ro_out_valid", valid), ("scan_out[8]", scan)):
                    if CONTROL_PATTERN.search(value):
                        failures.append(f"{name} = {value} at {int(at) / 1000:.1f} ns")
                unknown_data["ro_out_data"] += int(data) > 0
            elif release:
                releases[release.group(1)] = int(release.group(2)) / 1000
            elif line == "done":
                done = True
            elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+ps\)", line):
                raise CheckFailure(f"unparsed line in {log}: {line}")
        if not done or set(releases) != {"core", "ro"}:
            raise CheckFailure(f"simulation did not finish, log in {log}")
        print(f"resets released at {releases['core']:.1f} ns (core) and {releases['ro']:.1f} ns (readout), "
              f"{samples['core']} core and {samples['ro']} readout cycles checked from the first falling edge "
              f"after both resets asserted at 1 ns")
        print(f"cycles with an unknown data bit (not judged): trk_data {unknown_data['trk_data']}, "
              f"ro_out_data {unknown_data['ro_out_data']}")
    except CheckFailure as error:
        failures.append(str(error))

    elapsed = time.time() - start
    for failure in failures[:20]:
        print(f"error: {failure}")
    design = f"netlist {args.netlist}" if args.netlist is not None else f"RTL of {args.design or args.root / 'design.json'}"
    if failures:
        print(f"FAIL four-state: {len(failures)} unknown control outputs or problems, {design} ({elapsed:.0f} s)")
        return 1
    print(f"PASS four-state: no X or Z on trk_valid, trk_sector, ro_out_valid or scan_out after reset, {design} "
          f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
