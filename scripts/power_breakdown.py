#!/usr/bin/env python3
"""Power of the block by unit, by kind of cell and by clock tree level, from a power table per instance.

The power table is sign-off's power/instances.tsv or the flow's estimate (flow/power_estimate.tcl),
whose own table of the same database gives the clock levels and the loads of each cell. Cells without
a unit in their name (synthesis flattens combinational logic) take the unit of the first named cell in
their fanout.
"""

import argparse
import collections
import re
import sys

UNITS = [
    (r"u_link\[\d+\]\.u_sram\.", "SRAM macros"),
    (r"u_link\[\d+\]\.u_read\.", "buffer read"),
    (r"u_link\[\d+\]\.", "link channels"),
    (r"u_station\[\d+\]\.", "ghost compare"),
    (r"u_sort\.u_oot_compare\.", "out-of-time compare"),
    (r"u_sort\.", "sort"),
    (r"(trk_data|trk_valid|trk_sector|send_tag)\[", "sort"),
    (r"trk_valid", "sort"),
    (r"u_config\.", "config"),
    (r"(angle_window|position_window|neighbour_offset|offset|rank_table|oot_enable|ghost_enable|late_enable)\b", "config"),
    (r"u_readout|ro_out_|ro_in_|u_readout_reset", "readout pipe"),
    (r"u_crossing\.|u_core_reset|cross_|read_empty|offset_change", "crossing control"),
]

# energy of one access at the typical corner (pJ), from the macro's typical Liberty: clock pin with
# MEN and WEN high (write) and with MEN and REN high (read)
WRITE_ENERGY = 42.3165e-12
READ_ENERGY = 36.0099e-12

PORT_UNITS = [
    (r"port:link_", "link channels"),
    (r"port:trk_", "sort"),
    (r"port:ro_out", "readout pipe"),
    (r"port:scan_out", "crossing control"),
]


def unit_of_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: unparsed line")
            row = dict(zip(header, fields))
            rows[row["instance"]] = row
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity


def kind_of(cell, row):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if row.get("clock_level"):
        if "lgcp" in cell:
            return "clock gate"
        if re.search(r"dfrbp|sdfrbp|dll|dlh", cell):
            return "register"
        return "clock buffer"
    if re.search(r"dfrbp|sdfrbp|dll|dlh", cell):
        return "register"
    if "dlygate" in cell:
        return "delay cell"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power", help="power per instance (instances.tsv or the flow's estimate)")
    parser.add_argument("structure", help="the flow's estimate table of the same database")
    parser.add_argument("activity", help="activity of the workload run (sign-off's activity.tcl)")
    parser.add_argument("--run", required=True, help="name of the run, for the heading")
    parser.add_argument("--frequency", type=float, default=120.24e6)
    args = parser.parse_args()

    power = read_table(args.power)
    structure = read_table(args.structure)
    activity = read_activity(args.activity)
    missing = [name for name in power if name not in structure and power[name]["cell"] != ""]
    missing = [name for name in missing if not re.search(r"fill|decap|tap|antenna", power[name]["cell"])]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the structure table, such as {missing[0]}")

    # unit of each cell, through the fanout for unnamed ones
    units = {}

    def resolve(name, depth=0):
        if name in units:
            return units[name]
        if name.startswith("port:"):
            for pattern, unit in PORT_UNITS:
                if re.match(pattern, name):
                    return unit
            return None
        unit = unit_of_name(name)
        if unit is None and depth < 40 and name in structure:
            units[name] = None
            for load in structure[name]["loads"].split():
                unit = resolve(load, depth + 1)
                if unit:
                    break
        units[name] = unit
        return unit

    sys.setrecursionlimit(10000)
    totals = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_kind = collections.defaultdict(collections.Counter)
    clock_levels = collections.defaultdict(collections.Counter)
    free_groups = collections.defaultdict(collections.Counter)
    for name, row in power.items():
        if name not in structure:
            continue
        shape = structure[name]
        cell = row["cell"]
        kind = kind_of(cell, shape)
        watts = float(row["total_w"])
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        totals["total"] += watts
        unit = resolve(name) or "other"
        if kind in ("clock buffer", "clock gate"):
            unit = "clock tree"
        by_unit[unit][kind] += watts
        by_unit[unit]["all"] += watts
        source = shape["clock_source"]
        gated = source not in ("core_clk", "ro_clk", "")
        if kind == "register":
            state = "gated" if gated else "free-running"
            if not gated:
                group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
                free_groups[group]["count"] += 1
                free_groups[group]["watts"] += watts
            by_kind[f"registers on a {state} clock"]["count"] += 1
            by_kind[f"registers on a {state} clock"]["internal"] += internal
            by_kind[f"registers on a {state} clock"]["switching"] += switching
        elif kind in ("clock buffer", "clock gate"):
            root = "ro_clk" if shape["clock_rate"] and 1.9e8 < float(shape["clock_rate"]) < 2.2e8 else "core_clk"
            key = (root, "gated" if gated or kind == "clock gate" else "free-running", int(shape["clock_level"]))
            clock_levels[key]["count"] += 1
            clock_levels[key]["internal"] += internal
            clock_levels[key]["switching"] += switching
            by_kind[kind]["count"] += 1
            by_kind[kind]["internal"] += internal
            by_kind[kind]["switching"] += switching
        else:
            by_kind[kind]["count"] += 1
            by_kind[kind]["internal"] += internal
            by_kind[kind]["switching"] += switching

    def mw(value):
        return f"{value * 1e3:.2f}"

    print(f"Power by unit and kind, run {args.run}, typical corner, workload activity")
    print(f"total {mw(totals['total'])} mW")
    print()
    kinds = ["SRAM", "register", "clock buffer", "clock gate", "delay cell", "logic"]
    print("| unit | " + " | ".join(kinds) + " | all (mW) |")
    print("|---" * (len(kinds) + 2) + "|")
    for unit, values in sorted(by_unit.items(), key=lambda item: -item[1]["all"]):
        print(f"| {unit} | " + " | ".join(mw(values[kind]) for kind in kinds) + f" | {mw(values['all'])} |")
    print()
    print("| kind | cells | internal (mW) | switching (mW) |")
    print("|---|---|---|---|")
    for kind, values in sorted(by_kind.items(), key=lambda item: -(item[1]["internal"] + item[1]["switching"])):
        print(f"| {kind} | {values['count']} | {mw(values['internal'])} | {mw(values['switching'])} |")
    print()

    # registers on a free-running clock by name, all links together
    print("| free-running registers | count | power (mW) |")
    print("|---|---|---|")
    for group, values in sorted(free_groups.items(), key=lambda item: -item[1]["watts"])[:12]:
        print(f"| {group} | {values['count']} | {mw(values['watts'])} |")
    print()

    # clock tree by level: level 1 drives from the clock port
    print("| clock | subtree | level | cells | internal (mW) | switching (mW) |")
    print("|---|---|---|---|---|---|")
    for key in sorted(clock_levels):
        values = clock_levels[key]
        print(f"| {key[0]} | {key[1]} | {key[2]} | {values['count']} | {mw(values['internal'])} | {mw(values['switching'])} |")
    print()

    # srams: accesses per cycle of each port, and the share of the model's access energy; the model
    # charges its clock pin only in a cycle with the port enabled, and the power check takes the enables
    # of one port (one net here) as independent, so an access state counts with the square of the rate
    print("| SRAM | port A writes per cycle | port B reads per cycle | port A write (mW) | port B read (mW) "
          "| data, address and enable pins (mW) | all (mW) |")
    print("|---|---|---|---|---|---|---|")
    for name, row in sorted(power.items()):
        if not row["cell"].startswith("RM_IHPSG13"):
            continue
        write = activity.get(f"{name}.A_MEN", (0, 0))[1]
        read = activity.get(f"{name}.B_MEN", (0, 0))[1]
        write_w = args.frequency * write * write * WRITE_ENERGY
        read_w = args.frequency * read * read * READ_ENERGY
        total = float(row["total_w"])
        print(f"| {name} | {write:.3f} | {read:.3f} | {mw(write_w)} | {mw(read_w)} | "
              f"{mw(total - write_w - read_w)} | {mw(total)} |")
    print()

    # clock gates: registers below each and how often it opens on the workload
    registers = collections.Counter()
    for name, shape in structure.items():
        if kind_of(shape["cell"], shape) == "register":
            registers[shape["clock_source"]] += 1
    free = sum(count for source, count in registers.items() if source in ("core_clk", "ro_clk"))
    gated = sum(registers.values()) - free
    print(f"registers {sum(registers.values())}, on a gated clock {gated} "
          f"({100.0 * gated / max(1, sum(registers.values())):.1f}%), free-running {free}")
    print()
    print("| clock gate | registers | opens per cycle |")
    print("|---|---|---|")
    gates = sorted(name for name, shape in structure.items() if "lgcp" in shape["cell"])
    for gate in gates:
        clock = activity.get(f"{gate}.CLK")
        gated_clock = activity.get(f"{gate}.GCLK")
        if clock is None or gated_clock is None:
            sys.exit(f"no activity for clock gate {gate}")
        below = sum(count for source, count in registers.items() if source == gate)
        rate = gated_clock[0] / clock[0] if clock[0] else 0.0
        print(f"| {gate} | {below} | {rate:.3f} |")


if __name__ == "__main__":
    main()
