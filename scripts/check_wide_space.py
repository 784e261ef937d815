"""Checks the kit's recommended space beside a wide TopMetal2 line (TM2.bR) on a GDS.

python3 scripts/check_wide_space.py LAYOUT.gds [--top CELL] [--rules RULES.json] [--expect N]

The rule: TopMetal2 lines keep 5.0 um apart where at least one of them is wider than 5.0 um and they run side
by side for more than 50.0 um. The figures are read from the kit's rule table (TM2_bR, TM2_bR_w, TM2_bR_cr).
The sign-off's DRC runs the kit's main and extra rules; this rule is among the recommended ones, and the
kit's own deck did not flag a pair of 10 um lines 4 um apart on this layout, so the project measures it here.

Every TopMetal2 drawing shape of the top cell and its subcells is merged. A marker is a pair of facing edges
less than the space apart whose projection on each other is longer than the run, of which at least one edge
lies along a part of a line wider than the width for more than the run. The markers are printed with their
middle points, in um. The check passes with no marker (or with --expect N markers, for its own test cases),
and fails on a missing file, a missing rule or a layout without one top cell.
"""
import argparse
import json
import os
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's GDS layer table
TOPMETAL2 = (134, 0)
RULES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")


def fail(message):
    print(f"check wide_space: FAIL ({message})")
    sys.exit(1)


def rule_values(path):
    try:
        with open(path) as handle:
            table = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"rule table {path}: {error}")
    values = {}

    def find(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    values[key] = float(value)
                else:
                    find(value)
    find(table)
    missing = [key for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") if key not in values]
    if missing:
        fail(f"rule table {path} has no {', '.join(missing)}")
    return values["TM2_bR"], values["TM2_bR_w"], values["TM2_bR_cr"]


def markers(layout, top, space, width, run):
    dbu = layout.dbu
    layer = layout.find_layer(*TOPMETAL2)
    metal = db.Region()
    if layer is not None:
        metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    space_dbu = round(space / dbu)
    run_dbu = round(run / dbu)
    # the parts of lines wider than the width: an opening by half the width drops every part of that width or less
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    # the edges along a wide part lie on its outline; a grown copy takes them in
    along_wide = wide.sized(1)
    # facing edges closer than the space, each pair cut to the parts that project on each other; a pair counts
    # where one of its edges runs along a wide part for more than the run
    pairs = metal.space_check(space_dbu, False, db.Metrics.Projection)
    found = []
    for pair in pairs.each():
        beside = 0
        for edge in (pair.first, pair.second):
            part = db.Edges([edge]).inside_part(along_wide)
            beside = max(beside, part.length())
        if beside > run_dbu:
            box = pair.bbox()
            found.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                          max(pair.first.length(), pair.second.length()) * dbu))
    return metal.count(), sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--rules", default=RULES)
    parser.add_argument("--expect", type=int, default=0)
    options = parser.parse_args()
    space, width, run = rule_values(options.rules)
    if not os.path.isfile(options.gds):
        fail(f"no layout {options.gds}")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"{options.gds}: {error}")
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"{options.gds} has no cell {options.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{options.gds} has {len(tops)} top cells")
        top = tops[0]
    polygons, found = markers(layout, top, space, width, run)
    print(f"wide_space: {options.gds}, cell {top.name}: {polygons} TopMetal2 polygons, TM2.bR space {space:g} um "
          f"beside a line wider than {width:g} um over more than {run:g} um: {len(found)} markers")
    for x, y, distance, length in found:
        print(f"wide_space: marker at ({x:.2f}, {y:.2f}), {distance:.2f} um apart over {length:.2f} um")
    if polygons == 0:
        fail(f"{options.gds} has no TopMetal2 shape")
    if len(found) != options.expect:
        fail(f"{len(found)} markers of TM2.bR, {options.expect} expected")
    print(f"check wide_space: pass ({len(found)} markers of TM2.bR, {options.expect} expected)")


main()
