#!/usr/bin/env python3
"""Comparison of two sets of einbeck_brs hand-off views (LEF, pin order, SDC, Liberty)."""

import argparse
import difflib
import os
import re
import sys
import time

BLOCK = "einbeck_brs"
CORNERS = ("SS", "TT", "FF")
VIEWS = ("early", "late")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_SCALE = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0, "100ns": 100000.0}
SHOWN_LINES = 5


class ParseError(Exception):
    pass


def fail(message):
    print(f"compare_views: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def file_names():
    names = [f"{BLOCK}.lef", f"{BLOCK}_pins.txt", f"{BLOCK}.sdc"]
    names += [f"{BLOCK}_{corner}_{view}.lib" for corner in CORNERS for view in VIEWS]
    return names


def number_text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


# LEF

def lef_tokens(text):
    tokens = []
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            tokens.append((word, line_number))
    return tokens


def read_lef(path):
    tokens = lef_tokens(read_text(path))
    position = 0

    def next_word():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file (truncated?)")
        position += 1
        return tokens[position - 1][0]

    def statement():
        # words up to the next ';'
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position][0] != ";":
            words.append(tokens[position][0])
            position += 1
        if position >= len(tokens):
            raise ParseError(f"{path}: statement not closed by ';' before end of file")
        position += 1
        return words

    def coordinates(words, line_number):
        try:
            return tuple(float(word) for word in words)
        except ValueError:
            raise ParseError(f"{path}:{line_number}: bad coordinates {' '.join(words)}")

    def shapes_until_end():
        # LAYER / RECT / POLYGON statements of a PORT or OBS, up to its END
        nonlocal position
        shapes = []
        layer = None
        while position < len(tokens):
            word, line_number = tokens[position]
            if word == "END":
                position += 1
                return shapes
            position += 1
            words = statement()
            if word == "LAYER":
                layer = words[0]
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError(f"{path}:{line_number}: {word} before any LAYER")
                if words and words[0] == "MASK":
                    words = words[2:]
                shapes.append((layer, word, coordinates(words, line_number)))
            elif word == "VIA":
                raise ParseError(f"{path}:{line_number}: VIA in a port or obstruction is not handled")
        raise ParseError(f"{path}: END missing before end of file")

    macro = None
    while position < len(tokens):
        word, line_number = tokens[position]
        position += 1
        if word == "MACRO":
            if macro is not None:
                raise ParseError(f"{path}:{line_number}: second MACRO")
            macro = {"name": next_word(), "size": None, "pins": {}, "obstructions": []}
            continue
        if word == "END" and macro is not None and position < len(tokens) and tokens[position][0] == macro["name"]:
            position += 1
            continue
        if word in ("END", "LIBRARY"):
            continue
        if macro is None:
            # header statements (VERSION, UNITS block, BUSBITCHARS)
            if word == "UNITS":
                while position < len(tokens) and tokens[position][0] != "END":
                    position += 1
                    statement()
                position += 2
            else:
                statement()
            continue
        if word == "SIZE":
            words = statement()
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"{path}:{line_number}: bad SIZE statement")
            macro["size"] = coordinates([words[0], words[2]], line_number)
        elif word == "PIN":
            name = next_word()
            pin = {"direction": None, "use": None, "shapes": []}
            while True:
                if position >= len(tokens):
                    raise ParseError(f"{path}: PIN {name} not closed")
                word, line_number = tokens[position]
                position += 1
                if word == "END":
                    closing = next_word()
                    if closing != name:
                        raise ParseError(f"{path}:{line_number}: PIN {name} closed by END {closing}")
                    break
                if word == "PORT":
                    pin["shapes"] += shapes_until_end()
                    continue
                words = statement()
                if word == "DIRECTION":
                    pin["direction"] = words[0]
                elif word == "USE":
                    pin["use"] = words[0]
            if name in macro["pins"]:
                raise ParseError(f"{path}: PIN {name} given twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            macro["obstructions"] = shapes_until_end()
        else:
            statement()
    if macro is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


def shape_move(old_shapes, new_shapes):
    """Largest coordinate move between two shape lists of one pin, None when the shapes do not pair up."""
    old_sorted, new_sorted = sorted(old_shapes), sorted(new_shapes)
    if len(old_sorted) != len(new_sorted):
        return None
    largest = 0.0
    for old, new in zip(old_sorted, new_sorted):
        if old[:2] != new[:2] or len(old[2]) != len(new[2]):
            return None
        largest = max([largest] + [abs(a - b) for a, b in zip(old[2], new[2])])
    return largest


def compare_lef(old_path, new_path, report):
    old, new = read_lef(old_path), read_lef(new_path)
    report.append(f"LEF ({os.path.basename(old_path)})")
    size_state = "equal" if old["size"] == new["size"] else "differs"
    report.append(f"  size: {number_text(old['size'][0])} x {number_text(old['size'][1])} um"
                  f" -> {number_text(new['size'][0])} x {number_text(new['size'][1])} um ({size_state})")

    # pin set
    def signature(pin):
        return (pin["direction"], pin["use"], tuple(sorted({shape[0] for shape in pin["shapes"]})))

    only_old = sorted(set(old["pins"]) - set(new["pins"]))
    only_new = sorted(set(new["pins"]) - set(old["pins"]))
    common = sorted(set(old["pins"]) & set(new["pins"]))
    changed = [name for name in common if signature(old["pins"][name]) != signature(new["pins"][name])]
    pin_state = "equal" if not (only_old or only_new or changed) else "differs"
    report.append(f"  pins: {len(old['pins'])} -> {len(new['pins'])}, names, direction and layers {pin_state}")
    for name in only_old:
        report.append(f"    only in old: {name}")
    for name in only_new:
        report.append(f"    only in new: {name}")
    for name in changed:
        report.append(f"    {name}: {signature(old['pins'][name])} -> {signature(new['pins'][name])}")

    # pin shapes
    moved = 0
    unpaired = []
    largest = (0.0, None)
    for name in common:
        old_shapes, new_shapes = old["pins"][name]["shapes"], new["pins"][name]["shapes"]
        if sorted(old_shapes) == sorted(new_shapes):
            continue
        moved += 1
        move = shape_move(old_shapes, new_shapes)
        if move is None:
            unpaired.append(name)
        elif move > largest[0]:
            largest = (move, name)
    if moved:
        text = f"  pin shapes: {moved} of {len(common)} pins differ"
        if largest[1]:
            text += f", largest move {largest[0]:.3f} um ({largest[1]})"
        if unpaired:
            first = ", ".join(unpaired[:SHOWN_LINES])
            text += f", {len(unpaired)} with a different shape count or layer (first {first})"
        report.append(text + " (differs)")
    else:
        report.append(f"  pin shapes: {len(common)} pins compared (equal)")

    # obstructions
    def layer_counts(shapes):
        counts = {}
        for layer, _, _ in shapes:
            counts[layer] = counts.get(layer, 0) + 1
        return counts

    old_counts, new_counts = layer_counts(old["obstructions"]), layer_counts(new["obstructions"])
    obstruction_state = "equal" if sorted(old["obstructions"]) == sorted(new["obstructions"]) else "differs"
    report.append(f"  OBS layers: {' '.join(f'{layer}:{count}' for layer, count in old_counts.items())}")
    if old_counts != new_counts:
        report.append(f"           -> {' '.join(f'{layer}:{count}' for layer, count in new_counts.items())}")
    report.append(f"  OBS shapes: {obstruction_state}")
    return list(old["pins"]), list(new["pins"])


# pin order

def read_pin_order(path):
    lines = read_text(path).splitlines()
    columns = None
    rows = []
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            words = line[1:].split()
            if "port" in words and "x_um" in words:
                columns = words
            continue
        if not line.strip():
            continue
        if columns is None:
            raise ParseError(f"{path}:{line_number}: data before the column header line")
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ParseError(f"{path}:{line_number}: {len(fields)} fields, header has {len(columns)}")
        row = dict(zip(columns, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ParseError(f"{path}:{line_number}: bad coordinate")
        row["line"] = line
        rows.append(row)
    if columns is None or not rows:
        raise ParseError(f"{path}: no column header or no rows")
    return rows


def compare_pin_order(old_path, new_path, report):
    old_rows, new_rows = read_pin_order(old_path), read_pin_order(new_path)
    report.append(f"Pin order ({os.path.basename(old_path)})")
    if read_text(old_path) == read_text(new_path):
        report.append(f"  {len(old_rows)} rows (equal)")
        return
    old_data = [row["line"] for row in old_rows]
    new_data = [row["line"] for row in new_rows]
    if old_data == new_data:
        report.append(f"  {len(old_rows)} rows equal, comment lines differ (differs)")
        return
    old_order = [(row.get("edge"), row["port"]) for row in old_rows]
    new_order = [(row.get("edge"), row["port"]) for row in new_rows]
    order_state = "equal" if old_order == new_order else "differs"
    report.append(f"  rows: {len(old_rows)} -> {len(new_rows)} (differs), order of names by edge {order_state}")
    if old_order == new_order:
        moves = [max(abs(a["x_um"] - b["x_um"]), abs(a["y_um"] - b["y_um"])) for a, b in zip(old_rows, new_rows)]
        report.append(f"  {sum(1 for move in moves if move > 0)} rows moved, largest move {max(moves):.3f} um")
    differing = [(a, b) for a, b in zip(old_data, new_data) if a != b]
    for old_line, new_line in differing[:SHOWN_LINES]:
        report.append(f"    - {old_line}")
        report.append(f"    + {new_line}")
    if len(differing) > SHOWN_LINES:
        report.append(f"    ({len(differing) - SHOWN_LINES} more differing rows)")


# SDC

def compare_sdc(old_path, new_path, report):
    old_lines = read_text(old_path).splitlines()
    new_lines = read_text(new_path).splitlines()
    report.append(f"SDC ({os.path.basename(old_path)})")
    if old_lines == new_lines:
        report.append(f"  {len(old_lines)} lines (equal)")
        return
    changes = [line for line in difflib.unified_diff(old_lines, new_lines, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    removed = sum(1 for line in changes if line.startswith("-"))
    report.append(f"  {removed} lines removed, {len(changes) - removed} added (differs)")
    for line in changes[:2 * SHOWN_LINES]:
        report.append(f"    {line}")
    if len(changes) > 2 * SHOWN_LINES:
        report.append(f"    ({len(changes) - 2 * SHOWN_LINES} more changed lines)")


# Liberty reader

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\r?\n|\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    tokens = []
    line_number = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position] == '"':
                raise ParseError(f"{path}:{line_number}: quoted string not closed before end of file (truncated?)")
            raise ParseError(f"{path}:{line_number}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("string", value[1:-1].replace("\\\r\n", "").replace("\\\n", ""), line_number))
        elif kind in ("symbol", "word"):
            tokens.append((kind, value, line_number))
        line_number += value.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, line_number):
        self.kind = kind
        self.arguments = arguments
        self.line_number = line_number
        self.attributes = {}
        self.complex = {}
        self.complex_lines = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            last = tokens[-1][2] if tokens else 0
            raise ParseError(f"{path}:{last}: unexpected end of file inside a group (truncated?)")
        token = tokens[position]
        if expected and token[1] != expected:
            raise ParseError(f"{path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def peek():
        # the next symbol, "" for a word or string, None at the end
        if position >= len(tokens):
            return None
        kind, value, _ = tokens[position]
        return value if kind == "symbol" else ""

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            kind, value, line_number = take()
            if kind == "symbol" and value != ",":
                raise ParseError(f"{path}:{line_number}: unexpected '{value}' in an argument list")
            if value != "," or kind == "string":
                values.append(value)
        take(")")
        return values

    def group_body(group):
        while True:
            if peek() == "}":
                take()
                return
            kind, name, line_number = take()
            if kind != "word":
                raise ParseError(f"{path}:{line_number}: expected an attribute or group name, found '{name}'")
            if peek() == ":":
                take()
                words = []
                while peek() != ";":
                    if peek() in ("{", "}", None):
                        raise ParseError(f"{path}:{line_number}: attribute {name} not closed by ';'")
                    words.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(words)
            elif peek() == "(":
                values = arguments()
                if peek() == "{":
                    take()
                    child = Group(name, values, line_number)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.complex.setdefault(name, []).append(values)
                    group.complex_lines[name] = line_number
            else:
                raise ParseError(f"{path}:{line_number}: cannot parse statement starting with '{name}'")

    kind, name, line_number = take()
    if name != "library":
        raise ParseError(f"{path}:{line_number}: file does not start with a library group")
    library = Group("library", arguments(), line_number)
    take("{")
    group_body(library)
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][2]}: text after the library group")
    return library


def numbers(strings, path, line_number):
    values = []
    for text in strings:
        for item in text.split(","):
            try:
                values.append(float(item))
            except ValueError:
                raise ParseError(f"{path}:{line_number}: bad number '{item.strip()}'")
    return values


def table_shape(strings):
    return (len(strings), len(strings[0].split(",")) if strings else 0)


def read_library(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cell groups, expected one")
    cell = cells[0]
    time_unit = library.attributes.get("time_unit", "").strip('"').replace(" ", "")
    if time_unit not in TIME_SCALE:
        raise ParseError(f"{path}: time_unit '{time_unit}' not recognised")
    scale = TIME_SCALE[time_unit]
    load_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    units = {"time": time_unit.lstrip("1"),
             "capacitance": load_unit[-1] if load_unit[0] == "1" else "x".join(load_unit)}
    templates = {group.name(): group for group in library.children("lu_table_template")}

    # header items, cell attributes included
    header = {}
    for name, value in library.attributes.items():
        header[name] = value
    for name, lists in library.complex.items():
        header[name] = " | ".join(",".join(values) for values in lists)
    for group in library.groups:
        if group.kind == "cell":
            continue
        for name, value in group.attributes.items():
            header[f"{group.kind}({group.name()}).{name}"] = value
        for name, lists in group.complex.items():
            header[f"{group.kind}({group.name()}).{name}"] = " | ".join(",".join(values) for values in lists)
    for name, value in cell.attributes.items():
        header[f"cell.{name}"] = value

    # ports from pin groups, bus-level timing counted as a port of the bus name
    pins = {}
    power_pins = [group.name() for group in cell.children("pg_pin")]
    port_groups = []
    for group in cell.groups:
        if group.kind == "pin":
            port_groups.append(group)
        elif group.kind in ("bus", "bundle"):
            port_groups += group.children("pin")
            if group.children("timing"):
                port_groups.append(group)
    for group in port_groups:
        for name in group.arguments:
            if name in pins:
                raise ParseError(f"{path}:{group.line_number}: pin {name} given twice")
            pins[name] = read_pin(group, templates, scale, units, path)
    return {"header": header, "pins": pins, "power_pins": power_pins, "units": units}


def read_pin(group, templates, scale, units, path):
    capacitance = group.attributes.get("capacitance")
    pin = {"direction": group.attributes.get("direction"),
           "capacitance": float(capacitance) if capacitance is not None else None,
           "arcs": {}}
    for timing in group.children("timing"):
        related = timing.attributes.get("related_pin", "").strip('"')
        arc = (related, timing.attributes.get("timing_type", "combinational"),
               timing.attributes.get("timing_sense", ""))
        when = timing.attributes.get("when")
        if when:
            arc += (f"when {when}",)
        for table in timing.groups:
            if table.kind not in TABLES:
                continue
            key = arc + (table.kind,)
            if key in pin["arcs"]:
                raise ParseError(f"{path}:{table.line_number}: arc {' '.join(key)} of {group.name()} given twice")
            strings = table.complex.get("values")
            if not strings:
                raise ParseError(f"{path}:{table.line_number}: table {table.kind} has no values")
            strings = strings[0]
            line_number = table.complex_lines["values"]
            template = templates.get(table.name())
            index = {}
            for axis in ("index_1", "index_2", "index_3"):
                source = table.complex.get(axis) or (template.complex.get(axis) if template else None)
                if source:
                    index[axis] = numbers(source[0], path, line_number)
            variables = {}
            for axis in (1, 2, 3):
                if template and f"variable_{axis}" in template.attributes:
                    variables[axis] = template.attributes[f"variable_{axis}"]
            values = [value * scale for value in numbers(strings, path, line_number)]
            pin["arcs"][key] = {"index": index, "values": values, "shape": table_shape(strings),
                                "variables": variables, "units": units}
    return pin


# Liberty comparison

def table_point(table, point):
    """Index values of one table entry, as text (load 46.08 fF)."""
    columns = table["shape"][1]
    row, column = divmod(point, columns)
    index = table["index"]
    if "index_2" in index and row < len(index["index_1"]) and column < len(index["index_2"]):
        positions = [(1, index["index_1"][row]), (2, index["index_2"][column])]
    elif "index_1" in index and table["shape"][0] == 1 and column < len(index["index_1"]):
        positions = [(1, index["index_1"][column])]
    else:
        return "scalar" if len(table["values"]) == 1 else f"entry {point}"
    words = []
    for axis, value in positions:
        variable = table["variables"].get(axis, "")
        if "capacitance" in variable:
            words.append(f"load {number_text(value)} {table['units']['capacitance']}")
        elif "transition" in variable:
            words.append(f"slew {number_text(value)} {table['units']['time']}")
        else:
            words.append(f"{variable or 'index'} {number_text(value)}")
    return ", ".join(words)


def arc_text(key):
    related, timing_type, sense = key[:3]
    words = [f"{related}->" if related else "", timing_type, sense] + list(key[3:-1]) + [key[-1]]
    return " ".join(word for word in words if word)


def compare_library(old_path, new_path, corner, view, threshold, lef_pins, report, findings, summaries):
    label = f"{corner} {view}"
    old, new = read_library(old_path), read_library(new_path)

    # pin count against the LEF
    for library, path, lef_names in ((old, old_path, lef_pins[0]), (new, new_path, lef_pins[1])):
        names = set(library["pins"]) | set(library["power_pins"])
        if names != set(lef_names):
            missing = sorted(set(lef_names) - names)[:SHOWN_LINES]
            extra = sorted(names - set(lef_names))[:SHOWN_LINES]
            raise ParseError(f"{path}: {len(library['pins'])} pins and {len(library['power_pins'])} power pins"
                             f" read, its LEF has {len(lef_names)} (not in Liberty: {missing}, not in LEF: {extra})")

    # header
    lines = []
    for name in sorted(set(old["header"]) | set(new["header"])):
        old_value, new_value = old["header"].get(name, "(none)"), new["header"].get(name, "(none)")
        if old_value != new_value:
            lines.append(f"    {label} {name}: {old_value} -> {new_value}")

    # pins and arcs
    only_old = sorted(set(old["pins"]) - set(new["pins"]))
    only_new = sorted(set(new["pins"]) - set(old["pins"]))
    for name in only_old:
        lines.append(f"    {label} pin only in old: {name}")
    for name in only_new:
        lines.append(f"    {label} pin only in new: {name}")
    arcs_compared = 0
    index_changes = []
    capacitance_changes = []
    largest = (0.0, None)
    over = 0
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        old_pin, new_pin = old["pins"][name], new["pins"][name]
        if old_pin["direction"] != new_pin["direction"]:
            lines.append(f"    {label} {name} direction: {old_pin['direction']} -> {new_pin['direction']}")
        if old_pin["capacitance"] != new_pin["capacitance"]:
            capacitance_changes.append((abs((new_pin["capacitance"] or 0) - (old_pin["capacitance"] or 0)), name,
                                        old_pin["capacitance"], new_pin["capacitance"]))
        for key in sorted(set(old_pin["arcs"]) - set(new_pin["arcs"])):
            lines.append(f"    {label} arc only in old: {name} {arc_text(key)}")
        for key in sorted(set(new_pin["arcs"]) - set(old_pin["arcs"])):
            lines.append(f"    {label} arc only in new: {name} {arc_text(key)}")
        worst = None
        for key in sorted(set(old_pin["arcs"]) & set(new_pin["arcs"])):
            old_table, new_table = old_pin["arcs"][key], new_pin["arcs"][key]
            arcs_compared += 1
            if old_table["index"] != new_table["index"]:
                index_changes.append(f"{name} {arc_text(key)}")
            if old_table["shape"] != new_table["shape"]:
                lines.append(f"    {label} table size differs: {name} {arc_text(key)}"
                             f" {old_table['shape']} -> {new_table['shape']}")
                continue
            for point, (old_value, new_value) in enumerate(zip(old_table["values"], new_table["values"])):
                difference = abs(new_value - old_value)
                if worst is None or difference > worst[0]:
                    worst = (difference, key, table_point(old_table, point), old_value, new_value)
        if worst is None:
            continue
        if worst[0] > largest[0]:
            largest = (worst[0], name)
        if worst[0] > threshold:
            over += 1
            findings.append((worst[0], label, name) + worst[1:])

    if index_changes:
        lines.append(f"    {label} table index differs in {len(index_changes)} tables, first: "
                     + "; ".join(index_changes[:SHOWN_LINES]))
    if capacitance_changes:
        capacitance_changes.sort(reverse=True)
        first = ", ".join(f"{name} {old_value} -> {new_value}"
                          for _, name, old_value, new_value in capacitance_changes[:3])
        lines.append(f"    {label} pin capacitance differs on {len(capacitance_changes)} pins,"
                     f" largest {capacitance_changes[0][0]:.4f} {old['units']['capacitance']} (first: {first})")
    report.extend(lines)
    compared = len(set(old["pins"]) & set(new["pins"]))
    largest_text = f"largest {largest[0]:.2f} ps ({largest[1]})" if largest[1] else "no value differs"
    summaries.append(f"  {label:<9} {compared} ports, {arcs_compared} tables, {largest_text}, {over} over threshold")


def compare_liberty(old_dir, new_dir, threshold, lef_pins, report, by_port=False):
    report.append(f"Liberty (threshold {threshold} ps)")
    findings = []
    summaries = []
    differences = []
    for corner in CORNERS:
        for view in VIEWS:
            name = f"{BLOCK}_{corner}_{view}.lib"
            compare_library(os.path.join(old_dir, name), os.path.join(new_dir, name), corner, view, threshold,
                            lef_pins, differences, findings, summaries)
    if differences:
        report.append("  other differences:")
        report.extend(differences)
    else:
        report.append("  headers, pins, arcs, table indexes and capacitances equal")
    report.append(f"  ports over {threshold} ps (largest difference over the port's tables):")
    findings.sort(key=lambda finding: -finding[0])
    if by_port:
        report[-1] = f"  ports over {threshold} ps, each at its largest difference over every corner, view and table:"
        seen = set()
        findings = [finding for finding in findings if not (finding[2] in seen or seen.add(finding[2]))]
    for difference, label, name, key, point, old_value, new_value in findings:
        report.append(f"    {label:<9} {name:<16} {arc_text(key):<40} {point:<14}"
                      f" {old_value:8.2f} -> {new_value:8.2f} ({new_value - old_value:+.2f} ps)")
    if not findings:
        report.append("    none")
    report.append("  summary:")
    report.extend(summaries)


def main():
    parser = argparse.ArgumentParser(description="Compare two sets of einbeck_brs hand-off views.")
    parser.add_argument("old_dir")
    parser.add_argument("new_dir")
    parser.add_argument("--threshold-ps", type=float, default=5.0, help="list ports whose timing moves by more (ps)")
    parser.add_argument("--by-port", action="store_true", help="one line a port, at its largest difference")
    args = parser.parse_args()
    start = time.time()

    for folder in (args.old_dir, args.new_dir):
        for name in file_names():
            if not os.path.isfile(os.path.join(folder, name)):
                fail(f"missing file {os.path.join(folder, name)}")

    report = [f"Views: {args.old_dir} -> {args.new_dir}"]
    try:
        lef_pins = compare_lef(os.path.join(args.old_dir, f"{BLOCK}.lef"),
                               os.path.join(args.new_dir, f"{BLOCK}.lef"), report)
        compare_pin_order(os.path.join(args.old_dir, f"{BLOCK}_pins.txt"),
                          os.path.join(args.new_dir, f"{BLOCK}_pins.txt"), report)
        compare_sdc(os.path.join(args.old_dir, f"{BLOCK}.sdc"), os.path.join(args.new_dir, f"{BLOCK}.sdc"), report)
        compare_liberty(args.old_dir, args.new_dir, args.threshold_ps, lef_pins, report, args.by_port)
    except ParseError as error:
        fail(str(error))
    report.append(f"Compared in {time.time() - start:.1f} s")
    print("\n".join(report))


if __name__ == "__main__":
    main()
