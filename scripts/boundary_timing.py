#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
TOOL_LINES = re.compile(r"(OpenROAD \S+ *$|Features included|This program is licensed|Components of this program|\[INFO )")

# interfaces by port name, in the order of the summary
INTERFACES = (
    ("links in", re.compile(r"link_(data|valid)\[\d+\]|link_sync")),
    ("track finder out", re.compile(r"trk_(data|valid|sector)\[\d+\]")),
    ("readout in", re.compile(r"ro_in_(data\[\d+\]|valid)")),
    ("readout out", re.compile(r"ro_out_(data\[\d+\]|valid)")),
    ("scan in", re.compile(r"scan_in\[\d+\]")),
    ("scan out", re.compile(r"scan_out\[\d+\]")),
    ("resets", re.compile(r"core_rst_n|ro_rst_n")),
)
# ports that carry no budget of their own: each clock pin is the frame itself, the test controls are
# constant by case analysis in both modes, and the supplies carry no timing
UNTIMED = {"core_clk": "clock", "ro_clk": "clock", "scan_en": "constant", "scan_mode": "constant",
           "VDD": "supply", "VSS": "supply"}


# what the views leave out, by mode, interface and check: a reset's assertion reaches the registers
# through their asynchronous clear and meets no check of the view, and in shift mode each reset pin
# bypasses its synchronizer, a path that no functional arc holds
NOT_CARRIED = {("func", "resets", "setup fall"), ("shift", "resets", "setup rise"), ("shift", "resets", "setup fall")}


class CheckFailure(Exception):
    pass


def interface_of(name):
    for interface, pattern in INTERFACES:
        if pattern.fullmatch(name):
            return interface
    if name in UNTIMED:
        return None
    raise CheckFailure(f"port {name} belongs to no interface")


# pin names and directions of the one cell in a timing view
def liberty_pins(path):
    pins = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("?([^"()]+)"?\)\s*\{', line)
        if match:
            current = match.group(1)
            pins[current] = None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and current is not None and pins[current] is None:
            pins[current] = match.group(1)
    if not pins or None in pins.values():
        raise CheckFailure(f"{path}: no pins, or a pin without a direction")
    return pins


# a wrapper of the same ports around one instance of the block's timing view
def write_wrapper(pins, path):
    buses = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, set()])[1].add(index)
    declarations = []
    connections = []
    for base, (direction, indices) in sorted(buses.items()):
        keyword = "input" if direction == "input" else "output"
        if indices == {None}:
            declarations.append(f"  {keyword} {base};")
        elif None in indices or indices != set(range(max(indices) + 1)):
            raise CheckFailure(f"bus {base} of the timing view has gaps or a scalar of the same name")
        else:
            declarations.append(f"  {keyword} [{max(indices)}:0] {base};")
        connections.append(f"    .{base}({base})")
    text = ["module tsm_boundary (", ",\n".join(f"  {base}" for base in sorted(buses)), ");",
            *declarations, "  tsm u_tsm (", ",\n".join(connections), "  );", "endmodule", ""]
    path.write_text("\n".join(text))


def run_session(args, side, revision, corner, mode, environment):
    log = args.out / f"{revision}_{side}_{corner}_{mode}.log"
    environment = dict(os.environ, SIDE=side, CORNER=corner, MODE=mode, **environment)
    # the layout needs openroad's database, the wrapper only the timer
    if side in ("flat", "pin"):
        command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/boundary_timing.tcl")]
    else:
        command = ["sta", "-exit", "-no_init", "-no_splash", "-threads", "1", str(ROOT / "scripts/boundary_timing.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{log.name}: openroad timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailure(f"{log.name}: openroad exited with {result.returncode}")

    frame = {}
    ports = {}
    done = False
    for line in result.stdout.splitlines():
        port = re.fullmatch(r"port (\S+) (input|output|bidirect|power|ground) setup (\S+) (\S+) hold (\S+) (\S+)", line)
        reference = re.fullmatch(r"frame (\w+) reference (\S+) max (\S+) min (\S+) pin (\S+) slew (\S+ \S+ \S+ \S+)",
                                 line)
        pin_frame = re.fullmatch(r"pin_frame (\w+) reference (\S+) max (\S+) min (\S+)", line)
        if port:
            ports[port.group(1)] = (port.group(2), *(slack(text, log) for text in port.group(3, 4, 5, 6)))
        elif reference:
            frame[reference.group(1)] = (reference.group(2), float(reference.group(3)), float(reference.group(4)),
                                         reference.group(5), reference.group(6))
        elif pin_frame:
            frame[pin_frame.group(1)] = (pin_frame.group(2), float(pin_frame.group(3)), float(pin_frame.group(4)))
        elif line == "boundary timing done":
            done = True
        elif not (TOOL_LINES.match(line) or line.strip() == ""):
            raise CheckFailure(f"{log.name}: unparsed line: {line}")
    if result.stderr.strip():
        raise CheckFailure(f"{log.name}: openroad wrote to standard error: {result.stderr.strip().splitlines()[0]}")
    if not done or (side != "pin" and not ports):
        raise CheckFailure(f"{log.name}: the session did not finish its report")
    return frame, ports


def slack(text, log):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckFailure(f"{log.name}: unparsed slack {text}")


def compare(revision, corner, mode, flat, model, tolerance):
    rows = {}
    misses = []
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            misses.append(f"{revision} {corner} {mode}: port {name} is missing from the "
                          f"{'flat layout' if name not in flat else 'timing view'}")
            continue
        interface = interface_of(name)
        if interface is None:
            continue
        for index, check in ((1, "setup rise"), (2, "setup fall"), (3, "hold rise"), (4, "hold fall")):
            flat_slack, model_slack = flat[name][index], model[name][index]
            if (mode, interface, check) in NOT_CARRIED:
                row = rows.setdefault((interface, f"{check}, not carried"), {
                    "ports": 0, "worst_flat": None, "worst_model": None, "worst_difference": 0.0, "port": ""})
                row["ports"] += 1
                if flat_slack is not None:
                    row["worst_flat"] = flat_slack if row["worst_flat"] is None else min(row["worst_flat"], flat_slack)
                continue
            row = rows.setdefault((interface, check.split()[0]), {"ports": 0, "worst_flat": None, "worst_model": None,
                                                       "worst_difference": 0.0, "port": ""})
            row["ports"] += check.endswith("rise")
            if (flat_slack is None) != (model_slack is None):
                misses.append(f"{revision} {corner} {mode}: {name} {check} is timed on one side only "
                              f"(flat {flat_slack}, view {model_slack})")
                continue
            if flat_slack is None:
                continue
            difference = model_slack - flat_slack
            for key, value in (("worst_flat", flat_slack), ("worst_model", model_slack)):
                row[key] = value if row[key] is None else min(row[key], value)
            if abs(difference) > abs(row["worst_difference"]):
                row["worst_difference"] = difference
                row["port"] = name
            if abs(difference) > tolerance:
                misses.append(f"{revision} {corner} {mode}: {name} {check} slack flat {flat_slack:.4f} ns, "
                              f"view {model_slack:.4f} ns, apart by {difference * 1000:.1f} ps")
    return rows, misses


def check_revision(args, revision, build, views, pool):
    lib_pins = {corner: liberty_pins(views / f"tsm_{corner}.lib") for corner in args.corners}
    names = [set(pins) for pins in lib_pins.values()]
    if any(one != names[0] for one in names):
        raise CheckFailure(f"{revision}: the corners' timing views have different pins")

    def one(corner, mode):
        wrapper = args.out / f"{revision}_{corner}_wrapper.v"
        frame, flat = run_session(args, "flat", revision, corner, mode, {
            "DB": str(build / "6_final.odb"), "SPEF": str(build / f"6_final_{corner}.spef")})
        if set(frame) != {"core_clk", "ro_clk"}:
            raise CheckFailure(f"{revision} {corner} {mode}: the flat session gave no frame for every clock")
        layout = {"DB": str(build / "6_final.odb"), "SPEF": str(build / f"6_final_{corner}.spef")}
        slews = ";".join(f"{pin} {slews}" for _, _, _, pin, slews in frame.values())
        references = ";".join(f"{clock} {reference}" for clock, (reference, *_) in sorted(frame.items()))
        pin_frame, _ = run_session(args, "pin", revision, corner, mode, dict(
            layout, PIN_SLEWS=slews, REFERENCES=references))
        if set(pin_frame) != set(frame):
            raise CheckFailure(f"{revision} {corner} {mode}: the session with ideal clock pins gave no frame for "
                               f"every clock")
        framing = ";".join(f"{clock} {late} {early} {frame[clock][1]} {frame[clock][2]}"
                           for clock, (_, late, early) in sorted(pin_frame.items()))
        _, model = run_session(args, "model", revision, corner, mode, {
            "LIB": str(views / f"tsm_{corner}.lib"), "WRAPPER": str(wrapper), "FRAME": framing,
            "PIN_SLEWS": slews})
        frame = {clock: (reference, *pin_frame[clock][1:], pin, slews)
                 for clock, (reference, _, _, pin, slews) in frame.items()}
        return frame, flat, model

    for corner in args.corners:
        write_wrapper(lib_pins[corner], args.out / f"{revision}_{corner}_wrapper.v")
    jobs = {(corner, mode): pool.submit(one, corner, mode) for corner in args.corners for mode in args.modes}
    results = {}
    failures = []
    for key, job in jobs.items():
        try:
            results[key] = job.result()
        except CheckFailure as error:
            failures.append(f"{revision}: {error}")
    return results, failures


def main():
    parser = argparse.ArgumentParser(description="port timing of the flat layout against its timing views")
    parser.add_argument("--revision", action="append", nargs=3, metavar=("NAME", "BUILD", "VIEWS"), required=True,
                        help="a revision's name, build folder (6_final.odb and its corner SPEF) and view folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--tolerance-ps", type=float, default=20.0,
                        help="largest difference of a port's slack between the layout and the view")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    frames = []
    rows_out = []
    with ThreadPoolExecutor(args.jobs) as pool:
        for revision, build, views in args.revision:
            try:
                results, revision_failures = check_revision(args, revision, Path(build), Path(views), pool)
            except CheckFailure as error:
                failures.append(str(error))
                continue
            failures.extend(revision_failures)
            for (corner, mode), (frame, flat, model) in sorted(results.items(), key=lambda item: (
                    CORNERS.index(item[0][0]), MODES.index(item[0][1]))):
                tolerance = args.tolerance_ps / 1000.0
                rows, misses = compare(revision, corner, mode, flat, model, tolerance)
                failures.extend(misses)
                for clock, (reference, late, early, _, _) in sorted(frame.items()):
                    frames.append((revision, corner, mode, clock, f"{late:.3f}", f"{early:.3f}", reference))
                for (interface, check), row in sorted(rows.items(), key=lambda item: (
                        [name for name, _ in INTERFACES].index(item[0][0]), item[0][1])):
                    worst = lambda value: "untimed" if value is None else f"{value:.3f}"
                    carried = "not carried" not in check
                    rows_out.append((revision, corner, mode, interface, check, str(row["ports"]),
                                     worst(row["worst_flat"]), worst(row["worst_model"]) if carried else "-",
                                     f"{row['worst_difference'] * 1000:.1f}" if carried else "-",
                                     row["port"] or "-"))

    # one table of the frames and one of the interfaces, in columns
    def table(header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        return ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
                for line in [header, *rows]]

    lines = [f"tolerance {args.tolerance_ps:.0f} ps; slacks in ns are the worst of each interface, the difference "
             f"is the largest of its ports (view less layout)", ""]
    lines += table(("revision", "corner", "mode", "clock", "late_ns", "early_ns", "reference register"), frames)
    lines.append("")
    lines += table(("revision", "corner", "mode", "interface", "check", "ports", "layout_ns", "view_ns", "diff_ps",
                    "port"), rows_out)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more, in {args.out}")
    if failures:
        print(f"boundary timing: FAIL, {len(failures)} misses")
        return 1
    print(f"boundary timing: PASS, {len(rows_out)} interface rows in {args.out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailure as error:
        print(f"FAIL {error}")
        print("boundary timing: FAIL")
        sys.exit(1)
