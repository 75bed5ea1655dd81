#!/usr/bin/env python3
"""Hand-off views of one layout against the database they were written from."""

import argparse
import difflib
import re
import sys
from pathlib import Path

TOP = "linnet_htv"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# core clock period of each grade in ps
GRADES = {"800": 1250.0, "900": 1111.0}

# Pin plan of flow/pins.tcl, first match wins
PIN_PLAN = [
    (r"s_axis_.*|verdict_.*", "west"),
    (r"preq_.*|clk|rst_n|scan_en|test_mode", "notch west"),
    (r"pret_.*", "notch south"),
    (r"ring_.*|scan_(in|out)\[1[45]\]", "south"),
    (r"scan_(in|out)\[([0-9]|1[0-3])\]", "north"),
]
EDGE_LAYER = {"west": "M4", "east": "M4", "notch west": "M4",
              "south": "M5", "north": "M5", "notch south": "M5"}

# The port gating ANDs every valid and ready with the reset synchronizer output, which test_mode
# bypasses, so these inputs reach outputs without a register when test_mode is not held at 0.
GATING_INPUTS = {"rst_n", "ring_rst_n", "test_mode"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def ok(self, view, message):
        print(f"{view:<9} ok    {message}")

    def fail(self, view, message):
        print(f"{view:<9} FAIL  {message}")
        self.failures += 1

    def note(self, view, message):
        print(f"{view:<9} note  {message}")

    def expect(self, condition, view, message):
        if condition:
            self.ok(view, message)
        else:
            self.fail(view, message)

    def listed(self, view, problems, message, limit=12):
        """One ok line, or one FAIL line for each problem up to a limit."""
        if not problems:
            self.ok(view, message)
            return
        for problem in problems[:limit]:
            self.fail(view, problem)
        if len(problems) > limit:
            print(f"{view:<9} FAIL  and {len(problems) - limit} more like these")
            self.failures += len(problems) - limit


def expand_bus(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def unescape(name):
    return name.replace("\\", "")


# database

def read_database(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    facts = {"env": set(), "period": {}, "mean": {}, "terms": {}, "complete": False}
    term = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("corner", "database", "block"):
            facts[key] = words[1]
        elif key == "env":
            facts["env"].add(words[1])
        elif key == "period":
            facts["period"][words[1]] = float(words[2])
        elif key == "mean_arrival":
            facts["mean"][words[1]] = float(words[2])
        elif key == "dbu":
            facts["dbu"] = int(words[1])
        elif key == "die":
            values = [int(value) for value in words[1:]]
            facts["die"] = list(zip(values[0::2], values[1::2]))
        elif key == "bterm":
            term = {"direction": words[2], "type": words[3], "shapes": []}
            facts["terms"][words[1]] = term
        elif key == "shape" and term is not None:
            term["shapes"].append((words[1], *map(int, words[2:6])))
        elif key == "end":
            facts["complete"] = True
        else:
            raise Unreadable(f"{path}:{number}: unexpected line '{line}'")
    if not facts["complete"]:
        raise Unreadable(f"{path} ends early, the database session did not finish")
    for key in ("block", "dbu", "die"):
        if key not in facts:
            raise Unreadable(f"{path} has no {key} line")
    return facts


def l_outline(points):
    """Width, height and notch corner of an L whose notch is at the north-east corner."""
    corners = set(points)
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)
    inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
    if len(corners) != 6 or len(inner) != 1:
        return None
    notch_x, notch_y = inner[0]
    expected = {(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)}
    if corners != expected:
        return None
    return width, height, notch_x, notch_y


def edges_of(rect, outline):
    width, height, notch_x, notch_y = outline
    x1, y1, x2, y2 = rect
    found = []
    if x1 == 0:
        found.append("west")
    if y1 == 0:
        found.append("south")
    if y2 == height and x2 <= notch_x:
        found.append("north")
    if x2 == width and y2 <= notch_y:
        found.append("east")
    if x2 == notch_x and y1 >= notch_y:
        found.append("notch west")
    if y2 == notch_y and x1 >= notch_x:
        found.append("notch south")
    return found


def inside_l(rect, outline):
    width, height, notch_x, notch_y = outline
    x1, y1, x2, y2 = rect
    in_box = x1 >= 0 and y1 >= 0 and x2 <= width and y2 <= height
    in_notch = x2 > notch_x and y2 > notch_y
    return in_box and not in_notch


def planned_edge(name):
    for pattern, edge in PIN_PLAN:
        if re.fullmatch(pattern, name):
            return edge
    return None


# LEF

def read_lef(path, dbu):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lef = {"pins": {}, "obstructions": [], "macro": None}
    scale = None
    state = []
    pin = None
    layer = None

    def coordinate(text, number):
        value = float(text) * dbu
        if abs(value - round(value)) > 1e-6:
            raise Unreadable(f"{path}:{number}: {text} is off the database grid")
        return round(value)

    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        where = state[-1] if state else "library"
        if where == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END") and len(words) <= 3:
                continue
            if key == "UNITS":
                state.append("units")
            elif key == "MACRO":
                if lef["macro"] is not None:
                    raise Unreadable(f"{path}:{number}: a second MACRO")
                lef["macro"] = words[1]
                state.append("macro")
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{raw.strip()}'")
        elif where == "units":
            if key == "DATABASE" and words[1] == "MICRONS":
                scale = int(words[2])
            elif key == "END":
                state.pop()
        elif where == "macro":
            if key == "FOREIGN":
                lef["foreign"] = (words[1], float(words[2]), float(words[3])) if len(words) >= 4 else (words[1], 0.0, 0.0)
            elif key == "CLASS":
                lef["class"] = words[1]
            elif key == "ORIGIN":
                lef["origin"] = (float(words[1]), float(words[2]))
            elif key == "SIZE":
                lef["size"] = (coordinate(words[1], number), coordinate(words[3], number))
            elif key in ("SYMMETRY", "SITE", "PROPERTY"):
                continue
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                lef["pins"][unescape(words[1])] = pin
                state.append("pin")
            elif key == "OBS":
                state.append("obs")
            elif key == "END":
                state.pop()
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{raw.strip()}' in the macro")
        elif where == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key in ("SHAPE",) or key.startswith("ANTENNA"):
                continue
            elif key == "PORT":
                state.append("port")
            elif key == "END":
                state.pop()
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{raw.strip()}' in a pin")
        elif where in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(coordinate(value, number) for value in words[1:5])
                if where == "port":
                    pin["shapes"].append((layer, *rect))
                else:
                    lef["obstructions"].append((layer, *rect))
            elif key == "END":
                state.pop()
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{raw.strip()}' in a shape list")
    if lef["macro"] is None or state:
        raise Unreadable(f"{path} has no complete MACRO")
    if scale is None:
        raise Unreadable(f"{path} has no DATABASE MICRONS")
    return lef


def check_lef(report, path, database):
    dbu = database["dbu"]
    lef = read_lef(path, dbu)
    block = database["block"]
    outline = l_outline(database["die"])
    if outline is None:
        report.fail("lef", f"the database die {database['die']} is not an L with its notch at the north-east corner")
        return
    width, height, notch_x, notch_y = outline

    def um(value):
        return f"{value / dbu:.3f}"

    report.expect(lef["macro"] == block, "lef", f"macro {lef['macro']} is the database block {block}")
    report.expect(lef.get("class") == "BLOCK", "lef", f"class {lef.get('class')} is BLOCK")
    origin = lef.get("origin", (0.0, 0.0))
    foreign = lef.get("foreign", (None, 0.0, 0.0))
    report.expect(origin == (0.0, 0.0) and foreign[1:] == (0.0, 0.0), "lef",
                  f"origin {origin} and foreign offset {foreign[1:]} are at the die origin")
    size = lef.get("size")
    report.expect(size == (width, height), "lef",
                  f"size {um(size[0]) if size else '?'} by {um(size[1]) if size else '?'} is the die's bounding box "
                  f"{um(width)} by {um(height)}")

    # terminals
    terms = database["terms"]
    signal = {name for name, term in terms.items() if term["type"] not in ("POWER", "GROUND")}
    supply = set(terms) - signal
    pins = set(lef["pins"])
    report.listed("lef", [f"pin {name} is in the database but not in the LEF" for name in sorted(set(terms) - pins)]
                  + [f"pin {name} is in the LEF but not in the database" for name in sorted(pins - set(terms))],
                  f"{len(pins)} pins, the database's {len(signal)} signal and {len(supply)} supply terminals")

    mismatched = []
    for name in sorted(pins & set(terms)):
        pin = lef["pins"][name]
        term = terms[name]
        if pin["direction"] != term["direction"]:
            mismatched.append(f"pin {name} is {pin['direction']} in the LEF and {term['direction']} in the database")
        if sorted(pin["shapes"]) != sorted(term["shapes"]):
            lef_shapes = " ".join(f"{s[0]} ({um(s[1])} {um(s[2])})" for s in sorted(pin["shapes"])[:2])
            db_shapes = " ".join(f"{s[0]} ({um(s[1])} {um(s[2])})" for s in sorted(term["shapes"])[:2])
            mismatched.append(f"pin {name} shapes differ: LEF {lef_shapes or 'none'}, database {db_shapes or 'none'}")
        expected_use = {"POWER": "POWER", "GROUND": "GROUND"}.get(term["type"], "SIGNAL")
        if (pin["use"] or "SIGNAL") != expected_use:
            mismatched.append(f"pin {name} has USE {pin['use']}, the database terminal is {term['type']}")
    report.listed("lef", mismatched, "every pin has the direction, use, layer and shapes of its database terminal")

    # pin plan
    misplaced = []
    for name in sorted(pins & signal):
        edge = planned_edge(name)
        if edge is None:
            misplaced.append(f"pin {name} has no place in the pin plan")
            continue
        for layer, *rect in lef["pins"][name]["shapes"]:
            found = edges_of(rect, outline)
            if found != [edge]:
                misplaced.append(f"pin {name} at ({um(rect[0])} {um(rect[1])}) is on the {' and '.join(found) or 'no'} edge, "
                                 f"the plan puts it on the {edge} edge")
            elif layer != EDGE_LAYER[edge]:
                misplaced.append(f"pin {name} is on {layer}, the {edge} edge takes {EDGE_LAYER[edge]}")
    report.listed("lef", misplaced, "every signal pin is on its planned edge and layer")

    # outline
    notch = f"({um(notch_x)} {um(notch_y)}) to ({um(width)} {um(height)})"
    outside = []
    covering = {}
    for layer, *rect in lef["obstructions"]:
        if not inside_l(rect, outline):
            covering.setdefault(tuple(rect), []).append(layer)
    for rect, layers in covering.items():
        outside.append(f"obstruction ({um(rect[0])} {um(rect[1])}) to ({um(rect[2])} {um(rect[3])}) covers the notch "
                       f"{notch} on {len(layers)} layers ({', '.join(layers)})")
    for name, pin in sorted(lef["pins"].items()):
        for layer, *rect in pin["shapes"]:
            if not inside_l(rect, outline):
                outside.append(f"pin {name} on {layer} lies outside the L")
    report.listed("lef", outside, f"every shape lies inside the L and leaves the notch {notch} free", limit=24)


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIB_OPEN = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
LIB_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
LIB_COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")


def liberty_args(text):
    return [part.strip().strip('"') for part in text.split(",") if part.strip()]


def read_liberty(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    root = Group("file", [])
    stack = [root]
    in_comment = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if in_comment:
            if "*/" in line:
                in_comment = False
            continue
        if line.startswith("/*"):
            in_comment = "*/" not in line
            continue
        if not line:
            continue
        match = LIB_OPEN.match(line)
        if match:
            group = Group(match.group(1), liberty_args(match.group(2)))
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        match = LIB_SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = LIB_COMPLEX.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if len(stack) != 1:
        raise Unreadable(f"{path} ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table_value(table, templates, load, path):
    """Worst value of a table, taken at the SDC's output load where the table is indexed by load."""
    values = [number for row in table.complex.get("values", []) for number in numbers(row)]
    if not values:
        raise Unreadable(f"{path}: a {table.kind} table has no values")
    template = table.args[0] if table.args else "scalar"
    if template == "scalar" or len(values) == 1:
        return max(values)
    variables = templates.get(template)
    if variables is None:
        raise Unreadable(f"{path}: table template {template} is not defined")
    if variables == ["total_output_net_capacitance"]:
        index = numbers(table.complex.get("index_1", [""])[0]) or templates[template + ":index_1"]
        if len(index) != len(values):
            raise Unreadable(f"{path}: a {table.kind} table has {len(values)} values for {len(index)} loads")
        for i in range(len(index) - 1):
            if load <= index[i + 1] or i == len(index) - 2:
                share = (load - index[i]) / (index[i + 1] - index[i])
                return values[i] + share * (values[i + 1] - values[i])
    return max(values)


def read_model(path):
    library = read_liberty(path)
    unit = library.attributes.get("time_unit", "")
    if unit not in ("1ps", "1ns"):
        raise Unreadable(f"{path}: time unit '{unit}' is not 1ps or 1ns")
    time_scale = 1.0 if unit == "1ps" else 1000.0
    load_unit = library.complex.get("capacitive_load_unit", ["1,ff"])[0].replace(" ", "").lower()
    if load_unit not in ("1,ff", "1,pf"):
        raise Unreadable(f"{path}: capacitive load unit '{load_unit}' is not read")
    templates = {}
    for template in library.find("lu_table_template"):
        name = template.args[0]
        templates[name] = [template.attributes[key] for key in sorted(template.attributes) if key.startswith("variable_")]
        if "index_1" in template.complex:
            templates[name + ":index_1"] = numbers(template.complex["index_1"][0])
    cells = library.find("cell")
    pins = {}
    supplies = {}
    for cell in cells:
        for group in cell.find("pg_pin"):
            supplies[group.args[0]] = group.attributes.get("pg_type")
        for group in cell.children:
            members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
            for pin in members:
                pins[unescape(pin.args[0])] = pin
    return {"library": library.args[0] if library.args else None, "cells": [cell.args[0] for cell in cells],
            "pins": pins, "supplies": supplies, "templates": templates, "time_scale": time_scale,
            "load_scale": 1.0 if load_unit == "1,ff" else 1000.0}


def arcs_of(pin):
    arcs = []
    for timing in pin.find("timing"):
        arcs.append((timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin"), timing))
    return arcs


def arc_value(timing, kinds, model, load, path):
    values = []
    for kind in kinds:
        for table in timing.find(kind):
            values.append(table_value(table, model["templates"], load / model["load_scale"], path) * model["time_scale"])
    if not values:
        raise Unreadable(f"{path}: an arc of type {timing.attributes.get('timing_type')} has no {' or '.join(kinds)} table")
    return max(values)


# SDC

SDC_IF = re.compile(r"^if \{(!?)\[info exists ::env\((\w+)\)\]\} \{$")
IGNORED = ("set_timing_derate", "set_driving_cell", "set_propagated_clock")


def port_names(text, variables, ports, path):
    """Ports of a target written as $name, [get_ports {...}] or [get_ports name]."""
    text = text.strip()
    if text.startswith("$"):
        if text[1:] not in variables:
            raise Unreadable(f"{path}: ${text[1:]} is not a port set")
        return variables[text[1:]]
    match = re.fullmatch(r"\[get_ports (?:\{([^{}]*)\}|([^\s{}]+))\]", text)
    if match is None:
        raise Unreadable(f"{path}: cannot read the port target '{text}'")
    found = []
    for pattern in (match.group(1) or match.group(2)).split():
        expression = re.escape(pattern).replace(r"\*", ".*")
        matched = [name for name in ports if re.fullmatch(expression, name)]
        if not matched:
            raise Unreadable(f"{path}: get_ports pattern {pattern} matches no port")
        found.extend(matched)
    return found


def sdc_statements(path):
    lines = path.read_text().splitlines()
    statement = ""
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not statement and (not line or line.startswith("#")):
            continue
        statement = f"{statement} {line}".strip() if statement else line
        depth_square = statement.count("[") - statement.count("]")
        depth_curly = statement.count("{") - statement.count("}")
        if SDC_IF.match(statement) or statement == "}":
            yield number, statement
            statement = ""
        elif depth_square == 0 and depth_curly == 0:
            yield number, statement
            statement = ""
    if statement:
        raise Unreadable(f"{path} ends inside a statement")


def read_budgets(path, ports, environment=frozenset()):
    """Clocks, uncertainties, load and the external delays of every port, as a stand-alone SDC view sets them."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    sdc = {"clocks": {}, "clock_ports": {}, "uncertainty": {}, "load": None,
           "delays": {}, "bounded": set()}
    variables = {}
    clock_variables = {}
    numbers = {}
    active = [True]
    for number, text in sdc_statements(path):
        where = f"{path}:{number}"
        match = SDC_IF.match(text)
        if match:
            present = match.group(2) in environment
            active.append(active[-1] and (present != (match.group(1) == "!")))
            continue
        if text == "}":
            if len(active) == 1:
                raise Unreadable(f"{where}: unbalanced brace")
            active.pop()
            continue
        if not active[-1]:
            continue
        command = text.split()[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period (\$\w+|[\d.]+) \[get_ports (\w+)\]", text)
            if match is None or (match.group(2).startswith("$") and match.group(2)[1:] not in numbers):
                raise Unreadable(f"{where}: cannot read '{text}'")
            period = match.group(2)
            sdc["clocks"][match.group(1)] = numbers[period[1:]] if period.startswith("$") else float(period)
            sdc["clock_ports"][match.group(1)] = match.group(3)
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[all_clocks\]", text)
            if match is None:
                raise Unreadable(f"{where}: cannot read '{text}'")
            sdc["uncertainty"][match.group(1)] = float(match.group(2))
        elif command == "set_load":
            match = re.fullmatch(r"set_load ([\d.]+) \[all_outputs\]", text)
            if match is None:
                raise Unreadable(f"{where}: cannot read '{text}'")
            sdc["load"] = float(match.group(1))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis [01] (.*)", text)
            if match is None:
                raise Unreadable(f"{where}: cannot read '{text}'")
            port_names(match.group(1), variables, ports, where)
        elif command == "set":
            match = re.fullmatch(r"set (\w+) (.*)", text)
            if match is None:
                raise Unreadable(f"{where}: cannot read '{text}'")
            name, value = match.groups()
            clock = re.fullmatch(r"\[list -clock (\w+) -reference_pin \[get_pins \{[^{}]+\}\]\]", value)
            if clock:
                clock_variables[name] = clock.group(1)
            elif re.fullmatch(r"[\d.]+", value):
                numbers[name] = float(value)
            elif value.startswith("[get_ports"):
                variables[name] = port_names(value, variables, ports, where)
            elif not value.startswith("[get_lib_cells"):
                raise Unreadable(f"{where}: cannot read '{text}'")
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"\S+ \{\*\}\$(\w+)(?: -(max|min))? (-?[\d.]+) (.*)", text)
            if match is None or match.group(1) not in clock_variables:
                raise Unreadable(f"{where}: cannot read '{text}'")
            clock = clock_variables[match.group(1)]
            sides = [match.group(2)] if match.group(2) else ["max", "min"]
            kind = "input" if command == "set_input_delay" else "output"
            for port in port_names(match.group(4), variables, ports, where):
                entry = sdc["delays"].setdefault(port, {"kind": kind, "clock": clock})
                if entry["kind"] != kind or entry["clock"] != clock:
                    raise Unreadable(f"{where}: {port} gets a second clock or direction")
                for side in sides:
                    entry[side] = float(match.group(3))
        elif command == "set_max_delay":
            match = re.search(r"-from (\[get_ports (?:\{[^{}]*\}|[^\s{}]+)\])", text)
            if match:
                sdc["bounded"].update(port_names(match.group(1), variables, ports, where))
        elif command == "set_false_path" or command in IGNORED:
            continue
        else:
            raise Unreadable(f"{where}: cannot read '{text}'")
    if set(sdc["uncertainty"]) != {"setup", "hold"} or sdc["load"] is None:
        raise Unreadable(f"{path}: setup or hold uncertainty or the output load is not set")
    return sdc


def check_liberty(report, path, database, sdc, grade):
    corner = database["corner"]
    view = f"lib {corner} at {grade} MHz"
    model = read_model(path)
    block = database["block"]
    report.expect(model["cells"] == [block], view, f"cells {model['cells']} are the database block {block}")

    # supplies
    supplies = {name: term["type"] for name, term in database["terms"].items() if term["type"] in ("POWER", "GROUND")}
    pg_types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    problems = []
    for name, kind in sorted(supplies.items()):
        if name in model["pins"]:
            problems.append(f"supply {name} is a plain {model['pins'][name].attributes.get('direction')} pin in the model, "
                            f"not a pg_pin of type {pg_types[kind]}")
        elif name in model["supplies"] and model["supplies"][name] != pg_types[kind]:
            problems.append(f"supply {name} is a pg_pin of type {model['supplies'][name]}, the database has {kind}")
        elif name not in model["supplies"]:
            report.note(view, f"supply {name} is not in the model")
    report.listed(view, problems, f"supplies {', '.join(sorted(supplies))} are pg_pins or absent")

    # ports
    terms = {name: term for name, term in database["terms"].items() if term["type"] not in ("POWER", "GROUND")}
    pins = {name: pin for name, pin in model["pins"].items() if name not in supplies}
    report.listed(view, [f"port {name} is in the database but not in the model" for name in sorted(set(terms) - set(pins))]
                  + [f"port {name} is in the model but not in the database" for name in sorted(set(pins) - set(terms))],
                  f"{len(pins)} ports, the database's signal terminals")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wrong = [f"port {name} is {pins[name].attributes.get('direction')} in the model and {term['direction']} in the database"
             for name, term in sorted(terms.items())
             if name in pins and pins[name].attributes.get("direction") != directions.get(term["direction"])]
    report.listed(view, wrong, "every port has its database direction")
    clock_ports = {port: clock for clock, port in sdc["clock_ports"].items()}
    report.listed(view, [f"clock port {port} is not marked as a clock" for port in sorted(clock_ports)
                         if port in pins and pins[port].attributes.get("clock") != "true"],
                  f"clock ports {', '.join(sorted(clock_ports))} are marked as clocks")

    # arcs against the budgets
    # A budget of B ps from the mean clock arrival M leaves the block period - B. The model's arcs count
    # from the edge at the clock port, so an input's setup arc plus M, or an output's clock-to-output arc
    # minus M, must fit in period - B with the setup uncertainty on top. The arcs carry no OCV derate.
    setup_margin = sdc["uncertainty"]["setup"]
    hold_margin = sdc["uncertainty"]["hold"]
    load = sdc["load"]
    missing = []
    unexpected = []
    over = []
    gating = 0
    groups = {}
    for name in sorted(set(pins) & set(terms)):
        arcs = arcs_of(pins[name])
        budget = sdc["delays"].get(name)
        for kind, related, timing in arcs:
            if kind == "combinational" and related in GATING_INPUTS:
                gating += 1
                continue
            if name in clock_ports and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if name in sdc["bounded"] and budget is None and kind == "setup_rising" and related in clock_ports:
                continue
            expected = ("setup_rising", "hold_rising") if budget and budget["kind"] == "input" else ("rising_edge",)
            if budget is None or kind not in expected or related != sdc["clock_ports"][budget["clock"]]:
                unexpected.append(f"port {name} has a {kind} arc from {related}")
        if budget is None:
            continue
        if "max" not in budget or "min" not in budget:
            missing.append(f"port {name} has no {'-max' if 'max' not in budget else '-min'} delay in the SDC")
            continue
        clock = budget["clock"]
        clock_port = sdc["clock_ports"][clock]
        mean = database["mean"][clock]
        found = {kind: timing for kind, related, timing in arcs if related == clock_port}
        needed = ("setup_rising", "hold_rising") if budget["kind"] == "input" else ("rising_edge",)
        absent = [kind for kind in needed if kind not in found]
        if absent:
            missing.append(f"port {name} has no {' or '.join(absent)} arc from {clock_port}")
            continue

        # late side: what the block takes after the mean arrival against period minus budget
        allowed = sdc["clocks"][clock] - budget["max"]
        if budget["kind"] == "input":
            setup = arc_value(found["setup_rising"], ("rise_constraint", "fall_constraint"), model, load, path)
            late = setup + mean + setup_margin
        else:
            delay = arc_value(found["rising_edge"], ("cell_rise", "cell_fall"), model, load, path)
            late = delay - mean + setup_margin
        if late > allowed:
            over.append(f"port {name} takes {late:.1f} ps after the mean arrival, its budget leaves {allowed:.1f} ps")

        # early side: an input may change at its -min delay after the mean arrival
        early = None
        if budget["kind"] == "input":
            hold = arc_value(found["hold_rising"], ("rise_constraint", "fall_constraint"), model, load, path)
            early = hold - mean + hold_margin
            if early > budget["min"]:
                over.append(f"port {name} needs its data held {early:.1f} ps after the mean arrival, "
                            f"the budget lets it change at {budget['min']:g} ps")

        key = (budget["kind"], clock, budget["max"], budget["min"])
        group = groups.setdefault(key, {"count": 0, "late": None, "early": None})
        group["count"] += 1
        if group["late"] is None or late > group["late"][0]:
            group["late"] = (late, name)
        if early is not None and (group["early"] is None or early > group["early"][0]):
            group["early"] = (early, name)
    report.listed(view, missing, "every budgeted port has its arcs")
    report.listed(view, unexpected, "no arc outside the budgets, the clock insertion and the reset and test gating")
    if gating:
        report.note(view, f"{gating} combinational arcs from {', '.join(sorted(GATING_INPUTS))} to outputs through the port gating")
    for (kind, clock, late_budget, early_budget), group in sorted(groups.items()):
        late, late_name = group["late"]
        text = (f"{group['count']} {kind}s on {clock}, budget {late_budget:g}/{early_budget:g} ps: "
                f"late {late:.1f} of {sdc['clocks'][clock] - late_budget:.1f} ps ({late_name})")
        if group["early"]:
            early, early_name = group["early"]
            text += f", early {early:.1f} of {early_budget:g} ps ({early_name})"
        report.note(view, text + f", mean arrival {database['mean'][clock]:.1f} ps")
    report.note(view, "the model has no minimum clock-to-output arc, so the -min side of output budgets is not compared")
    report.listed(view, over, "every port arc fits what its budget leaves inside the block", limit=24)


# netlist and parasitics

def check_netlist(report, path, database):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    block = database["block"]
    header = None
    declared = {}
    ended = False
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    match = re.search(r"^\s*module\s+" + re.escape(block) + r"\s*\((.*?)\);", text, re.M | re.S)
    if match:
        header = [unescape(name.strip()) for name in match.group(1).split(",") if name.strip()]
    for line in text[match.end():].splitlines() if match else []:
        line = line.strip()
        if line.startswith("endmodule"):
            ended = True
            break
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*);", line)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = unescape(name.strip())
                bits = expand_bus(name, int(msb), int(lsb)) if msb is not None else [name]
                declared[name] = (direction.upper(), bits)
    report.expect(match is not None, "netlist", f"module {block} is present (modules: {', '.join(modules[:4])})")
    if match is None:
        return
    if not ended:
        raise Unreadable(f"{path}: module {block} has no endmodule")
    report.listed("netlist", [f"header port {name} has no declaration" for name in header if name not in declared]
                  + [f"declared port {name} is not in the header" for name in declared if name not in header],
                  f"the {len(header)} header ports are the declared ports")
    bits = {bit: direction for direction, names in declared.values() for bit in names}
    terms = {name: term["direction"] for name, term in database["terms"].items() if term["type"] not in ("POWER", "GROUND")}
    report.listed("netlist", [f"port {name} is in the database but not in the netlist" for name in sorted(set(terms) - set(bits))]
                  + [f"port {name} is in the netlist but not in the database" for name in sorted(set(bits) - set(terms))]
                  + [f"port {name} is {bits[name]} in the netlist and {terms[name]} in the database"
                     for name in sorted(set(bits) & set(terms)) if bits[name] != terms[name]],
                  f"{len(bits)} port bits with their directions are the database's signal terminals")


def check_spef(report, path, database):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    design = None
    names = {}
    ports = {}
    section = None
    with path.open() as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            if not line or line.startswith("//"):
                continue
            if re.match(r"\*[A-Z]", line):
                section = line.split()[0]
                if section == "*DESIGN":
                    design = line.split(None, 1)[1].strip('"')
            elif section == "*NAME_MAP":
                index, name = line.split(None, 1)
                names[index] = unescape(name)
            elif section == "*PORTS":
                words = line.split()
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise Unreadable(f"{path}:{number}: cannot read port line '{line}'")
                ports[unescape(names.get(words[0], words[0]))] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[words[1]]
    if design is None or not ports:
        raise Unreadable(f"{path} has no *DESIGN line or no *PORTS section")
    block = database["block"]
    report.expect(design == block, "spef", f"design {design} is the database block {block}")
    terms = {name: term["direction"] for name, term in database["terms"].items() if term["type"] not in ("POWER", "GROUND")}
    report.listed("spef", [f"port {name} is in the database but not in the SPEF" for name in sorted(set(terms) - set(ports))]
                  + [f"port {name} is in the SPEF but not in the database" for name in sorted(set(ports) - set(terms))]
                  + [f"port {name} is {ports[name]} in the SPEF and {terms[name]} in the database"
                     for name in sorted(set(ports) & set(terms)) if ports[name] != terms[name]],
                  f"{len(ports)} ports with their directions are the database's signal terminals")


def check_sdc_views(report, views, check):
    """Each stand-alone view reads in OpenSTA alone and sets what the committed SDC sets in sign-off's reading."""
    for mode in MODES:
        for grade in GRADES:
            for corner in CORNERS:
                name = f"{TOP}_{mode}_{grade}_{corner}"
                view = views / f"{name}.sdc"
                if not view.is_file():
                    raise Unreadable(f"{view} is missing")
                text = view.read_text()
                leftovers = [word for word in ("source ", "at_mean_arrival", "::env(", "/opt/") if word in text]
                report.expect(not leftovers, "sdc", f"{view.name} stands alone"
                              + (f" (has {', '.join(leftovers)})" if leftovers else ""))
                log = check / f"{name}.read.log"
                if not log.is_file():
                    raise Unreadable(f"{log} is missing")
                lines = log.read_text().splitlines()
                starts = [number for number, line in enumerate(lines) if line.startswith("check_sdc_view: reading")]
                if not starts or not any(line.startswith("check_sdc_view: written") for line in lines):
                    raise Unreadable(f"{log} shows no complete OpenSTA reading of {view.name}")
                complaints = [line for line in lines[starts[0]:] if re.match(r"(Warning|Error)", line)]
                report.listed("sdc", complaints, f"{view.name} reads in OpenSTA without a warning or error")
                read = check / f"{name}.read.sdc"
                expected = check / f"{name}.expected.sdc"
                for path in (read, expected):
                    if not path.is_file():
                        raise Unreadable(f"{path} is missing")
                differ = [line for line in difflib.unified_diff(expected.read_text().splitlines(), read.read_text().splitlines(),
                                                                 "sign-off reading", "view", lineterm="", n=0)
                          if line[:1] in "+-" and not line.startswith(("+++", "---"))]
                report.listed("sdc", differ, f"{view.name} sets exactly what the committed SDC sets in sign-off's reading")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder written by make views")
    parser.add_argument("--database", required=True, type=Path, help="folder of the database_<corner>.txt dumps")
    arguments = parser.parse_args()
    report = Report()
    try:
        databases = {corner: read_database(arguments.database / f"database_{corner}.txt") for corner in CORNERS}
        slow = databases["slow"]
        for corner, database in databases.items():
            if database["terms"] != slow["terms"] or database["die"] != slow["die"]:
                raise Unreadable(f"the {corner} dump is of another database than the slow one")
        print(f"database {slow['database']}, block {slow['block']}")
        ports = [name for name, term in slow["terms"].items() if term["type"] not in ("POWER", "GROUND")]
        check_lef(report, arguments.views / f"{TOP}.lef", slow)
        for corner, database in databases.items():
            if database["mean"].get("clk", 0.0) <= 0.0:
                raise Unreadable(f"the {corner} session measured no clock tree on clk")
            if min(abs(database["period"].get("clk", -1) - period) for period in GRADES.values()) > 1e-6:
                raise Unreadable(f"the {corner} session has clk at {database['period'].get('clk')}, "
                                 f"no grade's period: units differ")
            for grade, period in GRADES.items():
                sdc = read_budgets(arguments.views / f"{TOP}_func_{grade}_{corner}.sdc", ports)
                if abs(sdc["clocks"].get("clk", -1) - period) > 1e-6:
                    raise Unreadable(f"the {grade} MHz view has clk at {sdc['clocks'].get('clk')} ps, not {period}")
                for clock, clock_period in sdc["clocks"].items():
                    if clock != "clk" and abs(database["period"].get(clock, -1) - clock_period) > 1e-6:
                        raise Unreadable(f"the {corner} session has clock {clock} at {database['period'].get(clock)}, "
                                         f"the SDC at {clock_period}: units differ")
                check_liberty(report, arguments.views / f"{TOP}_{corner}.lib", database, sdc, grade)
        check_netlist(report, arguments.views / f"{TOP}.v", slow)
        check_spef(report, arguments.views / f"{TOP}.spef", slow)
        check_sdc_views(report, arguments.views, arguments.database)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_views: FAIL, cannot read the views: {error}")
        return 2
    if report.failures:
        print(f"check_views: FAIL, {report.failures} mismatch{'' if report.failures == 1 else 'es'}")
        return 1
    print("check_views: PASS, the views match the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
