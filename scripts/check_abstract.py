#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lef_view import layer_spacings  # noqa: E402

DBU = 1000
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopMetal2",)


class CheckFailure(Exception):
    pass


def microns(value):
    return int(round(float(value) * DBU))


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise CheckFailure(f"{path}:{number}: unread SIZE line")
            size = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            section, name, layer = "pin", words[1], None
            pins[name] = {"use": None, "direction": None, "shapes": []}
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "USE" and section == "pin":
            pins[name]["use"] = words[1]
        elif words[0] == "DIRECTION" and section == "pin":
            pins[name]["direction"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if len(words) != 5 or layer is None:
                raise CheckFailure(f"{path}:{number}: unread RECT line")
            box = kdb.Box(*(microns(value) for value in words[1:5]))
            if section == "pin":
                pins[name]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, kdb.Region()).insert(box)
    if size is None or not pins:
        raise CheckFailure(f"{path}: no SIZE or no pins")
    return size, pins, obstructions


def read_die(def_path):
    for line in def_path.read_text().splitlines():
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            left, bottom, right, top = map(int, match.groups())
            return kdb.Box(left, bottom, right, top)
    raise CheckFailure(f"{def_path}: no DIEAREA")


def pin_layers(layer_map):
    numbers = {}
    for line in layer_map.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1] == "PIN,LEFPIN":
            numbers[words[0]] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            numbers[words[1]] = (int(words[2]), int(words[3]))
    return numbers


def edge_of(box, die):
    if box.left == die.left:
        return "west", (box.bottom + box.top) / 2 - die.bottom
    if box.right == die.right:
        return "east", (box.bottom + box.top) / 2 - die.bottom
    if box.top == die.top:
        return "north", (box.left + box.right) / 2 - die.left
    if box.bottom == die.bottom:
        return "south", (box.left + box.right) / 2 - die.left
    return None, None


def main():
    parser = argparse.ArgumentParser(description="the committed abstract against the GDS, the die and the pin order")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF, for the die")
    parser.add_argument("--pin-order", type=Path, required=True)
    parser.add_argument("--layer-map", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--straps-per-net", type=int, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--top", default="tsm")
    args = parser.parse_args()

    failures = []
    size, pins, obstructions = read_lef(args.lef)
    die = read_die(args.def_path)
    if (die.width(), die.height()) != size or (die.left, die.bottom) != (0, 0):
        failures.append(f"LEF size {size[0] / DBU} x {size[1] / DBU} um is not the die {die}")

    # every pin shape stands in the GDS on the same layer and place, as a pin of its own net
    numbers = pin_layers(args.layer_map)
    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        raise CheckFailure(f"{args.gds}: no cell {args.top}")
    gds_pins = {}
    labels = {}
    for layer in ROUTING_LAYERS + CHIP_LAYERS:
        if layer not in numbers or f"{layer}/PIN" not in numbers:
            raise CheckFailure(f"{args.layer_map}: no pin or label layer for {layer}")
        index = layout.find_layer(*numbers[layer])
        if index is not None:
            for shape in top.shapes(index).each():
                net = shape.property(1)
                if shape.is_box() and net is not None:
                    gds_pins.setdefault((layer, str(net)), []).append(shape.box)
        index = layout.find_layer(*numbers[f"{layer}/PIN"])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((layer, shape.text.x, shape.text.y))
    lef_shapes = 0
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape in the LEF")
        for layer, box in pin["shapes"]:
            lef_shapes += 1
            if box not in gds_pins.get((layer, name), []):
                failures.append(f"pin {name}: {layer} {box} has no pin shape of its net there in the GDS")
        if not any(layer == shape_layer and box.contains(kdb.Point(x, y))
                   for layer, x, y in labels.get(name, []) for shape_layer, box in pin["shapes"]):
            failures.append(f"pin {name} has no label in the GDS on one of its shapes")
    gds_shapes = sum(len(boxes) for (layer, net), boxes in gds_pins.items() if net in pins)
    if gds_shapes != lef_shapes or set(net for _, net in gds_pins) - set(pins):
        failures.append(f"the GDS has {gds_shapes} pin shapes of {len(set(net for _, net in gds_pins))} nets, "
                        f"the LEF {lef_shapes} of {len(pins)}")

    # signal pins on the edge, layer and place of the pin order
    with args.pin_order.open() as handle:
        order = {row["name"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    if set(order) != set(pins):
        failures.append(f"pin order and LEF differ in their pins: {sorted(set(order) ^ set(pins))[:5]}")
    for name, pin in sorted(pins.items()):
        if name not in order or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"signal pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, die)
        row = order[name]
        if (edge, layer) != (row["edge"], row["layer"]) or position is None \
                or abs(position / DBU - float(row["position_um"])) > 0.0005:
            failures.append(f"pin {name}: LEF {edge} {layer} {None if position is None else position / DBU} um, "
                            f"pin order {row['edge']} {row['layer']} {row['position_um']} um")

    # supply pins: full-height TopMetal1 straps at the pitch of the integration notes
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        lefts = sorted(box.left for _, box in pin["shapes"])
        pitches = {lefts[index + 1] - lefts[index] for index in range(len(lefts) - 1)}
        if layers != {"TopMetal1"} or len(lefts) != args.straps_per_net or pitches != {microns(args.strap_pitch)}:
            failures.append(f"supply {name}: {len(lefts)} straps on {sorted(layers)} at pitches "
                            f"{sorted(pitch / DBU for pitch in pitches)} um, expected {args.straps_per_net} on "
                            f"TopMetal1 at {args.strap_pitch} um")
        centers = [(box.left + box.right) / 2 - die.left for _, box in pin["shapes"]]
        if name in order and (order[name]["layer"] != "TopMetal1" or
                              abs(float(order[name]["position_um"]) - min(centers) / DBU) > 0.0005):
            failures.append(f"supply {name}: pin order {order[name]['layer']} {order[name]['position_um']} um")

    # each routing layer obstructed over the die but for its pins, which keep a clearance of the layer's
    # narrowest spacing and nothing more; the chip's own layers are left free
    spacings = {layer: microns(value) for layer, value in layer_spacings(args.tech_lef).items()}
    die_region = kdb.Region(die)
    for layer in ROUTING_LAYERS:
        obstruction = obstructions.get(layer, kdb.Region()).merged()
        pin_region = kdb.Region()
        for pin in pins.values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    pin_region.insert(box)
        cleared = pin_region.sized(spacings[layer])
        uncovered = die_region - obstruction - cleared
        if not uncovered.is_empty():
            failures.append(f"{layer}: {uncovered.area() / DBU / DBU:.3f} um2 of the die is neither obstructed nor "
                            f"beside a pin, such as {uncovered.bbox()}")
        if not (obstruction & pin_region).is_empty():
            failures.append(f"{layer}: the obstruction covers pin shapes, such as {(obstruction & pin_region).bbox()}")
        if not (obstruction - die_region).is_empty():
            failures.append(f"{layer}: the obstruction reaches outside the die")
    for layer in CHIP_LAYERS:
        if layer in obstructions or any(shape_layer == layer for pin in pins.values() for shape_layer, _ in pin["shapes"]):
            failures.append(f"{layer} belongs to the chip but the LEF has shapes on it")

    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if failures:
        print(f"abstract: FAIL, {len(failures)} misses")
        return 1
    print(f"abstract: PASS, {len(pins)} pins and {lef_shapes} pin shapes in the GDS and the pin order, "
          f"obstruction on {len(ROUTING_LAYERS)} layers")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckFailure, OSError) as error:
        print(f"FAIL {error}")
        print("abstract: FAIL")
        sys.exit(1)
