#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


# the port timing that flow/handoff.tcl measured in the chip's frame
def read_arcs(path):
    load = None
    derates = {}
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["load"] and len(words) == 2:
            load = float(words[1])
        elif words[:1] == ["derate"] and len(words) == 3:
            derates[frozenset(words[1].split(","))] = float(words[2])
        elif words[:1] == ["port"] and len(words) == 13 and words[4] == "period" and words[6] == "bound" \
                and words[8] == "slack":
            ports[words[1]] = {"direction": words[2], "clock": words[3], "period": float(words[5]),
                               "bound": number(words[7]),
                               "slack": dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"),
                                                 map(number, words[9:13])))}
        else:
            raise ViewError(f"{path}: unread line: {line}")
    late = {derates.get(frozenset({"-late", kind})) for kind in ("-cell_delay", "-net_delay")}
    early = {derates.get(frozenset({"-early", kind})) for kind in ("-cell_delay", "-net_delay")}
    if load is None or len(late) != 1 or len(early) != 1 or None in late | early:
        raise ViewError(f"{path}: no output load, or cell and net derates that differ")
    return load, late.pop(), early.pop(), ports


# setup and hold arcs of an input: how far ahead of, and after, the clock edge at the clock pin the data
# must settle, with late data and an early clock for setup and the reverse for hold, as the block is timed
def constraint(port, check, edge):
    if port["direction"] != "input":
        raise ViewError(f"a {check} arc on output {port}")
    if check == "setup":
        slack = port["slack"][f"max_{edge}"]
        if slack is None:
            return None
        return (port["bound"] if port["bound"] is not None else port["period"]) - slack
    slack = port["slack"][f"min_{edge}"]
    return None if slack is None else -slack


# an output's clock-to-output delay at the constraint's load, without derate: the chip derates the view's
# delay arcs as it derates any cell, so the late and early arrivals are each taken back by their derate
def output_delay(port, edge, late_derate, early_derate):
    late = port["slack"][f"max_{edge}"]
    early = port["slack"][f"min_{edge}"]
    if late is None or early is None:
        return None
    return ((port["period"] - late) / late_derate + early / early_derate) / 2


def interpolate(indices, values, point):
    if len(indices) != len(values) or len(indices) < 2:
        raise ViewError("a delay table whose index and values differ in length")
    for index in range(len(indices) - 1):
        if point <= indices[index + 1] or index == len(indices) - 2:
            low, high = indices[index], indices[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def rewrite(model, load, late_derate, early_derate, ports):
    output = []
    stack = []
    pin = None
    direction = None
    timing = None
    index = None
    done = set()
    for line in model.read_text().splitlines():
        opening = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if opening:
            stack.append(opening.group(1))
            if opening.group(1) == "pin":
                pin = opening.group(2)
                direction = None
            elif opening.group(1) == "timing":
                timing = {"pin": pin}
            output.append(line)
            continue
        if re.match(r"\s*\}\s*$", line):
            if not stack:
                raise ViewError("unbalanced braces in the model")
            group = stack.pop()
            if group == "timing":
                if "done" not in timing and timing.get("type") in ("setup_rising", "hold_rising", "rising_edge"):
                    raise ViewError(f"arc {timing.get('type')} of {timing['pin']} has no values")
                timing = None
            elif group == "pin":
                pin = None
            output.append(line)
            continue
        pin_direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if pin_direction and stack and stack[-1] == "pin":
            direction = pin_direction.group(1)
        # an output's own capacitance is the block's wire, which its delay arcs already hold
        capacitance = re.match(r"(\s*capacitance\s*:\s*)([\d.]+)(\s*;.*)", line)
        if capacitance and stack and stack[-1] == "pin" and direction == "output":
            output.append(capacitance.group(1) + "0.0000" + capacitance.group(3))
            continue
        attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and timing is not None:
            timing["related" if attribute.group(1) == "related_pin" else "type"] = attribute.group(2)
        index_line = re.match(r'\s*index_1\("([^"]*)"\);', line)
        if index_line:
            index = [float(value) for value in index_line.group(1).split(",")]
        values = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        if values and timing is not None and stack and stack[-1] in (
                "rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            kind = timing.get("type")
            name = timing["pin"]
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    output.append(line)
                    continue
                raise ViewError(f"arc {kind} of {name} is not one that the view carries")
            if name not in ports:
                raise ViewError(f"the model has an arc of {name}, which has no port timing")
            port = ports[name]
            if timing.get("related") != port["clock"]:
                raise ViewError(f"arc of {name} relates to {timing.get('related')}, its port to {port['clock']}")
            edge = "rise" if stack[-1] in ("rise_constraint", "cell_rise") else "fall"
            if kind == "rising_edge":
                target = output_delay(port, edge, late_derate, early_derate)
                table = [float(value) for value in values.group(2).split(",")]
                if target is None or index is None:
                    raise ViewError(f"output {name} has an arc but no port timing, or its table no index")
                shift = target - interpolate(index, table, load)
                text = ",".join(f"{value + shift:.5f}" for value in table)
            else:
                value = constraint(port, kind.split("_")[0], edge)
                if value is None:
                    raise ViewError(f"input {name} has a {kind} arc but its port is not timed so")
                text = f"{value:.5f}"
            output.append(values.group(1) + text + values.group(3))
            timing["done"] = True
            done.add((name, kind, edge))
            continue
        output.append(line)
    if stack:
        raise ViewError("unbalanced braces in the model")

    # every timed port got its arcs; a bounded asynchronous input keeps only the release that the model
    # checks, because its assertion reaches no check of the block's own clock
    for name, port in ports.items():
        if port["bound"] is not None:
            if not any(key[0] == name for key in done):
                raise ViewError(f"bounded input {name} has no arc in the model")
            continue
        for edge in ("rise", "fall"):
            if port["direction"] == "output":
                wanted = [("rising_edge", output_delay(port, edge, late_derate, early_derate))]
            else:
                wanted = [("setup_rising", constraint(port, "setup", edge)),
                          ("hold_rising", constraint(port, "hold", edge))]
            for kind, value in wanted:
                if value is not None and (name, kind, edge) not in done:
                    raise ViewError(f"port {name} is timed ({kind}, {edge}) but the model has no such arc")
    return output


def main():
    parser = argparse.ArgumentParser(description="the block's timing view from the tool's model and its port timing")
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--arcs", type=Path, required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        load, late_derate, early_derate, ports = read_arcs(args.arcs)
        lines = rewrite(args.model, load, late_derate, early_derate, ports)
    except ViewError as error:
        print(f"timing view: {error}", file=sys.stderr)
        return 1
    temporary = args.out.with_suffix(".tmp")
    temporary.write_text(f"/* {args.header} */\n" + "\n".join(lines) + "\n")
    temporary.rename(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
