#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

DBU = 1000


class ViewError(Exception):
    pass


def microns(value):
    return int(round(float(value) * DBU))


# the narrowest spacing of each routing layer, from its SPACING or the first entry of its SPACINGTABLE
def layer_spacings(tech_lef):
    spacings = {}
    layer = None
    table = False
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            table = False
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) >= 2 and words[1] != "TABLE":
            spacings.setdefault(layer, float(words[1]))
        elif layer and words[:1] == ["SPACINGTABLE"]:
            table = True
        elif layer and table and words[:1] == ["WIDTH"] and len(words) >= 3:
            spacings.setdefault(layer, float(words[2]))
            table = False
    return spacings


# pin shapes by layer, the die size, and the lines before the obstruction
def read_abstract(path):
    lines = path.read_text().splitlines()
    pins = {}
    size = None
    layer = None
    in_pin = False
    head = []
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            tail_start = number
            break
        head.append(line)
        if words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
            size = (microns(words[1]), microns(words[3]))
        elif words[:1] == ["PIN"]:
            in_pin = True
        elif words[:1] == ["END"] and in_pin and len(words) == 2:
            in_pin = False
            layer = None
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise ViewError(f"{path}:{number + 1}: unread pin shape: {line.strip()}")
            box = kdb.Box(*(microns(value) for value in words[1:5]))
            pins.setdefault(layer, kdb.Region()).insert(box)
    else:
        raise ViewError(f"{path}: no obstruction")
    if size is None:
        raise ViewError(f"{path}: no SIZE")

    obstructed = []
    for number in range(tail_start + 1, len(lines)):
        line = lines[number]
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            obstructed.append(words[1])
        elif words[:1] == ["END"]:
            return head, pins, size, obstructed, lines[number + 1:]
        elif words[:1] != ["RECT"]:
            raise ViewError(f"{path}: unread obstruction line: {line.strip()}")
    raise ViewError(f"{path}: the obstruction has no end")


def main():
    parser = argparse.ArgumentParser(description="the block's abstract with each pin cleared of its obstruction")
    parser.add_argument("--abstract", type=Path, required=True, help="write_abstract_lef output")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        spacings = layer_spacings(args.tech_lef)
        head, pins, size, obstructed, tail = read_abstract(args.abstract)
        missing = [layer for layer in obstructed if layer not in spacings]
        if missing:
            raise ViewError(f"no spacing for {', '.join(missing)} in {args.tech_lef}")
    except ViewError as error:
        print(f"abstract view: {error}", file=sys.stderr)
        return 1

    # each layer is obstructed over the whole die but for its pins, each cleared by the layer's
    # narrowest spacing, so that a chip wire reaches the pin without meeting the obstruction; any other
    # metal of the block lies at least that far from a pin and stays covered
    die = kdb.Region(kdb.Box(0, 0, *size))
    text = [f"# {args.header}"] + head + ["  OBS"]
    for layer in obstructed:
        clearance = microns(spacings[layer])
        cleared = pins.get(layer, kdb.Region()).sized(clearance)
        covered = (die - cleared).merged()
        text.append(f"    LAYER {layer} ;")
        rectangles = []
        for polygon in covered.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
            box = polygon.bbox()
            if not polygon.is_box():
                print(f"abstract view: a piece of the {layer} obstruction is not a rectangle", file=sys.stderr)
                return 1
            rectangles.append((box.bottom, box.left, box.right, box.top))
        for bottom, left, right, top in sorted(rectangles):
            text.append(f"      RECT {left / DBU:.3f} {bottom / DBU:.3f} {right / DBU:.3f} {top / DBU:.3f} ;")
    text += ["  END", *tail, ""]
    temporary = args.out.with_suffix(".tmp")
    temporary.write_text("\n".join(text))
    temporary.rename(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
