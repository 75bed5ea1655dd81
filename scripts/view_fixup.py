#!/usr/bin/env python3
"""Rewrite the abstract LEF and the Liberty models of make views where the tools cannot write them."""

import argparse
import gzip
import re
import sys
from decimal import Decimal
from pathlib import Path


class Unusable(Exception):
    pass


def text(value):
    return format(value.normalize(), "f") if value != 0 else "0"


# LEF

def outline_rectangles(points):
    """Split a rectilinear outline into horizontal slabs, merging slabs of the same span."""
    if len(points) < 4:
        raise Unusable(f"outline {points} has fewer than four corners")
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2 or x1 == x2:
            raise Unusable(f"outline edge ({x1} {y1}) to ({x2} {y2}) is not horizontal or vertical")
    levels = sorted({y for _, y in points})
    rectangles = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            below = next((r for r in rectangles if r[3] == bottom and r[0] == left and r[2] == right), None)
            if below:
                rectangles[rectangles.index(below)] = (left, below[1], right, top)
            else:
                rectangles.append((left, bottom, right, top))
    return rectangles


def clip(rect, rectangles):
    x1, y1, x2, y2 = rect
    pieces = []
    for left, bottom, right, top in rectangles:
        piece = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            pieces.append(piece)
    return pieces


def fix_lef(path, outline, dbu):
    scale = Decimal(dbu)
    points = [(Decimal(x) / scale, Decimal(y) / scale) for x, y in zip(outline[0::2], outline[1::2])]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    rectangles = outline_rectangles(points)
    lines = path.read_text().splitlines()
    result = []
    in_obstructions = False
    layer = None
    shapes = []
    clipped = 0
    dropped = 0
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not in_obstructions:
            result.append(line)
            if words == ["OBS"]:
                in_obstructions = True
            continue
        if words and words[0] in ("LAYER", "END") and layer is not None:
            if shapes:
                result.append(layer)
                result.extend(shapes)
            else:
                dropped += 1
            layer = None
            shapes = []
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = line
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            indent = line[:len(line) - len(line.lstrip())]
            rect = tuple(Decimal(value) for value in words[1:])
            for piece in clip(rect, rectangles):
                shapes.append(f"{indent}RECT  {' '.join(text(value) for value in piece)} ;")
            clipped += 1
        elif words == ["END"]:
            result.append(line)
            in_obstructions = False
        else:
            raise Unusable(f"{path}:{number}: cannot clip '{line.strip()}' in the obstructions")
    if in_obstructions:
        raise Unusable(f"{path} ends inside OBS")
    if clipped == 0:
        raise Unusable(f"{path} has no obstruction to clip")
    path.write_text("\n".join(result) + "\n")
    print(f"{path.name}: {clipped} obstructions clipped to the {len(rectangles)} rectangles of the outline, "
          f"{dropped} layer{'' if dropped == 1 else 's'} left without one")


# Liberty

VOLTAGE_MAP = re.compile(r'^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)\s*;')
GROUP = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')


def platform_voltages(libraries, names):
    found = {}
    for library in libraries:
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as liberty:
            for line in liberty:
                if line.lstrip().startswith("cell"):
                    break
                match = VOLTAGE_MAP.match(line)
                if match:
                    found.setdefault(match.group(1), {}).setdefault(Decimal(match.group(2)), []).append(library.name)
    voltages = {}
    for name in names:
        values = found.get(name)
        if not values:
            raise Unusable(f"no platform library of the corner has a voltage_map for {name}")
        if len(values) > 1:
            listing = ", ".join(f"{text(value)} V in {files[0]}" for value, files in values.items())
            raise Unusable(f"the platform libraries disagree on {name}: {listing}")
        voltages[name] = next(iter(values))
    return voltages


def fix_liberty(path, power, ground, libraries):
    voltages = platform_voltages(libraries, [power, ground])
    supplies = {power: "primary_power", ground: "primary_ground"}
    lines = path.read_text().splitlines()
    result = []
    depth = 0
    skipping = None
    nominal = None
    replaced = []
    related = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        group = GROUP.match(line)
        opens = line.count("{")
        closes = line.count("}")
        if skipping is not None:
            if group or not (re.match(r"(direction|capacitance)\s*:", stripped) or stripped == "}"):
                raise Unusable(f"{path}:{number}: supply pin {skipping} carries '{stripped}'")
            depth += opens - closes
            if depth == 2:
                skipping = None
            continue
        if depth == 1 and stripped.startswith(("voltage_map", "pg_pin")):
            raise Unusable(f"{path}:{number}: the model already has '{stripped}'")
        if depth == 1 and stripped.startswith("nom_voltage"):
            nominal = Decimal(stripped.split(":")[1].strip(" ;"))
            result.append(line)
            indent = line[:len(line) - len(line.lstrip())]
            for name in (power, ground):
                result.append(f"{indent}voltage_map ({name}, {text(voltages[name])});")
            depth += opens - closes
            continue
        if group and group.group(2) == "pin" and depth == 2 and group.group(3) in supplies:
            name = group.group(3)
            indent = group.group(1)
            result += [f'{indent}pg_pin("{name}") {{', f"{indent}  voltage_name : {name};",
                       f"{indent}  pg_type : {supplies[name]};", f"{indent}}}"]
            replaced.append(name)
            skipping = name
            depth += opens - closes
            continue
        result.append(line)
        if group and group.group(2) == "pin" and depth in (2, 3):
            indent = group.group(1) + "  "
            result += [f"{indent}related_power_pin : {power};", f"{indent}related_ground_pin : {ground};"]
            related += 1
        depth += opens - closes
        if depth < 0:
            raise Unusable(f"{path}:{number}: unbalanced brace")
    if depth != 0 or skipping is not None:
        raise Unusable(f"{path} ends inside a group")
    if nominal is None:
        raise Unusable(f"{path} has no nom_voltage at library level")
    if nominal != voltages[power]:
        raise Unusable(f"{path} has nom_voltage {text(nominal)}, the platform's {power} is {text(voltages[power])} V")
    if sorted(replaced) != sorted(supplies):
        raise Unusable(f"{path} has supply pins {replaced}, expected {power} and {ground}")
    path.write_text("\n".join(result) + "\n")
    print(f"{path.name}: {power} {text(voltages[power])} V and {ground} {text(voltages[ground])} V as pg_pins, "
          f"related supplies on {related} signal pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef", help="clip the obstructions of an abstract to the die outline")
    lef.add_argument("path", type=Path)
    lef.add_argument("--outline", nargs="+", required=True, type=int, help="die outline corners in database units, x y in turn")
    lef.add_argument("--dbu", required=True, type=int, help="database units per um")
    liberty = views.add_parser("liberty", help="turn the supply pins of a model into pg_pins")
    liberty.add_argument("path", type=Path)
    liberty.add_argument("--power", required=True)
    liberty.add_argument("--ground", required=True)
    liberty.add_argument("--libraries", nargs="+", required=True, type=Path,
                         help="platform Liberty files of the model's corner, for the voltage_map")
    arguments = parser.parse_args()
    try:
        if arguments.view == "lef":
            if len(arguments.outline) % 2:
                raise Unusable("the outline has an odd number of coordinates")
            fix_lef(arguments.path, arguments.outline, arguments.dbu)
        else:
            fix_liberty(arguments.path, arguments.power, arguments.ground, arguments.libraries)
    except (Unusable, OSError, ArithmeticError) as error:
        print(f"view_fixup: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
