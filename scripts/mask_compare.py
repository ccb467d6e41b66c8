"""Layer-by-layer comparison of two GDS files of one top cell: shapes added and removed per layer."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "drawing", "pin": "pin", "label": "label", "net": "net", "blockage": "blockage"}


def fail(message):
    print(f"mask_compare: error: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names(technology_path):
    """Name and purpose of each GDS layer/datatype, from the layer properties first, then the LEF/DEF map."""
    if not os.path.isfile(technology_path):
        fail(f"no technology file {technology_path}")
    technology = db.Technology()
    technology.load(technology_path)
    names = {}

    properties = technology.layer_properties_file
    if properties and not os.path.isabs(properties):
        properties = os.path.join(os.path.dirname(technology_path), properties)
    if not properties or not os.path.isfile(properties):
        fail(f"no layer properties file for {technology_path}")
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", node.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name, purpose = "_".join(words[:-1]), PURPOSES[words[-1].lower()]
        else:
            name, purpose = "_".join(words), "drawing"
        names[(int(source.group(1)), int(source.group(2)))] = (name, purpose)

    # The LEF/DEF map names what the properties leave out (the die area on 235/0)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    for line in lefdef.layer_map.to_string().splitlines():
        entry = re.match(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if not entry:
            continue
        name, _, suffix = entry.group(1).partition(".")
        key = (int(entry.group(2)), int(entry.group(3)))
        names.setdefault(key, (name, PURPOSES.get(suffix.lower(), "drawing")))
    return names


def stack_level(name):
    """Position in the metal stack from M1 up (M1 2, V1 3, M2 4, ...), None below M1 and for markers."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return None
    level = 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)
    return level if level >= 2 else None


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    used = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    if not used:
        fail(f"{path}: {top_name} has no shapes")
    return layout, top, {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in used}


def flat_texts(top, index):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("eco", help="GDS of the changed layout")
    parser.add_argument("--top", default="einbeck_brs")
    parser.add_argument("--tech", default=os.path.join(
        os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")),
        "KLayout", "asap7.lyt"))
    parser.add_argument("--tsv", help="write the table here as well")
    parser.add_argument("--expect-unchanged", default="",
                        help="comma-separated layer names that must not change; 'base' stands for every layer below M1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    args = parser.parse_args()
    if not 1 <= args.threads <= 4:
        fail("--threads must be 1 to 4")
    started = time.time()

    names = layer_names(args.tech)
    known = {name.lower(): name for name, _ in names.values()}
    requested = []
    for word in filter(None, (word.strip() for word in args.expect_unchanged.split(","))):
        if word.lower() != "base" and word.lower() not in known:
            fail(f"--expect-unchanged: no layer named {word}")
        requested.append("base" if word.lower() == "base" else known[word.lower()])

    base, base_top, base_layers = read_layout(args.base, args.top)
    eco, eco_top, eco_layers = read_layout(args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} against {eco.dbu}")
    keys = sorted(set(base_layers) | set(eco_layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        fail(f"no name in {args.tech} for GDS layers {' '.join(unnamed)}")

    # Polygons: both sides of the XOR, flat, tile by tile
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = base.dbu
    processor.tile_size(args.tile, args.tile)
    added, removed = {}, {}
    script = []
    for number, key in enumerate(keys):
        base_index = base_layers[key] if key in base_layers else base.layer(*key)
        eco_index = eco_layers[key] if key in eco_layers else eco.layer(*key)
        processor.input(f"base{number}", base_top.begin_shapes_rec(base_index))
        processor.input(f"eco{number}", eco_top.begin_shapes_rec(eco_index))
        added[key], removed[key] = db.Region(), db.Region()
        processor.output(f"added{number}", added[key])
        processor.output(f"removed{number}", removed[key])
        script.append(f"_output(added{number}, eco{number} - base{number}); "
                      f"_output(removed{number}, base{number} - eco{number})")
    processor.queue("; ".join(script))
    processor.execute("mask compare")

    # Rows: polygons merged again across tiles, labels compared flat by string and position
    rows = []
    for key in keys:
        name, purpose = names[key]
        base_texts = flat_texts(base_top, base_layers[key]) if key in base_layers else collections.Counter()
        eco_texts = flat_texts(eco_top, eco_layers[key]) if key in eco_layers else collections.Counter()
        added[key].merge()
        removed[key].merge()
        row = {
            "layer": name, "purpose": purpose, "gds": f"{key[0]}/{key[1]}",
            "level": "stack" if stack_level(name) else "base",
            "added": added[key].count(), "added_um2": added[key].area() * base.dbu ** 2,
            "removed": removed[key].count(), "removed_um2": removed[key].area() * base.dbu ** 2,
            "texts_added": sum((eco_texts - base_texts).values()),
            "texts_removed": sum((base_texts - eco_texts).values()),
        }
        row["changed"] = any(row[column] for column in ("added", "removed", "texts_added", "texts_removed"))
        rows.append(row)
    rows.sort(key=lambda row: (stack_level(row["layer"]) or 0, row["gds"].split("/")[0].zfill(3), row["purpose"]))

    # Table
    columns = ["layer", "purpose", "gds", "level", "added", "added_um2", "removed", "removed_um2",
               "texts_added", "texts_removed", "changed"]
    shown = lambda row, column: (f"{row[column]:.6f}" if column.endswith("um2")
                                 else ("yes" if row[column] else "no") if column == "changed" else str(row[column]))
    widths = {column: max(len(column), *(len(shown(row, column)) for row in rows)) for column in columns}
    print("  ".join(column.ljust(widths[column]) for column in columns))
    for row in rows:
        print("  ".join(shown(row, column).ljust(widths[column]) for column in columns))
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("\t".join(columns) + "\n")
            for row in rows:
                table.write("\t".join(shown(row, column) for column in columns) + "\n")

    changed = []
    for row in rows:
        if row["changed"] and row["layer"] not in changed:
            changed.append(row["layer"])
    unchanged = [row["layer"] for row in rows if row["layer"] not in changed]
    print(f"compared {len(keys)} GDS layers of {args.top} in {time.time() - started:.0f} s, {args.threads} threads")
    print("masks changed: " + (" ".join(changed) or "none"))
    print("masks unchanged: " + (" ".join(dict.fromkeys(unchanged)) or "none"))
    below = [row["layer"] for row in rows if row["level"] == "base" and row["changed"]]
    print("below M1: " + ("changed " + " ".join(dict.fromkeys(below)) if below else "unchanged"))

    # Layers that must stay as they are
    expected = []
    for word in requested:
        expected += [row["layer"] for row in rows if row["level"] == "base"] if word == "base" else [word]
    failures = 0
    for name in dict.fromkeys(expected):
        for row in rows:
            if row["layer"] == name and row["changed"]:
                print(f"FAIL: {name} {row['purpose']} ({row['gds']}) changed: added {row['added']} "
                      f"({row['added_um2']:.6f} um2), removed {row['removed']} ({row['removed_um2']:.6f} um2), "
                      f"labels added {row['texts_added']}, removed {row['texts_removed']}")
                failures += 1
    if expected:
        print(f"expected unchanged: {' '.join(dict.fromkeys(expected))}: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    # Exit status 1 is kept for a changed layer that was expected unchanged
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
