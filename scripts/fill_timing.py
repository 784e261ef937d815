#!/usr/bin/env python3
"""Setup and hold with the metal fill's capacitance: the GDS fill as a grounded net of a DEF copy, and the table.

python3 scripts/fill_timing.py def --gds FINAL.gds --def FINAL.def --map LAYERS.map --output FILLED.def
python3 scripts/fill_timing.py sdc --config SIGNOFF.toml --mode MODE
python3 scripts/fill_timing.py table --reports FOLDER --output TABLE.txt
"""
import argparse
import math
import pathlib
import re
import sys
import tomllib

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "fast")
FILL_NET = "metal_fill"

# a slack this large means that nothing was constrained
UNCONSTRAINED_NS = 1e3


class CheckError(Exception):
    pass


def fill_layers(map_path):
    """GDS layer and datatype of each LEF layer's fill, from the layer map of the DEF to GDS stream."""
    layers = {}
    for line in pathlib.Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and "FILL" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))
    if not layers:
        raise CheckError(f"no FILL layers in {map_path}")
    return layers


def read_def_facts(path):
    """Design name, units, die box and component masters of a DEF, read up to its nets."""
    name = units = die = None
    masters = set()
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and name is None:
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-" and len(words) > 2:
                masters.add(words[2])
    if name is None or units is None or die is None:
        raise CheckError(f"{path} has no DESIGN, UNITS or DIEAREA")
    return name, units, die, masters


def fill_boxes(gds_path, layers, design, units, die, masters):
    """Fill boxes of the chip's own cells by LEF layer, in DEF units; library cells' layouts are left out."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None or top.name != design:
        raise CheckError(f"the GDS top cell is {top.name if top else 'missing'}, the DEF's design is {design}")
    scale = layout.dbu * units
    if abs(scale - round(scale)) > 1e-9:
        raise CheckError(f"GDS unit {layout.dbu} um does not map onto DEF unit 1/{units} um")
    scale = int(round(scale))
    library = [cell.cell_index() for cell in layout.each_cell() if cell.name in masters]

    boxes = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(library)
        region = db.Region(shapes)
        region.merged_semantics = False
        found = []
        for polygon in region.each():
            if polygon.is_box():
                pieces = [polygon.bbox()]
            else:
                pieces = [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                          if piece.is_box()]
                if sum(piece.area() for piece in pieces) != polygon.area():
                    raise CheckError(f"a {name} fill shape at {polygon.bbox()} is not rectilinear")
            for box in pieces:
                corners = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
                if corners[0] < die[0] or corners[1] < die[1] or corners[2] > die[2] or corners[3] > die[3]:
                    raise CheckError(f"a {name} fill shape at {corners} lies outside the die {die}")
                found.append(corners)
        if found:
            boxes[name] = found
    return boxes


def write_filled_def(source, output, boxes):
    """Copies the DEF with the fill as one more special net of ground use, which the extraction grounds."""
    statement = [f"- {FILL_NET}"]
    for name, found in boxes.items():
        statement += [f"  + RECT {name} ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in found]
    statement.append("  + USE GROUND ;")
    added = False
    with open(source) as design, open(output, "w") as filled:
        for line in design:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                filled.write(f"SPECIALNETS {int(words[1]) + 1} ;\n")
                continue
            if words[:1] == ["-"] and len(words) > 1 and words[1] == FILL_NET:
                raise CheckError(f"{source} already has a net {FILL_NET}")
            if words[:2] == ["END", "SPECIALNETS"]:
                filled.write("\n".join(statement) + "\n")
                added = True
            elif words[:1] == ["NETS"] and not added:
                filled.write("SPECIALNETS 1 ;\n" + "\n".join(statement) + "\nEND SPECIALNETS\n")
                added = True
            filled.write(line)
    if not added:
        raise CheckError(f"{source} has neither SPECIALNETS nor NETS")


def make_def(options):
    layers = fill_layers(options.map)
    design, units, die, masters = read_def_facts(options.design)
    boxes = fill_boxes(options.gds, layers, design, units, die, masters)
    if not boxes:
        raise CheckError(f"{options.gds} holds no fill on {', '.join(layers)}")
    for name, found in boxes.items():
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in found) / units ** 2
        print(f"fill_timing: {name} {len(found)} fill shapes, {area:.0f} um2")
    write_filled_def(options.design, options.output, boxes)
    print(f"fill_timing: {sum(len(found) for found in boxes.values())} fill shapes as net {FILL_NET} in {options.output}")


def mode_constraints(config_path, mode, seen=()):
    """Constraint files of one mode in the sign-off configuration, whose modes may stand in an included file."""
    path = pathlib.Path(config_path)
    if path.resolve() in seen:
        raise CheckError(f"{path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("mode", []):
        if entry.get("name") == mode:
            return entry["sdc"]
    for included in config.get("include", []):
        found = mode_constraints(included, mode, seen + (path.resolve(),))
        if found:
            return found
    return None


def print_constraints(options):
    found = mode_constraints(options.config, options.mode)
    if not found:
        raise CheckError(f"no mode {options.mode} in {options.config} or its includes")
    print(" ".join(found))


def read_report(path, mode, corner):
    """Count of drivers without parasitics, and setup and hold slack in ns, of one timing report."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) != 5 or lines[0] != f"mode {mode} corner {corner}" or not lines[1].startswith("spef "):
        raise CheckError(f"{path} is not a report of mode {mode} at corner {corner}")
    match = re.fullmatch(r"unannotated (\d+) partially (\d+)", lines[2])
    if not match:
        raise CheckError(f"{path}: can't read '{lines[2]}' as the count of unannotated drivers")
    figures = {"unannotated": (int(match.group(1)), int(match.group(2)))}
    for line, check in zip(lines[3:], ("setup", "hold")):
        match = re.fullmatch(rf"{check} (-?\d+\.\d+)", line)
        if not match:
            raise CheckError(f"{path}: can't read '{line}' as the {check} slack")
        value = float(match.group(1))
        if not math.isfinite(value) or abs(value) >= UNCONSTRAINED_NS:
            raise CheckError(f"{path}: {check} slack {value} ns, so no path was constrained")
        figures[check] = value
    return figures


def make_table(options):
    folder = pathlib.Path(options.reports)
    pathlib.Path(options.output).unlink(missing_ok=True)
    rows = []
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            without = read_report(folder / f"nofill_{mode}_{corner}.rpt", mode, corner)
            with_fill = read_report(folder / f"fill_{mode}_{corner}.rpt", mode, corner)
            if with_fill["unannotated"] != without["unannotated"]:
                raise CheckError(f"{mode} {corner}: {with_fill['unannotated']} drivers (unannotated, partially) lack "
                                 f"parasitics with fill, {without['unannotated']} without")
            rows.append((mode, corner, without, with_fill))
            for check in ("setup", "hold"):
                if with_fill[check] < 0:
                    misses.append(f"{check} {mode} {corner} {with_fill[check]:.4f} ns")

    header = ("mode", "corner", "setup", "setup fill", "change", "hold", "hold fill", "change")
    widths = (6, 7, 9, 11, 9, 9, 11, 9)
    lines = ["Worst slack in ns without and with the metal fill. The fill counts as grounded metal, an estimate",
             "that overstates its capacitance, since the real fill floats.", "",
             "".join(title.rjust(width) if number > 1 else title.ljust(width)
                     for number, (title, width) in enumerate(zip(header, widths)))]
    for mode, corner, without, with_fill in rows:
        values = []
        for check in ("setup", "hold"):
            values += [f"{without[check]:.4f}", f"{with_fill[check]:.4f}", f"{with_fill[check] - without[check]:+.4f}"]
        lines.append(mode.ljust(widths[0]) + corner.ljust(widths[1]) +
                     "".join(value.rjust(width) for value, width in zip(values, widths[2:])))
    lines.append("")
    if misses:
        lines.append("FAIL: negative slack with fill: " + ", ".join(misses))
    else:
        lines.append("PASS: no negative slack with fill")
    text = "\n".join(lines) + "\n"
    pathlib.Path(options.output).write_text(text)
    print(text, end="")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    filled = commands.add_parser("def")
    filled.add_argument("--gds", required=True)
    filled.add_argument("--def", dest="design", required=True)
    filled.add_argument("--map", required=True)
    filled.add_argument("--output", required=True)
    constraints = commands.add_parser("sdc")
    constraints.add_argument("--config", required=True)
    constraints.add_argument("--mode", required=True)
    table = commands.add_parser("table")
    table.add_argument("--reports", required=True)
    table.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        if options.command == "def":
            make_def(options)
            return 0
        if options.command == "sdc":
            print_constraints(options)
            return 0
        return make_table(options)
    except (CheckError, OSError) as error:
        print(f"fill_timing: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
