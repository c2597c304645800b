#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "tsm"
CHAINS = 9
CORE_CHAINS = 8
CLOCK_GATE = "sg13g2_slgcp_1"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SYNCHRONIZERS = ("u_core_reset", "u_readout_reset")
MARGIN_CYCLES = 200
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = {"A", "CLK"}


class CheckFailure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        raise CheckFailure(f"{command[0]} exited with {result.returncode}, log in {log}")


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckFailure(f"tool {name} not found")


def write_netlist(database, build):
    require_tool("openroad")
    if not database.is_file():
        raise CheckFailure(f"database {database} not found")
    netlist = build / "netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], build / "write_netlist.log", 300)
    return netlist


# instances as {name: (cell, {pin: net})}, and assign statements as {left: right}
def parse_netlist(netlist):
    text = netlist.read_text()
    body = re.search(rf"^module\s+{TOP}\b.*?^endmodule", text, re.M | re.S)
    if body is None:
        raise CheckFailure(f"no module {TOP} in {netlist}")
    instances = {}
    aliases = {}
    for statement in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body.group(0), re.M | re.S):
        cell, name, pins = statement.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins)}
        instances[plain(name)] = (cell, connections)
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body.group(0), re.M):
        aliases[plain(left)] = plain(right)
    if not instances:
        raise CheckFailure(f"no instances read from {netlist}")
    return instances, aliases


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                drivers[net] = (name, pin)
    return drivers


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


# walks a net back through buffers and inverters to the scan flop or port that drives it
def source_of(net, instances, aliases, drivers):
    inverted = False
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            return None, net, inverted
        name, pin = drivers[net]
        cell, pins = instances[name]
        if is_scan_flop(pins) and pin == "Q":
            return name, net, inverted
        if re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in pins:
            net = pins["A"]
        elif cell.startswith("sg13g2_inv") and "A" in pins:
            net = pins["A"]
            inverted = not inverted
        else:
            raise CheckFailure(f"scan path runs through {cell} {name}, which is neither a buffer nor a scan flop")
    raise CheckFailure(f"scan path at {net} does not end")


def clock_port(pins, instances, aliases, drivers):
    net = pins["CLK"]
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            return net
        cell, driver_pins = instances[drivers[net][0]]
        inputs = [driver_pins[pin] for pin in CLOCK_INPUTS if pin in driver_pins]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


# every chain from its scan_out port back to scan_in, listed from the scan_in end
def trace_chains(instances, aliases):
    drivers = drivers_of(instances)
    chains = []
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_out[{index}]"
        while True:
            flop, net, inverted = source_of(net, instances, aliases, drivers)
            inversions += inverted
            if flop is None:
                break
            if flop in flops:
                raise CheckFailure(f"chain {index} loops at {flop}")
            flops.append(flop)
            net = instances[flop][1]["SCD"]
        if net != f"scan_in[{index}]":
            raise CheckFailure(f"chain {index} starts at net {net}, not at port scan_in[{index}]")
        flops.reverse()
        clocks = {clock_port(instances[flop][1], instances, aliases, drivers) for flop in flops}
        chains.append({"flops": flops, "inverted": inversions % 2 == 1, "clocks": clocks})
    return chains


def read_chain_report(report):
    if not report.is_file():
        raise CheckFailure(f"chain report {report} not found")
    chains = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)", line.strip())
        if match is None:
            raise CheckFailure(f"unparsed line in {report}: {line}")
        index, clock, length, first, last = match.groups()
        chains[int(index)] = {"clock": clock, "length": int(length), "first": plain(first), "last": plain(last)}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckFailure(f"{report} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# behavioural models of the netlist's cells from the kit's Liberty; the clock gate has an own model
def cell_models(instances, build):
    require_tool("yosys")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    if not liberty.is_file():
        raise CheckFailure(f"Liberty {liberty} not found")
    wanted = {cell for cell, _ in instances.values()} - {CLOCK_GATE, SRAM}
    text = liberty.read_text()
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
    kept = []
    found = set()
    first = pattern.search(text)
    kept.append(text[:first.start()])
    match = first
    while match:
        depth = 0
        position = match.end() - 1
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        if match.group(1) in wanted:
            kept.append(text[match.start():position + 1] + "\n")
            found.add(match.group(1))
        match = pattern.search(text, position + 1)
    kept.append("}\n")
    missing = wanted - found
    if missing:
        raise CheckFailure(f"no Liberty model for {' '.join(sorted(missing))}")
    reduced = build / "cells.lib"
    reduced.write_text("".join(kept))
    models = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty {reduced}; write_verilog -noattr {models}"], build / "cells.log", 120)
    return models


# Verilog keeps nets and instances in one name space and Verilator stops on a clash, so a clashing
# instance is renamed in a copy for the simulation
def separate_names(netlist, instances, build):
    text = netlist.read_text()
    wires = {plain(name) for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)}
    clashes = sorted(wires & set(instances))
    if not clashes:
        return netlist, clashes
    for name in clashes:
        simple = re.fullmatch(r"\w+", name) is not None
        escaped = re.escape(name if simple else f"\\{name} ")
        renamed = f"{name}_instance " if simple else f"\\{name}_instance "
        text, count = re.subn(rf"^(\s*{re.escape(instances[name][0])}\s+){escaped}(\s*\()",
                              lambda match: match.group(1) + renamed + match.group(2), text, flags=re.M)
        if count != 1:
            raise CheckFailure(f"instance {name} not renamed")
    copy = build / "netlist_simulated.v"
    copy.write_text(text)
    return copy, clashes


def simulate(netlist, models, build, cycles, seed):
    require_tool("verilator")
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [ROOT / "scripts/scan_shift_tb.sv", netlist, models, ROOT / "scripts/sg13g2_slgcp_1.v",
               sram_dir / f"{SRAM}.v", sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for source in sources:
        if not Path(source).is_file():
            raise CheckFailure(f"source {source} not found")
    objects = build / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-Mdir", str(objects)]
        + [str(source) for source in sources], build / "verilator.log", 600)
    log = build / "simulation.log"
    run([str(objects / "Vscan_shift_tb"), f"+cycles={cycles}", f"+seed={seed}"], log, 300)
    return log


# {chain: (inputs, outputs)} as lists of bits by cycle
def read_simulation(log):
    inputs = {index: {} for index in range(CHAINS)}
    outputs = {index: {} for index in range(CHAINS)}
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"(core|ro) (\d+) in ([01]+) out ([01]+)", line)
        if match:
            domain, cycle, bits_in, bits_out = match.groups()
            indices = [CHAINS - 1] if domain == "ro" else list(range(CORE_CHAINS - 1, -1, -1))
            if len(bits_in) != len(indices) or len(bits_out) != len(indices):
                raise CheckFailure(f"unparsed line in {log}: {line}")
            for position, index in enumerate(indices):
                inputs[index][int(cycle)] = int(bits_in[position])
                outputs[index][int(cycle)] = int(bits_out[position])
        elif line == "done":
            done = True
        elif line.startswith("sram access port "):
            raise CheckFailure(f"an SRAM was accessed during the shift: {line}")
        elif not re.match(r"- (Verilator:|S i m u l a t i o n|\S+:\d+: Verilog \$finish)", line):
            raise CheckFailure(f"unparsed line in {log}: {line}")
    if not done:
        raise CheckFailure(f"simulation did not finish, log in {log}")
    result = {}
    for index in range(CHAINS):
        cycles = len(inputs[index])
        if sorted(inputs[index]) != list(range(cycles)):
            raise CheckFailure(f"chain {index}: cycles missing from {log}")
        result[index] = ([inputs[index][cycle] for cycle in range(cycles)],
                         [outputs[index][cycle] for cycle in range(cycles)])
    return result


def mismatches(inputs, outputs, delay, inverted):
    return sum(1 for cycle in range(delay, len(outputs)) if outputs[cycle] != inputs[cycle - delay] ^ inverted)


def measured_delay(inputs, outputs, inverted):
    for delay in range(1, len(outputs) - MARGIN_CYCLES // 2):
        if mismatches(inputs, outputs, delay, inverted) == 0:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of the netlist")
    parser.add_argument("--db", type=Path, help="database after scan stitching")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate in place of one written from --db")
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the stitching step")
    parser.add_argument("--out", type=Path, required=True, help="build folder of this check")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    failures = []
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist is not None:
            if not args.netlist.is_file():
                raise CheckFailure(f"netlist {args.netlist} not found")
            netlist = args.netlist
        elif args.db is not None:
            netlist = write_netlist(args.db.resolve(), args.out.resolve())
        else:
            raise CheckFailure("neither --db nor --netlist given")
        report = read_chain_report(args.chains)
        instances, aliases = parse_netlist(netlist)

        # structure against the stitching report
        chains = trace_chains(instances, aliases)
        scan_flops = {name for name, (_, pins) in instances.items() if is_scan_flop(pins)}
        in_chains = [flop for chain in chains for flop in chain["flops"]]
        if len(in_chains) != len(set(in_chains)):
            failures.append("a scan flop stands in two chains")
        # free spare flops join a chain only when a change takes them into use
        spares_outside = {flop for flop in scan_flops - set(in_chains) if flop.startswith("spare_c")}
        outside = scan_flops - set(in_chains) - spares_outside
        if spares_outside:
            print(f"spare flops in no chain: {len(spares_outside)}")
        if outside:
            failures.append(f"{len(outside)} scan flops in no chain, such as {sorted(outside)[0]}")
        for index, chain in enumerate(chains):
            expected = report[index]
            clock = "core_clk" if index < CORE_CHAINS else "ro_clk"
            if chain["clocks"] != {clock} or expected["clock"] != clock:
                failures.append(f"chain {index} clocked by {sorted(map(str, chain['clocks']))}, report "
                                f"{expected['clock']}, expected {clock}")
            if len(chain["flops"]) != expected["length"]:
                failures.append(f"chain {index} has {len(chain['flops'])} flops in the netlist, "
                                f"the report gives {expected['length']}")
            if chain["flops"] and (chain["flops"][0] != expected["first"] or chain["flops"][-1] != expected["last"]):
                failures.append(f"chain {index} runs from {chain['flops'][0]} to {chain['flops'][-1]}, "
                                f"the report gives {expected['first']} to {expected['last']}")

        # reset synchronizer flops and their places in the chains
        positions = {}
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"], start=1):
                positions[flop] = (index, position)
        synchronizer_flops = {}
        for synchronizer in SYNCHRONIZERS:
            for stage in ("first_stage", "second_stage"):
                names = [name for name in scan_flops if name.startswith(f"{synchronizer}.{stage}")]
                if len(names) != 1:
                    failures.append(f"{synchronizer}.{stage}: {len(names)} scan flops found, expected 1")
                    continue
                synchronizer_flops[names[0]] = positions.get(names[0])
                if positions.get(names[0]) is None:
                    failures.append(f"{names[0]} is in no chain")

        # shift
        longest = max(len(chain["flops"]) for chain in chains)
        cycles = max(longest, max(entry["length"] for entry in report.values())) + MARGIN_CYCLES
        models = cell_models(instances, args.out)
        simulated, clashes = separate_names(netlist, instances, args.out)
        if clashes:
            print(f"note: {len(clashes)} instances share their names with nets ({', '.join(clashes[:4])}), "
                  f"renamed for the simulation")
        log = simulate(simulated, models, args.out, cycles, args.seed)
        traces = read_simulation(log)
        print(f"{'chain':>5} {'clock':>8} {'report':>6} {'netlist':>7} {'shifted':>7} {'errors':>6}")
        for index, chain in enumerate(chains):
            inputs, outputs = traces[index]
            length = report[index]["length"]
            errors = mismatches(inputs, outputs, length, chain["inverted"])
            delay = measured_delay(inputs, outputs, chain["inverted"])
            print(f"{index:>5} {report[index]['clock']:>8} {length:>6} {len(chain['flops']):>7} "
                  f"{str(delay) if delay is not None else 'none':>7} {errors:>6}")
            if errors:
                failures.append(f"chain {index}: {errors} of {len(outputs) - length} bits differ from scan_in "
                                f"delayed by {length} cycles")
            if delay is None:
                failures.append(f"chain {index}: scan_out follows scan_in at no single delay, expected {length}")
            elif delay != length:
                failures.append(f"chain {index}: scan_out follows scan_in after {delay} cycles, expected {length}")
            # every flop of an intact chain carried the bits that came out whole
            carried = set(inputs[:len(inputs) - length])
            if carried != {0, 1}:
                failures.append(f"chain {index}: the pattern that came out holds only {sorted(carried)}")
        for flop, place in sorted(synchronizer_flops.items()):
            if place is None:
                continue
            index, position = place
            inputs, outputs = traces[index]
            seen = set(inputs[:len(inputs) - position])
            intact = mismatches(inputs, outputs, report[index]["length"], chains[index]["inverted"]) == 0
            print(f"{flop}: chain {index} position {position}, carried {sorted(seen)}, "
                  f"{'pattern intact' if intact else 'pattern broken'}")
            if seen != {0, 1} or not intact:
                failures.append(f"{flop} did not carry both a 0 and a 1 intact")
    except CheckFailure as error:
        failures.append(str(error))

    elapsed = time.time() - start
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print(f"FAIL scan shift: {len(failures)} problems ({elapsed:.0f} s)")
        return 1
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"PASS scan shift: {CHAINS} chains, {total} flops, every pattern intact, no reset while shifting "
          f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
