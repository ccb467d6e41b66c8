"""Our own check of einbeck_brs's hand-off views against the routed database and its flat timing."""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

import klayout.db as kdb

TOLERANCE_PS = 2.0
QUANTITIES = ("setup", "hold", "early", "late", "early_transition", "late_transition")
CORNERS = ("SS", "TT", "FF")
LAYER_MAP_FILE = "platforms/asap7/KLayout/asap7.lyt"


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1

    @staticmethod
    def note(name, detail):
        print(f"NOT CHECKED {name}: {detail}", flush=True)

    @staticmethod
    def info(name, detail):
        print(f"INFO {name}: {detail}", flush=True)


# Readers

M7_PITCH = 0.064

def read_lef(path):
    lines = open(path).read().splitlines()
    lef = {"first": lines[0] if lines else "", "size": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    section = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": None, "direction": None, "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in lef["pins"]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value), 4) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                lef["obs"][layer].append(rect)
    return lef


def read_database(path):
    database = {"die": None, "pins": defaultdict(list), "types": {}, "channels": [], "macros": []}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "die":
            database["die"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "pin":
            name, signal, direction, layer = words[1:5]
            database["pins"][name].append((layer, tuple(round(float(value), 4) for value in words[5:9])))
            database["types"][name] = (signal, direction)
        elif words[0] == "channel":
            database["channels"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "instances":
            database["instances"] = int(words[1])
        elif words[0] == "macro":
            database["macros"].append((words[1], *[float(value) for value in words[2:6]]))
    return database


def read_pin_order(path):
    lines = open(path).read().splitlines()
    rows = []
    for line in lines:
        if not line or line.startswith("#"):
            continue
        edge, index, name, layer, x, y, lane = line.split("\t")
        rows.append({"edge": edge, "index": int(index), "name": name, "layer": layer,
                     "x": float(x), "y": float(y), "lane": lane})
    return lines[0] if lines else "", rows


def read_figures(path):
    figures = {}
    for line in open(path):
        port, edge, kind, clock, value = line.rstrip("\n").split("\t")
        figures[(port, edge, kind, clock)] = float(value)
    return figures


def liberty_ports(path):
    """Ports of the model's cell: {base: (direction, width or None)}, supplies left out."""
    text = open(path).read()
    widths = {m.group(1): (int(m.group(2)), int(m.group(3)))
              for m in re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = {}
    for match in re.finditer(r'\n    (pin|bus)\("([^"\[]+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', text):
        kind, name, direction = match.groups()
        ports[name] = (direction, widths[name] if kind == "bus" else None)
    return ports


# Timing: the model as a black box with the integration constraints, against the flat block

def write_wrapper(liberty, path):
    ports = liberty_ports(liberty)
    lines = [f"module einbeck_brs_wrapper ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append("  einbeck_brs u_block (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def model_figures(args, corner, early, late, lef, sdc, work):
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, f"wrapper_{corner}.v")
    write_wrapper(late, wrapper)
    figures = os.path.join(work, f"model_{corner}.tsv")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, CHECK_SESSION="model", CHECK_CORNER=corner, CHECK_LIBS=args.driver_libs[corner],
                       CHECK_EARLY=early, CHECK_LATE=late, CHECK_TECH_LEF=args.tech_lef, CHECK_LEF=lef,
                       CHECK_WRAPPER=wrapper, CHECK_SDC=sdc, CHECK_FIGURES=figures)
    log = os.path.join(work, f"model_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/check_handoff_timing.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not os.path.exists(figures):
        raise RuntimeError(f"the model session at {corner} failed, see {log}")
    return read_figures(figures)


def check_timing(args, results, views):
    for corner in CORNERS:
        name = f"timing {corner}"
        try:
            flat = read_figures(os.path.join(args.flat, f"flat_{corner}.tsv"))
            model = model_figures(args, corner, views[f"lib_early_{corner}"], views[f"lib_late_{corner}"], views["lef"],
                                  views["sdc"], args.work)
        except (OSError, RuntimeError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            results.check(name, False, f"cannot run: {error}")
            continue
        missing = sorted(key for key in flat if key not in model)
        extra = sorted(key for key in model if key not in flat)
        differences = sorted(((abs(model[key] - flat[key]), key) for key in flat if key in model), reverse=True)
        off = [(gap, key) for gap, key in differences if gap > TOLERANCE_PS]
        worst = {}
        for gap, key in differences:
            worst.setdefault(key[2], (gap, key))
        detail = (f"{len(flat)} figures of {len({key[0] for key in flat})} ports, worst " + ", ".join(
            f"{kind} {worst[kind][0]:.2f} ps ({worst[kind][1][0]} {worst[kind][1][1]})" for kind in QUANTITIES if kind in worst))
        problems = []
        absent = [kind for kind in QUANTITIES if not any(key[2] == kind for key in flat)]
        if absent:
            problems.append(f"no flat figures of {', '.join(absent)}")
        if off:
            problems.append(f"{len(off)} beyond {TOLERANCE_PS} ps: " + ", ".join(
                f"{' '.join(key)} model {model[key]:.2f} flat {flat[key]:.2f}" for _, key in off[:5]))
        if missing:
            problems.append(f"{len(missing)} missing in the model: {', '.join(' '.join(key) for key in missing[:5])}")
        if extra:
            problems.append(f"{len(extra)} only in the model: {', '.join(' '.join(key) for key in extra[:5])}")
        results.check(name, not problems, "; ".join(problems) or detail)
        spread = [(flat[(key[0], key[1], "late", key[3])] - value, key) for key, value in flat.items()
                  if key[2] == "early" and (key[0], key[1], "late", key[3]) in flat]
        functional = [gap for gap, key in spread if not key[0].startswith("scan_")]
        scan = [gap for gap, key in spread if key[0].startswith("scan_")]
        if functional and scan:
            gap, key = max(spread)
            results.info(f"clock-to-out spread {corner}",
                         f"in the flat block the earliest change comes {min(functional):.1f} to {max(functional):.1f} ps "
                         f"before the latest on the functional outputs and {min(scan):.1f} to {max(scan):.1f} ps on the "
                         f"scan outputs, most on {key[0]} {key[1]}")


# Early and late views of a corner: the same cell, pins and arcs, the same checks and clock
# tree paths, and no earliest clock-to-output later than the latest

def liberty_tables(path):
    lines = open(path).read().splitlines()
    skeleton, tables = [], {}
    pin = related = kind = table = direction = None
    for line in lines[2:]:
        values = re.fullmatch(r'\s*values\("([^"]*)"\);', line)
        opened = re.fullmatch(r'    pin\("([^"]+)"\) \{', line)
        if opened:
            pin, direction = opened.group(1), None
        elif line.startswith("    bus("):
            pin = None
        elif re.fullmatch(r"      direction : (\w+);", line):
            direction = line.split()[-1].rstrip(";")
        elif line.strip() == "timing() {":
            related = kind = None
        elif re.fullmatch(r'\s*related_pin : "([^"]+)";', line):
            related = line.split('"')[1]
        elif re.fullmatch(r"\s*timing_type : (\w+);", line):
            kind = line.split()[-1].rstrip(";")
        elif re.fullmatch(r"\s*(\w+)\((\w+)\) \{", line):
            table = line.strip().split("(")[0]
        if values:
            tables[(pin, direction, related, kind, table)] = [float(value) for value in values.group(1).split(",")]
            line = re.sub(r'values\("[^"]*"\)', "values()", line)
        skeleton.append(line)
    return lines[:2], skeleton, tables


def check_pairs(results, views):
    for corner in CORNERS:
        name = f"liberty pair {corner}"
        try:
            heads, skeletons, tables = zip(*(liberty_tables(views[f"lib_{view}_{corner}"]) for view in ("early", "late")))
        except (OSError, ValueError, KeyError) as error:
            results.check(name, False, f"cannot read: {error}")
            continue
        problems = []
        for view, head in zip(("early", "late"), heads):
            if len(head) < 2 or not head[0].startswith(f"/* einbeck_brs at {corner}") or "generated by flow/" not in head[0] \
                    or head[1] != f"library (einbeck_brs_{corner}_{view}) {{":
                problems.append(f"{view} view begins {head[:2]}")
        if skeletons[0] != skeletons[1]:
            differing = [i for i, (a, b) in enumerate(zip(*skeletons)) if a != b] or [min(map(len, skeletons))]
            problems.append(f"pins, arcs or attributes differ from line {differing[0] + 3}")
        early, late = tables
        arcs = 0
        later = []
        for key, values in early.items():
            pin, direction, related, kind, table = key
            other = late.get(key)
            if other is None or len(other) != len(values):
                problems.append(f"{' '.join(map(str, key))} not alike in both")
            elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                if table.startswith("cell_"):
                    arcs += 1
                    if any(a > b + 1e-4 for a, b in zip(values, other)):
                        later.append(f"{pin} {table}")
            elif values != other:
                problems.append(f"{pin} {kind} {table} differs")
        if later:
            problems.append(f"{len(later)} earliest clock-to-output tables later than the latest: {', '.join(later[:5])}")
        if not arcs:
            problems.append("no clock-to-output tables")
        results.check(name, not problems, f"same pins, arcs, checks and clock tree paths, {arcs} earliest clock-to-output "
                      f"tables at or before the latest" if not problems else "; ".join(problems[:5]))


# Abstract against the database, the pin order and the specification's pin sides

def expected_order():
    west = []
    for lane in range(4):
        west += [f"arr_valid[{lane}]", f"arr_ready[{lane}]"] + [f"arr_flit[{64 * lane + bit}]" for bit in range(64)]
        west += [f"rsp_valid[{lane}]"] + [f"rsp_status[{16 * lane + bit}]" for bit in range(16)]
    east = []
    for engine in range(4):
        east += [f"rel_valid[{engine}]", f"rel_credit[{engine}]"] + [f"rel_msg[{32 * engine + bit}]" for bit in range(32)]
    south = ["hclk", "hresetn", "hsel", "hwrite", "hready", "hreadyout", "hresp"]
    for bus, width in (("htrans", 2), ("hsize", 3), ("haddr", 15), ("hwdata", 32), ("hrdata", 32)):
        south += [f"{bus}[{bit}]" for bit in range(width)]
    south.append("scan_en")
    for chain in range(9):
        south += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return {"west": west, "east": east, "south": south, "north": ["core_clk", "core_rst_n"]}


def side_of(rect, die):
    x0, y0, x1, y1 = rect
    for edge, on in (("west", x0 == die[0]), ("east", x1 == die[2]), ("south", y0 == die[1]), ("north", y1 == die[3])):
        if on:
            return edge
    return "inside"


def region(rects, scale=1000):
    shapes = kdb.Region()
    for x0, y0, x1, y1 in rects:
        shapes.insert(kdb.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    return shapes.merged()


def check_lef(args, results, views, database):
    try:
        lef = read_lef(views["lef"])
        first, order = read_pin_order(views["pins"])
    except (OSError, ValueError, IndexError) as error:
        results.check("lef", False, f"cannot read: {error}")
        return None
    die = database["die"]
    results.check("lef generator", "generated by flow/" in lef["first"] and "generated by flow/" in first,
                  f"first lines '{lef['first']}' and '{first}'")

    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    results.check("lef size", lef["size"] == size, f"LEF {lef['size']}, database {size} um")

    problems = []
    for name in sorted(set(lef["pins"]) | set(database["pins"])):
        if name not in lef["pins"]:
            problems.append(f"{name} missing in the LEF")
        elif name not in database["pins"]:
            problems.append(f"{name} not in the database")
        elif sorted(lef["pins"][name]["shapes"]) != sorted(database["pins"][name]):
            problems.append(f"{name} at {lef['pins'][name]['shapes'][:1]}, database {database['pins'][name][:1]}")
        elif database["types"][name][0] in ("POWER", "GROUND") and lef["pins"][name]["use"] != database["types"][name][0]:
            problems.append(f"{name} used as {lef['pins'][name]['use']}")
    signal = [name for name in database["pins"] if database["types"][name][0] not in ("POWER", "GROUND")]
    results.check("lef against database", not problems,
                  f"{len(signal)} signal pins and {len(database['pins']) - len(signal)} supplies with their layers and "
                  f"shapes" if not problems else f"{len(problems)} differ: {'; '.join(problems[:5])}")

    problems = []
    listed = {row["name"]: row for row in order if row["edge"] != "area"}
    for name in sorted(set(signal) | set(listed)):
        row = listed.get(name)
        shapes = lef["pins"].get(name, {"shapes": []})["shapes"]
        if row is None or not shapes:
            problems.append(f"{name} {'not in the pin order' if row is None else 'not in the LEF'}")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        centre = (round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3))
        if row["layer"] != layer or (row["x"], row["y"]) != centre or row["edge"] != side_of(shapes[0][1], die):
            problems.append(f"{name} listed {row['edge']} {row['layer']} ({row['x']}, {row['y']}), "
                            f"LEF {side_of(shapes[0][1], die)} {layer} {centre}")
    for edge in ("west", "east", "south", "north"):
        rows = sorted((row for row in order if row["edge"] == edge), key=lambda row: row["index"])
        along = [-row["y"] if edge in ("west", "east") else row["x"] for row in rows]
        if along != sorted(along) or [row["index"] for row in rows] != list(range(1, len(rows) + 1)):
            problems.append(f"{edge} edge not listed in order along it")
    straps = [row for row in order if row["edge"] == "area"]
    for row in straps:
        if not any(layer == row["layer"] and abs((r[0] + r[2]) / 2 - row["x"]) < 0.001
                   for layer, r in lef["pins"].get(row["name"], {"shapes": []})["shapes"]):
            problems.append(f"strap {row['name']} at x {row['x']} not in the LEF")
    results.check("pin order against lef", not problems,
                  f"{len(listed)} ports and {len(straps)} supply straps" if not problems
                  else f"{len(problems)} differ: {'; '.join(problems[:5])}")

    # The LEF's pins on the sides, in the order and on the stretches of the specification
    problems = []
    edges = defaultdict(list)
    for name in signal:
        if name in lef["pins"] and lef["pins"][name]["shapes"]:
            layer, (x0, y0, x1, y1) = lef["pins"][name]["shapes"][0]
            edge = side_of((x0, y0, x1, y1), die)
            edges[edge].append({"name": name, "x": round((x0 + x1) / 2, 3), "y": round((y0 + y1) / 2, 3)})
    for edge, rows in edges.items():
        rows.sort(key=lambda row: -row["y"] if edge in ("west", "east") else row["x"])
    if edges.get("inside"):
        problems.append(f"pins off the edges: {[row['name'] for row in edges['inside']][:5]}")
    for edge, names in expected_order().items():
        found = [row["name"] for row in edges.get(edge, [])]
        if found != names:
            first_off = next((i for i, (a, b) in enumerate(zip(found, names)) if a != b), min(len(found), len(names)))
            problems.append(f"{edge} edge holds {len(found)} ports, {len(names)} expected, first difference at "
                            f"position {first_off + 1}: {found[first_off:first_off + 2]} for {names[first_off:first_off + 2]}")
    for edge in ("west", "east", "south"):
        along = [row["y"] if edge != "south" else row["x"] for row in edges.get(edge, [])]
        steps = [round(abs(b - a), 3) for a, b in zip(along, along[1:])]
        if edge == "south":
            # Release 2.0's south pins take only the M7 tracks clear of the M7 strap pairs, so
            # they step by whole tracks and skip the pairs
            off_grid = [step for step in steps if step < M7_PITCH - 0.001 or abs(step / M7_PITCH - round(step / M7_PITCH)) > 0.01]
            if off_grid:
                problems.append(f"south pins off the M7 track steps: {off_grid[:5]} um")
        elif steps and max(steps) - min(steps) > 0.001:
            problems.append(f"{edge} pins not evenly spread, steps {min(steps)} to {max(steps)} um")
        low = die[1] if edge != "south" else die[0]
        high = die[3] if edge != "south" else die[2]
        if along and (min(along) < low + 2.0 or max(along) > high - 2.0):
            problems.append(f"{edge} pins from {min(along)} to {max(along)}, closer than 2 um to a corner")
    west_zone_end = min(macro[1] for macro in database["macros"])
    south_reach = max((row["x"] for row in edges.get("south", [])), default=0.0)
    if south_reach >= west_zone_end:
        problems.append(f"south pins reach x {south_reach}, past the west zone ending at {west_zone_end}")
    # The clock and reset enter at the mouth of the north row's bank channel nearest the die
    # centre; at the floorplan's pitch two channels are equally near
    centre = (die[0] + die[2]) / 2
    north = [(x0, x1) for x0, x1, y0, y1 in database["channels"] if y1 == max(c[3] for c in database["channels"])]
    nearest = min(abs((x0 + x1) / 2 - centre) for x0, x1 in north)
    mouths = [(x0, x1) for x0, x1 in north if abs((x0 + x1) / 2 - centre) <= nearest + 0.01]
    clock_pins = edges.get("north", [])
    mouth = next((m for m in mouths if all(m[0] < row["x"] < m[1] for row in clock_pins)), None)
    if mouth is None or not clock_pins:
        problems.append(f"north pins {[(row['name'], row['x']) for row in clock_pins]} not in the mouth of a channel "
                        f"nearest the centre {mouths}")
        mouth = mouths[0]
    channel = (mouth[0] + mouth[1]) / 2
    offsets = ", ".join(f"{row['name']} {row['x'] - channel:+.3f} um" for row in clock_pins)
    results.check("pin sides", not problems,
                  f"lanes west in lane order, release lanes east, AHB-Lite and scan south under the west zone, "
                  f"west and east evenly spread, south on whole M7 tracks, 2 um or more from the corners "
                  f"(to x {south_reach:.3f} of {west_zone_end:.3f}), core_clk and core_rst_n north in the mouth of the "
                  f"channel from x {mouth[0]:.3f} to {mouth[1]:.3f} ({offsets} from its centre)"
                  if not problems else "; ".join(problems[:5]))

    # Cover: M1 to M8 covered but for the pins' access, M9 left to the supply straps
    problems = []
    pins_by_layer = defaultdict(list)
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            pins_by_layer[layer].append(rect)
    outline = region([die])
    for index in range(1, 10):
        layer = f"M{index}"
        cover = region(lef["obs"].get(layer, []))
        pins = region(pins_by_layer.get(layer, []))
        if not (cover & pins).is_empty():
            problems.append(f"{layer} cover overlaps a pin")
        if index <= 8:
            open_area = (outline - cover).area() / 1e6
            allowance = sum((x1 - x0 + 0.2) * (y1 - y0 + 0.2) for x0, y0, x1, y1 in pins_by_layer.get(layer, []))
            if open_area > allowance:
                problems.append(f"{layer} leaves {open_area:.3f} um2 open, more than the {allowance:.3f} um2 round its pins")
        elif not cover.is_empty():
            problems.append(f"{layer} covered")
    results.check("lef cover", not problems,
                  "M1 to M8 covered but for a window at each signal pin, M9 left to the supply straps"
                  if not problems else "; ".join(problems[:5]))
    return lef


# Layout against the abstract

def layer_map(path):
    text = open(path).read()
    entries = re.findall(r"'(\w+)(?:\.(LABEL|PIN))? : (\d+)/(\d+)'", text)
    return {(name, kind or "DRAWING"): (int(layer), int(datatype)) for name, kind, layer, datatype in entries}


def check_gds(args, results, views, lef):
    try:
        layout = kdb.Layout()
        layout.read(views["gds"])
        mapping = layer_map(os.path.join(args.flow_home, LAYER_MAP_FILE))
    except (RuntimeError, OSError) as error:
        results.check("gds", False, f"cannot read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    results.check("gds top cell", tops == ["einbeck_brs"], f"top cells {tops}")
    if "einbeck_brs" not in tops:
        return
    top = layout.cell("einbeck_brs")
    box = top.bbox().to_dtype(layout.dbu)
    size = (round(box.width(), 3), round(box.height(), 3))
    area_index = layout.find_layer(*mapping[("DIEAREA", "DRAWING")])
    outline = [shape.dbbox() for shape in top.shapes(area_index).each()] if area_index is not None else []
    results.check("gds size", size == lef["size"] and len(outline) == 1 and box.left == 0 and box.bottom == 0
                  and (round(outline[0].width(), 3), round(outline[0].height(), 3)) == lef["size"],
                  f"layout {size} um from ({box.left}, {box.bottom}), outline {[str(b) for b in outline]}, LEF {lef['size']}")

    problems = []
    checked = 0
    labels = defaultdict(list)
    pins = defaultdict(set)
    for layer in {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}:
        for kind in ("LABEL", "PIN"):
            index = layout.find_layer(*mapping[(layer, kind)])
            if index is None:
                problems.append(f"no {layer}.{kind} layer in the layout")
                continue
            for shape in top.shapes(index).each():
                if kind == "LABEL" and shape.is_text():
                    labels[(layer, shape.text_string)].append((shape.text_dpos.x, shape.text_dpos.y))
                elif kind == "PIN" and shape.is_box():
                    b = shape.dbox
                    pins[layer].add(tuple(round(value, 4) for value in (b.left, b.bottom, b.right, b.top)))
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            if rect not in pins[layer]:
                problems.append(f"{name} has no {layer} pin shape at {rect}")
        positions = [position for layer, _ in pin["shapes"] for position in labels.get((layer, name), [])]
        inside = [p for p in positions if any(r[0] <= p[0] <= r[2] and r[1] <= p[1] <= r[3] for _, r in pin["shapes"])]
        if not inside or len(inside) != len(positions):
            problems.append(f"{name} labelled at {positions[:2]}, outside its pins {pin['shapes'][:1]}")
        checked += 1
    unknown = sorted({name for _, name in labels} - set(lef["pins"]))
    if unknown:
        problems.append(f"labels of no LEF pin: {unknown[:5]}")
    results.check("gds pins against lef", not problems,
                  f"{checked} pins with their labels and pin shapes" if not problems
                  else f"{len(problems)} differ: {'; '.join(problems[:5])}")


# Integration constraints against the functional constraints

def expand(pattern, universe):
    if pattern == "[all_inputs]":
        return set(universe["inputs"])
    if pattern == "[all_outputs]":
        return set(universe["outputs"])
    match = re.fullmatch(r"\[get_(?:ports|clocks|lib_cells) (?:\{([^}]*)\}|(\S+))\]", pattern)
    if not match:
        raise ValueError(f"object list not understood: {pattern}")
    names = set()
    for term in (match.group(1) or match.group(2)).split():
        if term.endswith("[*]"):
            found = {port for port in universe["ports"] if re.fullmatch(re.escape(term[:-3]) + r"\[\d+\]", port)}
        else:
            found = {term} if term in universe["ports"] or term in universe["clocks"] or "/" in term else set()
        if not found:
            raise ValueError(f"{term} matches nothing")
        names |= found
    return names


def constraint_settings(path, universe, plain):
    """{(kind, object): value} from an SDC, for the settings an interface carries."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        object_list = r"\[(?:all_\w+|get_\w+ (?:\{[^}]*\}|[^\]\s]+))\]"
        objects = re.findall(object_list, line)
        words = re.sub(object_list, "", line).split()
        command = words[0]
        if command == "create_clock":
            settings[("period", words[words.index("-name") + 1])] = float(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty":
            kind = words[1].lstrip("-")
            clocks = expand(objects[0], universe) if objects else {words[3]}
            for clock in clocks:
                settings[(f"uncertainty {kind}", clock)] = float(words[2])
        elif command == "set_timing_derate":
            if not objects:
                settings[(f"derate {words[1].lstrip('-')}", "")] = float(words[2])
        elif command == "set_case_analysis":
            for port in expand(objects[0], universe):
                settings[("case", port)] = words[1]
        elif command == "set_driving_cell":
            for port in expand(objects[0], universe):
                settings[("driver", port)] = words[words.index("-lib_cell") + 1]
        elif command == "set_load":
            for port in expand(objects[-1], universe):
                settings[("load", port)] = float(words[-1])
        elif command in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min"
            value = next(float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word))
            named = re.search(r"get_clocks \{?(\w+)", " ".join(objects))
            clock = named.group(1) if named else words[words.index("-clock") + 1]
            if not plain and "-reference_pin" not in line:
                raise ValueError(f"budget without the mean clock arrival: {line[:80]}")
            for port in expand(objects[-1], universe):
                settings[(f"{command} {side}", port)] = (clock, value)
        elif command in ("set_propagated_clock", "set_max_delay", "set_false_path"):
            continue
        elif plain:
            raise ValueError(f"command not expected: {line[:80]}")
    return settings


def check_sdc(args, results, views):
    try:
        text = open(views["sdc"]).read()
        functional = os.path.join(args.flat, "flat_SS.sdc")
        ports = set(re.findall(r"get_ports \{([^}]+)\}", open(functional).read()))
        inputs = {port for port in ports if re.search(r"set_driving_cell.*get_ports \{" + re.escape(port) + r"\}",
                                                      open(functional).read())}
        universe = {"ports": ports, "inputs": inputs, "outputs": ports - inputs,
                    "clocks": set(re.findall(r"create_clock -name (\w+)", text))}
        expected = constraint_settings(functional, universe, plain=False)
        found = constraint_settings(views["sdc"], universe, plain=True)
    except (OSError, ValueError, AttributeError, IndexError, StopIteration) as error:
        results.check("sdc", False, f"cannot read: {error}")
        return
    results.check("sdc generator", text.splitlines()[0].startswith("# ") and "generated by flow/" in text.splitlines()[0]
                  and "source " not in text, f"first line '{text.splitlines()[0]}'")
    problems = [f"{' '.join(key)}: {found.get(key)} for {value}" for key, value in sorted(expected.items())
                if found.get(key) != value]
    problems += [f"{' '.join(key)} not in the functional constraints" for key in sorted(found)
                 if key not in expected and not key[0].startswith("derate")]
    budgets = sum(1 for key in expected if key[0].startswith("set_"))
    results.check("sdc against functional constraints", not problems,
                  f"{len(universe['clocks'])} clocks, uncertainty, derates, drivers, loads and {budgets} port budgets "
                  f"as plain numbers" if not problems else f"{len(problems)} differ: {'; '.join(problems[:5])}")


# Netlists and parasitics against their sources

def check_copies(args, results, views, database):
    problems = []
    for corner in CORNERS:
        source = os.path.join(args.parasitics, f"{corner}.spef")
        if not os.path.exists(views[f"spef_{corner}"]) or not os.path.exists(source) \
                or not filecmp.cmp(source, views[f"spef_{corner}"], shallow=False):
            problems.append(f"{corner} SPEF differs from {source}")
    logical = os.path.join(args.flow_build, "final.v")
    if not os.path.exists(logical) or not filecmp.cmp(logical, views["netlist"], shallow=False):
        problems.append(f"netlist differs from {logical}")
    instance = re.compile(r"^\s+(\w+)\s+(\S+)\s+\(", re.M)
    physical = len(instance.findall(open(views["physical"]).read())) if os.path.exists(views["physical"]) else 0
    if physical != database["instances"]:
        problems.append(f"physical netlist holds {physical} instances, the database {database['instances']}")
    results.check("netlists and spef", not problems,
                  f"SPEF at {', '.join(CORNERS)} equal to the extraction's, netlist equal to the flow's, physical netlist "
                  f"with all {physical} instances" if not problems else "; ".join(problems))


# Broken copies, one view each, that the check must reject

def break_view(case, views, directory):
    os.makedirs(directory, exist_ok=True)
    broken = dict(views)
    if case == "liberty":
        text = open(views["lib_late_SS"]).read()
        start = text.index('pin("arr_flit[5]")')
        at = text.index("timing_type : setup_rising;", start)
        match = re.compile(r'values\("(-?[0-9.]+)"\)').search(text, at)
        value = float(match.group(1))
        text = text[:match.start(1)] + f"{value + 5.0:.5f}" + text[match.end(1):]
        broken["lib_late_SS"] = os.path.join(directory, os.path.basename(views["lib_late_SS"]))
        open(broken["lib_late_SS"], "w").write(text)
        print(f"BROKEN COPY: arr_flit[5] setup at SS from {value:.3f} to {value + 5.0:.3f} ps in the late view")
    elif case == "early":
        for corner in CORNERS:
            text = open(views[f"lib_late_{corner}"]).read()
            text = text.replace(f"library (einbeck_brs_{corner}_late)", f"library (einbeck_brs_{corner}_early)")
            broken[f"lib_early_{corner}"] = os.path.join(directory, os.path.basename(views[f"lib_early_{corner}"]))
            open(broken[f"lib_early_{corner}"], "w").write(text)
        print("BROKEN COPY: the early views' arcs replaced by the late ones at SS, TT and FF")
    elif case == "lef":
        text = open(views["lef"]).read()
        pattern = re.compile(r"(  PIN rel_credit\[0\]\n.*?RECT  )(\S+) (\S+) (\S+) (\S+)", re.S)
        match = pattern.search(text)
        width = float(match.group(4)) - float(match.group(2))
        text = text[:match.start(2)] + f"0 {match.group(3)} {width:g} {match.group(5)}" + text[match.end(5):]
        broken["lef"] = os.path.join(directory, os.path.basename(views["lef"]))
        open(broken["lef"], "w").write(text)
        print("BROKEN COPY: rel_credit[0] moved from the east edge to the west edge in the LEF")
    elif case == "south":
        text = open(views["lef"]).read()
        pattern = re.compile(r"(  PIN hsel\n.*?RECT  )(\S+) (\S+) (\S+) (\S+)", re.S)
        match = pattern.search(text)
        x0, x1 = float(match.group(2)) + M7_PITCH / 2, float(match.group(4)) + M7_PITCH / 2
        text = text[:match.start(2)] + f"{x0:g} {match.group(3)} {x1:g} {match.group(5)}" + text[match.end(5):]
        broken["lef"] = os.path.join(directory, os.path.basename(views["lef"]))
        open(broken["lef"], "w").write(text)
        print("BROKEN COPY: hsel moved half an M7 track along the south edge in the LEF")
    elif case == "pins":
        lines = open(views["pins"]).read().splitlines()
        first = next(i for i, line in enumerate(lines) if line.startswith("west\t10\t"))
        a, b = lines[first].split("\t"), lines[first + 1].split("\t")
        a[2], b[2] = b[2], a[2]
        lines[first], lines[first + 1] = "\t".join(a), "\t".join(b)
        broken["pins"] = os.path.join(directory, os.path.basename(views["pins"]))
        open(broken["pins"], "w").write("\n".join(lines) + "\n")
        print(f"BROKEN COPY: {a[2]} and {b[2]} swapped in the pin order")
    elif case == "gds":
        layout = kdb.Layout()
        layout.read(views["gds"])
        top = layout.cell("einbeck_brs")
        moved = None
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                if shape.is_text() and shape.text_string == "hsel":
                    shape.text_dpos = kdb.DPoint(shape.text_dpos.x + 5.0, shape.text_dpos.y)
                    moved = shape.text_string
        broken["gds"] = os.path.join(directory, os.path.basename(views["gds"]))
        layout.write(broken["gds"])
        print(f"BROKEN COPY: the label {moved} moved 5 um along the south edge in the GDS")
    elif case == "sdc":
        text = open(views["sdc"]).read()
        text = text.replace("-max 454.5 [get_ports {rel_credit[*]}]", "-max 409.05 [get_ports {rel_credit[*]}]")
        broken["sdc"] = os.path.join(directory, os.path.basename(views["sdc"]))
        open(broken["sdc"], "w").write(text)
        print("BROKEN COPY: rel_credit budget from 50% to 45% of the period in the SDC")
    else:
        raise SystemExit(f"no broken case {case}")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--flat", required=True, help="folder of the flat figures and database table")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--flow-build", required=True, help="the flow's build folder with final.v")
    parser.add_argument("--parasitics", required=True, help="folder of the extracted parasitics per corner")
    parser.add_argument("--driver-libs", nargs=3, metavar=("SS", "TT", "FF"), required=True,
                        help="the kit's Liberty with the drivers of the integration constraints, at each corner")
    parser.add_argument("--break", dest="broken", help="check a copy with this view broken first")
    args = parser.parse_args()
    args.driver_libs = dict(zip(CORNERS, args.driver_libs))
    views = {"lef": "einbeck_brs.lef", "pins": "einbeck_brs_pins.txt", "sdc": "einbeck_brs.sdc", "gds": "einbeck_brs.gds"}
    views.update({f"lib_{view}_{corner}": f"einbeck_brs_{corner}_{view}.lib" for corner in CORNERS for view in ("early", "late")})
    views.update({f"spef_{corner}": f"einbeck_brs_{corner}.spef" for corner in CORNERS})
    views.update({"netlist": "einbeck_brs.v", "physical": "einbeck_brs_physical.v"})
    views = {key: os.path.join(args.views, name) for key, name in views.items()}
    if args.broken:
        views = break_view(args.broken, views, os.path.join(args.work, "views"))

    results = Results()
    missing = [path for path in views.values() if not os.path.exists(path)]
    results.check("views", not missing, f"{len(views)} views" if not missing else f"missing {missing}")
    try:
        database = read_database(os.path.join(args.flat, "database.tsv"))
    except (OSError, ValueError) as error:
        results.check("database", False, f"cannot read: {error}")
        sys.exit(1)
    lef = check_lef(args, results, views, database)
    if lef:
        check_gds(args, results, views, lef)
    check_sdc(args, results, views)
    check_copies(args, results, views, database)
    check_pairs(results, views)
    check_timing(args, results, views)
    results.note("views", "the views' pin capacitances, area, leakage and clock insertion (clock tree paths) are not "
                 "compared with the database; the physical netlist is counted, not compared cell by cell; the LEF "
                 "carries no antenna figures")
    results.note("shift mode", "the views and this check time the functional mode; the ports' timing in shift rests on "
                 "sign-off's shift-mode timing of the flat block")
    print(f"check_handoff: {results.failures} failed" if results.failures else "check_handoff: all passed")
    sys.exit(1 if results.failures else 0)


if __name__ == "__main__":
    main()
