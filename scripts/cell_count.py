#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET = 32000

INVENTORY = """read_db {%s}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts "instance [$master getName] [$master getType] [$inst getPlacementStatus] [$inst getName]"
}
puts "inventory done"
"""


def kind_of(name, master_type, instance):
    if re.fullmatch(r"spare_c\d+_tie\d+", instance):
        return "spare tie"
    if instance.startswith("spare_c"):
        return "spare"
    if master_type.startswith("BLOCK"):
        return "macro"
    if master_type == "CORE_WELLTAP" or "tap" in name:
        return "tap"
    if name.startswith("sg13g2_decap"):
        return "decap"
    if master_type == "CORE_SPACER" or name.startswith("sg13g2_fill"):
        return "fill"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="placed cell count against the size target")
    parser.add_argument("--db", type=Path, required=True, help="placed or final database")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/tsm.limits.toml")
    parser.add_argument("--ceiling", type=int, help="ceiling in place of the specification's")
    parser.add_argument("--out", type=Path, required=True, help="build folder of this check")
    args = parser.parse_args()

    try:
        if not args.limits.is_file():
            raise ValueError(f"limits {args.limits} not found")
        ceiling = args.ceiling if args.ceiling is not None else int(tomllib.loads(args.limits.read_text())["cells"])
        if not args.db.is_file():
            raise ValueError(f"database {args.db} not found")
        if shutil.which("openroad") is None:
            raise ValueError("tool openroad not found")
        args.out.mkdir(parents=True, exist_ok=True)
        script = args.out / "inventory.tcl"
        script.write_text(INVENTORY % args.db.resolve())
        result = subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True, text=True,
                                timeout=300)
        (args.out / "inventory.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise ValueError(f"openroad exited with {result.returncode}, log in {args.out / 'inventory.log'}")

        counts = Counter()
        unplaced = Counter()
        done = False
        for line in result.stdout.splitlines():
            match = re.fullmatch(r"instance (\S+) (\S+) (\S+) (\S+)", line)
            if match:
                name, master_type, status, instance = match.groups()
                kind = kind_of(name, master_type, instance)
                counts[kind] += 1
                if status not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
                    unplaced[kind] += 1
            elif line == "inventory done":
                done = True
            elif not re.match(r"(OpenROAD |Features included|This program is licensed|Components of this program"
                              r"|\[INFO ORD-)", line):
                raise ValueError(f"unparsed line from openroad: {line}")
        if not done:
            raise ValueError("the inventory did not finish")
        if counts["cell"] == 0:
            raise ValueError(f"no standard cells in {args.db}")
    except (ValueError, KeyError, OSError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("FAIL cell count: not read")
        return 1

    cells = counts["cell"]
    deviation = 100.0 * (cells - TARGET) / TARGET
    print(f"{'kind':<8} {'count':>7}")
    for kind in ("cell", "spare", "spare tie", "macro", "tap", "decap", "fill"):
        print(f"{kind:<9} {counts[kind]:>7}")
    spares = counts["spare"] + counts["spare tie"]
    print(f"placed cells {cells} (no spare, fill, tap or decap), target about {TARGET}, deviation {deviation:+.1f}%, "
          f"ceiling {ceiling}")
    print(f"spare cells {counts['spare']} and their tie cells {counts['spare tie']}, "
          f"{100.0 * counts['spare'] / cells:.2f}% of the placed cells")
    if unplaced["cell"] or unplaced["macro"] or unplaced["spare"] or unplaced["spare tie"]:
        print(f"FAIL cell count: {unplaced['cell']} cells, {unplaced['spare'] + unplaced['spare tie']} spares and "
              f"{unplaced['macro']} macros not placed in {args.db}")
        return 1
    if cells + spares > ceiling:
        print(f"FAIL cell count: {cells} placed cells and {spares} spares over the ceiling of {ceiling}")
        return 1
    print(f"PASS cell count: {cells} placed cells, {deviation:+.1f}% from {TARGET}, and {spares} spare and tie cells, "
          f"within {ceiling}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
