#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOOL_LINES = re.compile(r"(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )")
SPARE_NAME = re.compile(r"spare_c(\d{2,})_([a-z]+?)(\d+)")
TIE_MASTER = "sg13g2_tielo"

# kind: master, count in every cluster
KINDS = {
    "flop": ("sg13g2_sdfrbpq_1", 2),
    "nand": ("sg13g2_nand2_1", 1),
    "nor": ("sg13g2_nor2_1", 1),
    "inv": ("sg13g2_inv_1", 2),
    "mux": ("sg13g2_mux2_1", 1),
    "aoi": ("sg13g2_a21oi_1", 1),
    "oai": ("sg13g2_o21ai_1", 1),
    "buf": ("sg13g2_buf_4", 1),
    "delay": ("sg13g2_dlygate4sd3_1", 1),
    "diode": ("sg13g2_antennanp", 1),
}

REGIONS = ([f"link {link} capture" for link in range(8)] + [f"link {link} read" for link in range(8)] +
           ["ghost and out-of-time", "sort", "configuration", "crossing control", "readout", "reset"])

# flattened registers at the top keep the name of the top-level net that they drive, which is an output of
# the unit that holds them
TOP_LEVEL = {
    "trk_data": "sort", "trk_valid": "sort", "trk_sector": "sort",
    "ro_out_data": "readout", "ro_out_valid": "readout",
    "read_empty": "crossing control", "send_tag": "crossing control",
    "ghost_enable": "configuration", "oot_enable": "configuration", "late_enable": "configuration",
    "offset": "configuration", "offset_change": "configuration", "position_window": "configuration",
    "angle_window": "configuration", "neighbour_offset": "configuration", "cross_low": "configuration",
    "cross_high": "configuration", "rank_table": "configuration",
}


def region_of(register):
    name = register.replace("\\", "")
    link = re.match(r"u_link\[(\d+)\]\.(u_read\.)?", name)
    if link:
        return f"link {link.group(1)} {'read' if link.group(2) else 'capture'}"
    if re.match(r"u_station\[\d+\]\.u_ghost\.|u_sort\.u_oot_compare\.", name):
        return "ghost and out-of-time"
    for prefix, region in (("u_sort.", "sort"), ("u_config", "configuration"), ("u_crossing.", "crossing control"),
                           ("u_readout", "readout"), ("u_core_reset.", "reset")):
        if name.startswith(prefix):
            return region
    if "." not in name:
        return TOP_LEVEL.get(re.split(r"[\[$]", name)[0])
    return None


class Problems:
    def __init__(self):
        self.groups = defaultdict(list)

    def add(self, group, item=""):
        self.groups[group].append(item)

    def lines(self):
        for group, items in self.groups.items():
            shown = [item for item in items if item]
            if not shown:
                yield group
            elif len(shown) == 1:
                yield f"{group}: {shown[0]}"
            else:
                yield f"{group}: {len(shown)}, such as {'; '.join(shown[:3])}"


class Grid:
    def __init__(self, points, size=40.0):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        columns = [column for column, _ in self.buckets] or [0]
        rows = [row for _, row in self.buckets] or [0]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, column, row, ring):
        if ring == 0:
            return [(column, row)]
        cells = [(i, row - ring) for i in range(column - ring, column + ring + 1)]
        cells += [(i, row + ring) for i in range(column - ring, column + ring + 1)]
        cells += [(column - ring, j) for j in range(row - ring + 1, row + ring)]
        cells += [(column + ring, j) for j in range(row - ring + 1, row + ring)]
        return cells

    # rings of buckets outward, until a ring lies beyond the best distance found or past every bucket
    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        left, right, bottom, top = self.bounds
        last = max(abs(column - left), abs(column - right), abs(row - bottom), abs(row - top))
        best, best_distance = None, math.inf
        for ring in range(last + 1):
            if (ring - 1) * self.size > best_distance:
                break
            for cell in self.ring(column, row, ring):
                for point in self.buckets.get(cell, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance < best_distance:
                        best, best_distance = point, distance
        return best, best_distance


def run_openroad(database, role, log, problems):
    environment = dict(os.environ, DB=str(database.resolve()), ROLE=role)
    command = ["openroad", "-exit", "-no_init", "-threads", "4", str(ROOT / "scripts/check_spares.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT, timeout=900)
    except subprocess.TimeoutExpired:
        problems.add("openroad timed out", str(database))
        return []
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        problems.add("openroad failed", f"exit {result.returncode} on {database}, log in {log}")
    lines = []
    done = False
    for line in result.stdout.splitlines():
        if line == "spare check done":
            done = True
        elif line.startswith("[ERROR"):
            problems.add("openroad errors", line)
        elif not TOOL_LINES.match(line) and not line.startswith("[WARNING"):
            lines.append(line.split())
    if not done:
        problems.add("openroad script did not finish", f"{database}, log in {log}")
    return lines


def read_spares(lines, role, problems):
    spares = {}
    rest = []
    for fields in lines:
        if fields[0] == "spare" and len(fields) == 10:
            name, master, x, y, orient, status, dont_touch, centre_x, centre_y = fields[1:]
            spares[name] = {"master": master, "origin": (float(x), float(y)), "orient": orient, "status": status,
                            "dont_touch": dont_touch == "1", "centre": (float(centre_x), float(centre_y)),
                            "inputs": {}, "outputs": {}, "supplies": {}}
        else:
            rest.append(fields)
    if not spares:
        problems.add(f"no spare instances (spare_c*) in the {role} database")
    return spares, rest


def parse_final(lines, problems):
    spares, rest = read_spares(lines, "final", problems)
    design = {"spares": spares, "ties": {}, "cells": [], "leaves": [], "reset_root": None, "unplaced": None,
              "leaf_count": None}
    sides = {"output": "outputs", "supply": "supplies"}
    for fields in rest:
        kind = fields[0]
        if kind == "spare_pin" and len(fields) == 7 and fields[1] in spares and fields[3] == "input":
            name, pin, _, net, driver, root = (field.replace("\\", "") for field in fields[1:])
            spares[name]["inputs"][pin] = (None if net == "-" else net, driver, root)
        elif kind == "spare_pin" and len(fields) == 6 and fields[1] in spares and fields[3] in sides:
            name, pin, direction, net, extra = (field.replace("\\", "") for field in fields[1:])
            spares[name][sides[direction]][pin] = (None if net == "-" else net, extra)
        elif kind == "tie_net" and len(fields) == 5:
            loads = [] if fields[4] == "-" else fields[4].split(",")
            design["ties"][fields[1]] = {"net": None if fields[2] == "-" else fields[2], "loads": loads}
            if int(fields[3]) != len(loads):
                problems.add("unparsed lines from openroad", " ".join(fields))
        elif kind == "reset_root" and len(fields) == 2:
            design["reset_root"] = fields[1]
        elif kind == "cell" and len(fields) == 5:
            design["cells"].append((float(fields[2]), float(fields[3]), fields[4].replace("\\", ""),
                                    fields[1] == "register"))
        elif kind == "unplaced" and len(fields) == 2:
            design["unplaced"] = int(fields[1])
        elif kind == "leaf" and len(fields) == 3:
            design["leaves"].append({"net": fields[1], "sinks": int(fields[2]), "points": []})
        elif kind == "leaf_pin" and len(fields) == 4 and design["leaves"] and design["leaves"][-1]["net"] == fields[1]:
            design["leaves"][-1]["points"].append((float(fields[2]), float(fields[3])))
        elif kind == "leaf_count" and len(fields) == 5:
            design["leaf_count"] = tuple(int(value) for value in fields[1:])
        else:
            problems.add("unparsed lines from openroad", " ".join(fields))
    for key in ("reset_root", "unplaced", "leaf_count"):
        if design[key] is None:
            problems.add("missing from the openroad report", key)
    return design


# free: every input driven by a tie cell of its own cluster and every output open; a free flop's RESET_B and SCE
# stay on their trees
def classify(name, spare, cluster, kind, problems):
    own_tie = re.compile(rf"spare_c{cluster}_tie\d+")
    reasons = []
    trees = []
    for pin, (net, driver, root) in sorted(spare["inputs"].items()):
        if net is None:
            problems.add("spare inputs with no net (floating input)", f"{name}/{pin}")
        elif kind == "flop" and pin in ("RESET_B", "SCE"):
            expected = "core_reset_n" if pin == "RESET_B" else "scan_en"
            if root != expected:
                trees.append(f"{pin} on {net} from {root}, not the {expected} tree")
        elif own_tie.fullmatch(driver):
            continue
        elif re.fullmatch(r"spare_c\d+_tie\d+", driver):
            problems.add("spare inputs tied by another cluster", f"{name}/{pin} on {net}")
        else:
            reasons.append(f"{pin} on {net}")
    for pin, (net, others) in sorted(spare["outputs"].items()):
        if net is not None and int(others) > 0:
            reasons.append(f"{pin} drives {net}")
    if not spare["inputs"]:
        problems.add("spares without input pins in the report", name)
    if trees and not reasons:
        problems.add("free spare flops off the reset or scan enable tree", f"{name} {'; '.join(trees)}")
    return reasons + trees if reasons else []


# names, masters, supplies and status; each spare is free or used
def sort_spares(spares, problems):
    clusters = defaultdict(lambda: {"members": [], "kinds": Counter(), "free": [], "used": [], "ties": []})
    used = {}
    for name, spare in sorted(spares.items()):
        match = SPARE_NAME.fullmatch(name)
        kind = match.group(2) if match else None
        if kind != "tie" and kind not in KINDS:
            problems.add("spare names of no known kind", name)
            continue
        cluster = match.group(1)
        spare["cluster"], spare["kind"] = cluster, kind
        contents = clusters[cluster]
        contents["members"].append(name)
        contents["kinds"][kind] += 1
        expected = TIE_MASTER if kind == "tie" else KINDS[kind][0]
        if spare["master"] != expected:
            problems.add("spares of the wrong master", f"{name} is {spare['master']}, not {expected}")
        unpowered = [pin for pin, (net, _) in sorted(spare["supplies"].items()) if net != pin]
        if unpowered or not spare["supplies"]:
            problems.add("spares with supply pins off VDD or VSS", f"{name} {' '.join(unpowered) or 'none'}")
        if spare["status"] != "LOCKED":
            problems.add("spares not LOCKED", f"{name} {spare['status']}")
        if kind == "tie":
            contents["ties"].append(name)
            if not spare["dont_touch"]:
                problems.add("tie cells without dont_touch", name)
            continue
        reasons = classify(name, spare, cluster, kind, problems)
        if reasons:
            used[name] = reasons
            contents["used"].append(name)
        else:
            contents["free"].append(name)
            if not spare["dont_touch"]:
                problems.add("free spares without dont_touch", name)

    for cluster, contents in sorted(clusters.items()):
        for kind, (_, count) in KINDS.items():
            if contents["kinds"][kind] != count:
                problems.add("clusters of the wrong contents", f"c{cluster} has {contents['kinds'][kind]} {kind}, "
                                                               f"not {count}")
        if not contents["ties"]:
            problems.add("clusters without a tie cell", f"c{cluster}")
        members = [spares[name]["centre"] for name in contents["members"]]
        contents["centre"] = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
    return clusters, used


# each tie cell drives a net of its own name, with or without _low; loads outside the spares are listed, since a
# metal-only change may take its constants there
def check_ties(design, clusters, args, problems):
    notes = []
    for cluster, contents in sorted(clusters.items()):
        for tie in contents["ties"]:
            found = design["ties"].get(tie)
            if found is None or found["net"] is None:
                problems.add("tie cells with an open output", tie)
                continue
            net, loads = found["net"], found["loads"]
            if net not in (tie, f"{tie}_low"):
                problems.add("tie cells on a net not named after them", f"{tie} drives {net}")
            if len(loads) > args.tie_fanout:
                problems.add(f"tie nets with more than {args.tie_fanout} inputs", f"{net} drives {len(loads)}")
            for load in loads:
                if SPARE_NAME.match(load) and not load.startswith(f"spare_c{cluster}_"):
                    problems.add("tie nets that drive another cluster's spares", f"{net} drives {load}")
                elif not SPARE_NAME.match(load):
                    notes.append(f"tie net {net} also drives {load}")
    if design["reset_root"] != "synchronizer":
        problems.add("core_reset_n is not driven by the core reset synchronizer's logic", design["reset_root"])
    return notes


def compare_placement(spares, reference, problems):
    changes = {"moved": [], "resized": [], "removed": []}
    for name, placed in reference.items():
        final = spares.get(name)
        if final is None:
            changes["removed"].append(name)
        elif final["master"] != placed["master"]:
            changes["resized"].append(f"{name} {placed['master']} to {final['master']}")
        elif final["origin"] != placed["origin"] or final["orient"] != placed["orient"]:
            changes["moved"].append(f"{name} from {placed['origin'][0]} {placed['origin'][1]} {placed['orient']} "
                                    f"to {final['origin'][0]} {final['origin'][1]} {final['orient']}")
    changes["added"] = sorted(set(spares) - set(reference))
    for label, names in changes.items():
        for name in names:
            problems.add(f"spares {label} since placement", name)
    return {"compared": len(reference), **{label: len(names) for label, names in changes.items()}}


# distances from cells to clusters and from registers to flops, by region
def measure_reach(design, clusters, spares, args, problems):
    registers = []
    for x, y, name, is_register in design["cells"]:
        if is_register:
            region = region_of(name)
            if region is None:
                problems.add("registers of no region", name)
            registers.append((x, y, name, region or "unknown"))
    if not registers:
        problems.add("no registers found")
        return None
    register_grid = Grid(registers)
    for contents in clusters.values():
        contents["region"] = register_grid.nearest(*contents["centre"])[0][3]
    reach = {"serving": {cluster: contents for cluster, contents in clusters.items() if contents["free"]},
             "cells": defaultdict(list), "cell": defaultdict(lambda: (0.0, "-", "-")),
             "register": defaultdict(lambda: (0.0, "-", "-"))}
    serving = reach["serving"]
    if not serving:
        problems.add("no cluster has a free spare")

    # every cell to the nearest cluster with free spares
    far = []
    for x, y, name, is_register in design["cells"]:
        region = (region_of(name) if is_register else register_grid.nearest(x, y)[0][3]) or "unknown"
        reach["cells"][region].append((x, y))
        distance, cluster = min(((math.hypot(x - contents["centre"][0], y - contents["centre"][1]), cluster)
                                 for cluster, contents in serving.items()), default=(math.inf, "-"))
        if distance > reach["cell"][region][0]:
            reach["cell"][region] = (distance, name, f"c{cluster}")
        if distance > args.cell_reach:
            far.append((distance, name, cluster))
    for distance, name, cluster in sorted(far, reverse=True):
        problems.add(f"cells farther than {args.cell_reach:g} um from a cluster with free spares",
                     f"{name} {distance:.1f} um from c{cluster}")

    # every register to the nearest free spare flop
    flops = [(*spares[name]["centre"], name) for contents in serving.values() for name in contents["free"]
             if spares[name]["kind"] == "flop"]
    flop_grid = Grid(flops)
    far = []
    for x, y, name, region in registers:
        flop, distance = flop_grid.nearest(x, y) if flops else (None, math.inf)
        flop_name = flop[2] if flop else "-"
        if distance > reach["register"][region][0]:
            reach["register"][region] = (distance, name, flop_name)
        if distance > args.register_reach:
            far.append((distance, name, flop_name))
    for distance, name, flop in sorted(far, reverse=True):
        problems.add(f"registers farther than {args.register_reach:g} um from a free spare flop",
                     f"{name} {distance:.1f} um from {flop}")

    # a region is served by a cluster of its own, or else by clusters of its neighbours within reach of every cell
    reach["clusters"] = defaultdict(list)
    for cluster, contents in sorted(clusters.items()):
        reach["clusters"][contents["region"]].append(cluster)
    reach["served"] = {}
    for region in REGIONS:
        cells = reach["cells"][region]
        if not cells:
            problems.add("regions without cells", region)
        if any(cluster in serving for cluster in reach["clusters"][region]):
            reach["served"][region] = "own"
            continue
        reach["served"][region] = "none"
        neighbours = set()
        for x, y in cells:
            distance, nearest = min((math.hypot(x - contents["centre"][0], y - contents["centre"][1]), cluster)
                                    for cluster, contents in serving.items()) if serving else (math.inf, None)
            if distance > args.cell_reach:
                break
            neighbours.add(nearest)
        else:
            if cells:
                reach["served"][region] = "+".join(f"c{cluster}" for cluster in sorted(neighbours))[:20]
        if reach["served"][region] == "none":
            problems.add(f"region {region} has no cluster with free spares within bounds")
    return reach


# a free sink on an ungated core_clk leaf for each cluster with a free flop, no slot counted twice: the
# assignment whose longest distance is least, by matching over the distances in turn
def reserve_sinks(design, serving, spares, args, problems):
    slots = {leaf["net"]: args.leaf_fanout - leaf["sinks"] for leaf in design["leaves"]
             if leaf["sinks"] < args.leaf_fanout}
    options = {}
    for cluster, contents in serving.items():
        flops = [spares[name]["centre"] for name in contents["free"] if spares[name]["kind"] == "flop"]
        if not flops:
            continue
        contents["sink"] = None
        options[cluster] = sorted(
            (min(math.hypot(fx - px, fy - py) for fx, fy in flops for px, py in leaf["points"]), leaf["net"])
            for leaf in design["leaves"] if leaf["net"] in slots and leaf["points"])

    def match(bound):
        taken = defaultdict(list)

        def place(cluster, seen):
            for distance, net in options[cluster]:
                if distance > bound:
                    break
                if net in seen:
                    continue
                seen.add(net)
                if len(taken[net]) < slots[net]:
                    taken[net].append(cluster)
                    return True
                for other in list(taken[net]):
                    taken[net].remove(other)
                    taken[net].append(cluster)
                    if place(other, seen):
                        return True
                    taken[net].remove(cluster)
                    taken[net].append(other)
            return False

        for cluster in sorted(options):
            if not place(cluster, set()):
                return None
        return {cluster: net for net, members in taken.items() for cluster in members}

    bounds = sorted({distance for choices in options.values() for distance, _ in choices})
    best = None
    low, high = 0, len(bounds) - 1
    while low <= high:
        middle = (low + high) // 2
        found = match(bounds[middle])
        if found is not None:
            best, high = found, middle - 1
        else:
            low = middle + 1
    for cluster, net in (best or {}).items():
        serving[cluster]["sink"] = (net, dict((name, distance) for distance, name in options[cluster])[net])
    for cluster, contents in sorted(serving.items()):
        if "sink" not in contents:
            continue
        if contents["sink"] is None:
            problems.add("clusters with free flops and no free sink left on an ungated core_clk leaf", f"c{cluster}")
        elif contents["sink"][1] > args.sink_reach:
            problems.add(f"clusters farther than {args.sink_reach:g} um from their reserved free sink",
                         f"c{cluster} {contents['sink'][1]:.1f} um from {contents['sink'][0]}")


def tables(design, clusters, used, reach, changes, args):
    spares = design["spares"]
    lines = [f"spares of {args.db}, placement against {args.reference}", ""]
    by_master = defaultdict(Counter)
    for name, spare in spares.items():
        by_master[spare["master"]]["used" if name in used else "free"] += 1
    lines.append(f"{'master':<22} {'count':>6} {'free':>6} {'used':>6}")
    for master in sorted(by_master):
        counts = by_master[master]
        lines.append(f"{master:<22} {counts['free'] + counts['used']:>6} {counts['free']:>6} {counts['used']:>6}")
    lines.append(f"{'all':<22} {len(spares):>6} {len(spares) - len(used):>6} {len(used):>6}")
    lines.append("")

    lines.append(f"{'region':<22} {'cells':>6} {'clusters':>8} {'free':>5} {'used':>5} {'served':>6} {'cell um':>8} "
                 f"{'farthest cell':<44} {'register um':>11} farthest register")
    for region in REGIONS + sorted(set(reach["cells"]) - set(REGIONS)):
        members = reach["clusters"][region]
        free = sum(len(clusters[cluster]["free"]) for cluster in members)
        spent = sum(len(clusters[cluster]["used"]) for cluster in members)
        cell, register = reach["cell"][region], reach["register"][region]
        lines.append(f"{region:<22} {len(reach['cells'][region]):>6} {len(members):>8} {free:>5} {spent:>5} "
                     f"{reach['served'].get(region, '-'):>6} {cell[0]:>8.1f} {cell[1]:<44} {register[0]:>11.1f} "
                     f"{register[1]}")
    lines.append("")

    lines.append(f"{'cluster':<8} {'region':<22} {'x um':>7} {'y um':>7} {'free':>5} {'used':>5} {'sink um':>8} "
                 f"reserved leaf")
    table = ["cluster\tregion\tx_um\ty_um\tfree\tused\tleaf\tsink_um"]
    for cluster, contents in sorted(clusters.items()):
        leaf, distance = contents.get("sink") or ("-", math.nan)
        x, y = contents["centre"]
        lines.append(f"c{cluster:<7} {contents['region']:<22} {x:>7.1f} {y:>7.1f} {len(contents['free']):>5} "
                     f"{len(contents['used']):>5} {distance:>8.1f} {leaf}")
        table.append(f"c{cluster}\t{contents['region']}\t{x:.1f}\t{y:.1f}\t{len(contents['free'])}\t"
                     f"{len(contents['used'])}\t{leaf}\t{distance:.1f}")
    (args.out / "clusters.tsv").write_text("\n".join(table) + "\n")
    lines.append("")

    ungated, gated, other, empty = design["leaf_count"]
    open_leaves = sum(1 for leaf in design["leaves"] if leaf["sinks"] < args.leaf_fanout)
    lines.append(f"clock leaves on register clock pins: {ungated} ungated core_clk, {gated} gated, {other} other, "
                 f"{open_leaves} of the ungated with fewer than {args.leaf_fanout} sinks; {empty} buffers on the "
                 f"ungated tree drive nothing and count as reserved taps")
    cell = max(reach["cell"].values(), default=(0.0, "-", "-"))
    register = max(reach["register"].values(), default=(0.0, "-", "-"))
    sink = max(((contents["sink"][1], cluster, contents["sink"][0]) for cluster, contents in reach["serving"].items()
                if contents.get("sink")), default=(0.0, "-", "-"))
    lines.append(f"farthest cell {cell[1]}, {cell[0]:.1f} um from {cell[2]} (bound {args.cell_reach:g})")
    lines.append(f"farthest register {register[1]}, {register[0]:.1f} um from {register[2]} "
                 f"(bound {args.register_reach:g})")
    lines.append(f"farthest reserved sink c{sink[1]}, {sink[0]:.1f} um from {sink[2]} (bound {args.sink_reach:g})")
    lines.append(f"placement against the reference: {changes['compared']} spares compared, {changes['moved']} moved, "
                 f"{changes['resized']} resized, {changes['removed']} removed, {changes['added']} added")
    lines.append("a top-level register takes the region of the unit whose output it drives; other cells and the "
                 "clusters take the region of the nearest register")
    lines.append("a region is served by a cluster of its own, or else by neighbouring clusters within reach of every cell")
    listing = [f"used {name}: {'; '.join(reasons)}" for name, reasons in sorted(used.items())]
    (args.out / "used.txt").write_text("".join(f"{line}\n" for line in listing))
    lines.extend(listing[:20])
    if len(listing) > 20:
        lines.append(f"and {len(listing) - 20} more used spares in {args.out / 'used.txt'}")
    ties = sum(1 for contents in spares.values() if contents["master"] == TIE_MASTER)
    summary = (f"{len(clusters)} clusters, {len(spares) - ties} spares and {ties} tie cells, {len(used)} spares used; "
               f"farthest cell "
               f"{cell[0]:.1f} um, register {register[0]:.1f} um, reserved sink {sink[0]:.1f} um")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="spare-cell clusters: ties, reach, reserved clock sinks, inventory")
    parser.add_argument("--db", type=Path, required=True, help="final database")
    parser.add_argument("--reference", type=Path, required=True, help="placed database of the base")
    parser.add_argument("--out", type=Path, required=True, help="build folder of this check")
    parser.add_argument("--cell-reach", type=float, default=200.0, help="cell to cluster with free spares, um")
    parser.add_argument("--register-reach", type=float, default=200.0, help="register to free spare flop, um")
    parser.add_argument("--sink-reach", type=float, default=300.0, help="cluster to its reserved clock sink, um")
    parser.add_argument("--tie-fanout", type=int, default=8, help="most inputs on one spare tie net")
    parser.add_argument("--leaf-fanout", type=int, default=8, help="most sinks on one clock leaf")
    args = parser.parse_args()

    problems = Problems()
    missing = [str(path) for path in (args.db, args.reference, ROOT / "scripts/check_spares.tcl")
               if not path.is_file()]
    if missing:
        problems.add("not found", " ".join(missing))
        return report(args, problems, [])
    if shutil.which("openroad") is None:
        problems.add("tool openroad not found")
        return report(args, problems, [])
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        design = parse_final(run_openroad(args.db, "final", args.out / "final.log", problems), problems)
        reference, rest = read_spares(run_openroad(args.reference, "reference", args.out / "reference.log",
                                                   problems), "reference", problems)
    except (ValueError, IndexError, OSError) as error:
        problems.add("openroad's report could not be read", str(error))
        return report(args, problems, [])
    for fields in rest:
        problems.add("unparsed lines from openroad on the reference", " ".join(fields))
    if not design["cells"]:
        problems.add("no placed standard cells found")
    if problems.groups:
        return report(args, problems, [])

    clusters, used = sort_spares(design["spares"], problems)
    notes = check_ties(design, clusters, args, problems)
    changes = compare_placement(design["spares"], reference, problems)
    if design["unplaced"]:
        problems.add("standard cells not placed", str(design["unplaced"]))
    reach = measure_reach(design, clusters, design["spares"], args, problems)
    if reach is None:
        return report(args, problems, [])
    reserve_sinks(design, reach["serving"], design["spares"], args, problems)
    lines, summary = tables(design, clusters, used, reach, changes, args)
    return report(args, problems, lines + notes, summary)


def report(args, problems, lines, summary=""):
    lines = list(lines) + [f"error: {line}" for line in problems.lines()]
    if problems.groups:
        count = sum(len(items) for items in problems.groups.values())
        lines.append(f"FAIL spares: {count} problem{'' if count == 1 else 's'}")
    else:
        lines.append(f"PASS spares: {summary}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "summary.txt").write_text(text)
    except OSError as error:
        print(f"error: cannot write {args.out / 'summary.txt'}: {error}")
        print("FAIL spares: summary not written")
        return 1
    return 1 if problems.groups else 0


if __name__ == "__main__":
    sys.exit(main())
