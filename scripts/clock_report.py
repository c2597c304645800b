#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")
GROUPS = ("core_clk", "ro_clk", "sram")
TOOL_LINES = re.compile(r"(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )")


# one openroad session per corner, so that no corner's views leak into the other's figures
def corner_figures(corner, args, failures):
    log = args.out / f"clock_{corner}.log"
    environment = dict(os.environ, DB=str(args.db.resolve()), CORNER=corner, SDC=str(args.sdc.resolve()),
                       SPEF=str(spef_path(args, corner).resolve()))
    command = ["openroad", "-exit", "-no_init", "-threads", "4", str(ROOT / "scripts/clock_report.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT, timeout=900)
    except subprocess.TimeoutExpired:
        failures.append(f"{corner}: openroad timed out")
        return {}
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        failures.append(f"{corner}: openroad exited with {result.returncode}, log in {log}")

    figures = {"warnings": 0}
    for line in result.stdout.splitlines():
        group = re.fullmatch(rf"figure {corner} (\w+) pins (\d+)(?: min (\S+) mean (\S+) max (\S+))?", line)
        strays = re.fullmatch(rf"figure {corner} strays (\d+) ?(.*)", line)
        spares = re.fullmatch(rf"figure {corner} spare_flops_tied (\d+)", line)
        offset = re.fullmatch(rf"figure {corner} sram_offset (\S+)", line)
        usage = re.fullmatch(rf"figure {corner} utilization cells (\S+) macros (\S+) core (\S+)", line)
        pin_net = re.fullmatch(rf"figure {corner} pin_net (\w+) total_pf (\S+) wire_pf (\S+) loads (\d+) "
                               rf"farthest_um (\S+)", line)
        parasitics = re.fullmatch(rf"parasitics {corner} drivers (\d+) of (\d+) listed unannotated ?(.*)", line)
        if group and group.group(1) in GROUPS:
            if group.group(2) == "0":
                failures.append(f"{corner}: no {group.group(1)} clock pin has a clock")
            else:
                figures[group.group(1)] = {"pins": int(group.group(2)), "min": float(group.group(3)),
                                           "mean": float(group.group(4)), "max": float(group.group(5))}
        elif strays:
            figures["strays"] = int(strays.group(1))
            if figures["strays"]:
                failures.append(f"{corner}: {strays.group(1)} register clock pins on no clock or on an unexpected "
                                f"one, such as {strays.group(2)}")
        elif spares:
            figures["spares"] = int(spares.group(1))
        elif offset:
            figures["offset"] = float(offset.group(1))
        elif pin_net:
            figures.setdefault("pin_nets", {})[pin_net.group(1)] = (float(pin_net.group(2)), float(pin_net.group(3)),
                                                                    int(pin_net.group(4)), float(pin_net.group(5)))
        elif usage:
            figures["utilization"] = tuple(float(value) for value in usage.groups())
        elif parasitics:
            figures["parasitics"] = int(parasitics.group(1))
            if figures["parasitics"]:
                failures.append(f"{corner}: {parasitics.group(1)} drivers with loads have no parasitics in "
                                f"{spef_path(args, corner)}, such as {parasitics.group(3)}")
        elif line == "clock report done":
            figures["done"] = True
        elif line.startswith("[WARNING"):
            figures["warnings"] += 1
        elif not TOOL_LINES.match(line):
            failures.append(f"{corner}: unparsed line in {log}: {line}")
    missing = [key for key in GROUPS + ("strays", "spares", "offset", "utilization", "parasitics", "pin_nets", "done")
               if key not in figures]
    if missing:
        failures.append(f"{corner}: missing from the report: {' '.join(missing)}, log in {log}")
    return figures


# the flow writes one SPEF per rc corner beside the database, named after it
def spef_path(args, corner):
    folder = args.spef_dir if args.spef_dir else args.db.parent
    return folder / f"{args.db.stem}_{corner}.spef"


def main():
    parser = argparse.ArgumentParser(description="clock insertion, skew, sram clock lead and utilization")
    parser.add_argument("--db", type=Path, required=True, help="database with a built clock tree")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/tsm_func.sdc")
    parser.add_argument("--spef-dir", type=Path, help="folder of the SPEF of each corner, by default the database's")
    parser.add_argument("--out", type=Path, required=True, help="build folder of this check")
    parser.add_argument("--offset-min", type=float, default=0.5, help="least sram lead at the slow corner, ns")
    parser.add_argument("--offset-max", type=float, default=0.7, help="largest sram lead at the slow corner, ns")
    args = parser.parse_args()

    failures = []
    results = {}
    inputs = [args.db, args.sdc, ROOT / "scripts/clock_report.tcl"] + [spef_path(args, corner) for corner in CORNERS]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        failures.append(f"not found: {' '.join(missing)}")
    elif shutil.which("openroad") is None:
        failures.append("tool openroad not found")
    else:
        args.out.mkdir(parents=True, exist_ok=True)
        for corner in CORNERS:
            results[corner] = corner_figures(corner, args, failures)

    print(f"{'corner':<6} {'clock pins':<10} {'count':>5} {'earliest':>8} {'mean':>8} {'latest':>8} {'skew':>8} "
          f"{'lead':>8}")
    for corner, figures in results.items():
        for group in GROUPS:
            if group not in figures:
                print(f"{corner:<6} {group:<10} {'none':>5}")
                continue
            row = figures[group]
            lead = f"{figures['offset']:>8.3f}" if group == "sram" and "offset" in figures else ""
            print(f"{corner:<6} {group:<10} {row['pins']:>5} {row['min']:>8.3f} {row['mean']:>8.3f} "
                  f"{row['max']:>8.3f} {row['max'] - row['min']:>8.3f} {lead}")
    for corner, figures in results.items():
        if "utilization" in figures:
            cells, macros, core = figures["utilization"]
            print(f"{corner}: parasitics from {spef_path(args, corner)}, utilization "
                  f"{100 * (cells + macros) / core:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                  f"core {core:.0f} um2), {figures['warnings']} tool warnings in {args.out / f'clock_{corner}.log'}")
    for corner, figures in results.items():
        if "spares" in figures:
            print(f"{corner}: {figures['spares']} spare flops with their clock pin tied low, on no clock")
        for clock, (total, wire, loads, farthest) in sorted(figures.get("pin_nets", {}).items()):
            print(f"{corner}: the {clock} pin drives {total:.4f} pF, {wire:.4f} pF of it wire, to {loads} loads, the "
                  f"farthest {farthest:.0f} um away")
    print("times in ns from the clock port; each arrival is midway between early and late, skew is the latest less "
          "the earliest, and lead is the core_clk register mean less the sram pins' mean")

    offset = results.get("slow", {}).get("offset")
    if offset is not None and not args.offset_min <= offset <= args.offset_max:
        failures.append(f"sram clock lead {offset:.3f} ns at the slow corner, outside {args.offset_min} to "
                        f"{args.offset_max} ns")

    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print(f"FAIL clock report: {len(failures)} problems")
        return 1
    print(f"PASS clock report: sram clock {offset:.3f} ns ahead of the registers at the slow corner, within "
          f"{args.offset_min} to {args.offset_max} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
