#!/usr/bin/env python3
"""Activ, GatPoly and Metal1 to Metal5 fill of the sealed chip GDS, in the design's top cell.

python3 scripts/fill.py --input SEALED.gds --output FINAL.gds --def FINAL.def --lefs "A.lef B.lef" [--jobs 3]
"""
import argparse
import multiprocessing
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# kit layers as (layer, datatype)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
DEVICE_LAYERS = [(1, 0), (1, 20), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0),
                 (32, 0), (46, 21)]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILLER, NOFILL = 0, 2, 22, 23

# distances in um; the kit's rules (AFil.*, GFil.*, MFil.*, Seal.b) set the lower bounds
SEAL_MARGIN = 10.0
DEVICE_MARGIN = 2.0
METAL_SPACE = 0.5
TRANS_SPACE = 1.0
OUTLINE_MARGIN = 0.5
BLOCKAGE_MARGIN = 2.0

# Activ filler with a GatPoly filler across it: the GatPoly ends 0.2 past the Activ (GFil.j, end cap 0.18), and
# the steps keep GatPoly fillers 0.9 apart (GFil.c, 0.8) and Activ fillers 0.6 apart (AFil.b, 0.42)
FRONT_PATTERNS = [
    {"activ": (0.2, 0.0, 4.8, 5.0), "gatpoly": (0.0, 1.0, 5.0, 4.0), "step": (5.9, 5.6)},
    {"activ": (0.2, 0.0, 2.2, 2.4), "gatpoly": (0.0, 0.6, 2.4, 1.8), "step": (3.3, 3.0)},
]
FRONT_MARGIN = 0.9
ACTIV_SPACE = 0.42
GATPOLY_SPACE = 0.8

# metal fillers from large to small, at most 5 um on a side (MFil.a2) and at least 1 um (MFil.a1)
METAL_PATTERNS = [(4.8, 4.8), (4.8, 2.0), (2.0, 4.8), (2.0, 2.0), (1.2, 1.2)]

# gap between fillers by layer (MFil.b, 0.42); Metal3 to Metal5 carry most of the routing and the grid, and
# wider gaps keep their global density under 60% (Mn.k)
METAL_FILLER_SPACE = 0.42
METAL_GAPS = {"Metal1": 0.5, "Metal2": 0.5, "Metal3": 1.5, "Metal4": 1.5, "Metal5": 2.0}


class FillError(Exception):
    pass


def log(message):
    print(f"fill: {message}", flush=True)


def fail(message):
    print(f"fill: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def read_lefs(paths):
    """Class and obstruction layers of each LEF macro."""
    macros = {}
    for path in paths:
        name = None
        in_obstruction = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "obstructions": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and not macros[name]["class"]:
                    macros[name]["class"] = words[1].rstrip(";")
                elif words[0] == "OBS":
                    in_obstruction = True
                elif words[0] == "END" and len(words) == 1 and in_obstruction:
                    in_obstruction = False
                elif words[0] == "LAYER" and in_obstruction and len(words) > 1:
                    macros[name]["obstructions"].add(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    in_obstruction = False
    return macros


def read_layer_blockages(path):
    """Routing blockages of the DEF by layer, in um."""
    blockages = {}
    units = None
    inside = False
    with open(path) as design:
        for line in design:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END BLOCKAGES"):
                break
            match = re.match(r"\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             line)
            if match:
                layer = match.group(1)
                corners = [int(value) / units for value in match.group(2, 3, 4, 5)]
                blockages.setdefault(layer, []).append(db.DBox(*corners))
    if units is None:
        fail(f"no UNITS in {path}")
    return blockages


def layer_index(layout, layer):
    return layout.find_layer(*layer)


def top_shapes(layout, top, layer):
    index = layer_index(layout, layer)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def all_shapes(layout, top, layer, skipped_cells=()):
    index = layer_index(layout, layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skipped_cells:
        shapes.unselect_cells(list(skipped_cells))
    return db.Region(shapes)


def boxes_um(boxes, dbu):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    return region


class Chip:
    """What the fill has to keep clear of, by query of the layout, its LEF views and its DEF."""

    def __init__(self, layout, macros, blockages):
        self.layout = layout
        self.top = layout.top_cell()
        self.dbu = layout.dbu
        self.macros = macros
        self.blockages = blockages
        self.um = lambda value: int(round(value / self.dbu))

        seal = all_shapes(layout, self.top, EDGE_SEAL).merged()
        if seal.is_empty():
            raise FillError("no seal ring (EdgeSeal) in the layout")
        self.inside = seal.holes()
        if self.inside.is_empty():
            raise FillError("the seal ring encloses nothing")

        # instances of LEF cells, and of other cells with device layers, except the seal ring
        device_indexes = [index for index in (layer_index(layout, layer) for layer in DEVICE_LAYERS)
                          if index is not None]
        seal_index = layer_index(layout, EDGE_SEAL)
        self.outlines = {}
        kinds = {}
        for child in self.top.each_child_cell():
            cell = layout.cell(child)
            if seal_index is not None and not cell.bbox(seal_index).empty():
                continue
            if cell.name in macros:
                kinds[child] = cell.name
            elif any(not cell.bbox(index).empty() for index in device_indexes):
                kinds[child] = ""
        for instance in self.top.each_inst():
            kind = kinds.get(instance.cell_index)
            if kind is not None:
                self.outlines.setdefault(instance.cell_index, []).append(instance.bbox())
        self.kinds = kinds
        count = sum(len(boxes) for boxes in self.outlines.values())
        log(f"{count} cell outlines of {len(kinds)} kinds, {len(blockages)} blocked layers")

    def outline_region(self, cell_indexes):
        region = db.Region()
        for index in cell_indexes:
            for box in self.outlines.get(index, []):
                region.insert(box)
        return region

    def blocked(self, layers):
        boxes = [box for layer in layers for box in self.blockages.get(layer, [])]
        return boxes_um(boxes, self.dbu)

    def front_free(self):
        """Where Activ and GatPoly fillers may go: clear of every cell, the blocked area and top-level devices."""
        margin = self.um(DEVICE_MARGIN)
        keep_clear = self.outline_region(self.kinds).sized(margin)
        keep_clear += self.blocked(list(self.blockages)).sized(self.um(BLOCKAGE_MARGIN))
        for layer in DEVICE_LAYERS:
            keep_clear += top_shapes(self.layout, self.top, layer).sized(margin)
        return self.inside.sized(-self.um(SEAL_MARGIN)) - keep_clear

    def uses_layer(self, cell_index, name):
        cell = self.layout.cell(cell_index)
        macro = self.macros.get(self.kinds.get(cell_index, ""))
        if macro is not None and name in macro["obstructions"]:
            return True
        for datatype in (DRAWN, PIN):
            index = layer_index(self.layout, (METALS[name], datatype))
            if index is not None and not cell.bbox(index).empty():
                return True
        return False

    def metal_free(self, name):
        """Where fillers of one metal may go: clear of its shapes, of TRANS, of blocked areas and of every
        macro or pad that draws on it or has an obstruction there; standard cells take fill between their shapes."""
        number = METALS[name]
        closed = [index for index in self.kinds
                  if self.macros.get(self.kinds[index], {}).get("class") != "CORE" and self.uses_layer(index, name)]
        keep_clear = self.outline_region(closed).sized(self.um(OUTLINE_MARGIN))
        keep_clear += self.blocked([name]).sized(self.um(BLOCKAGE_MARGIN))
        skipped = set(closed)
        for datatype in (DRAWN, PIN, FILLER):
            keep_clear += all_shapes(self.layout, self.top, (number, datatype), skipped).sized(self.um(METAL_SPACE))
        keep_clear += all_shapes(self.layout, self.top, (number, NOFILL), skipped)
        keep_clear += all_shapes(self.layout, self.top, NO_METAL_FILL, skipped)
        keep_clear += all_shapes(self.layout, self.top, TRANS).sized(self.um(TRANS_SPACE))
        return self.inside.sized(-self.um(SEAL_MARGIN)) - keep_clear


def fill_passes(layout, target, free, patterns, margin):
    """Fills the free region pass by pass, each pass in what the earlier ones left, kept margin away from them."""
    um = lambda value: int(round(value / layout.dbu))
    for cell_name, footprint, step, shapes in patterns:
        cell = layout.create_cell(cell_name)
        for index, box in shapes:
            cell.shapes(index).insert(box)
        left = db.Region()
        before = target.child_instances()
        target.fill_region_multi(free, cell.cell_index(), footprint, db.Vector(um(step[0]), 0), db.Vector(0, um(step[1])),
                                 db.Vector(um(margin), um(margin)), left)
        log(f"{cell_name}: {target.child_instances() - before} fill arrays")
        free = left


def drop_crowded(layout, target, layer, space):
    """Removes the fillers that stand closer than space to another filler of the layer.

    The per-polygon placement of fill_region_multi sets a few fillers closer than its margin, so each layer is
    checked against the filler spacing rule after the fill."""
    fillers = db.Region(target.begin_shapes_rec(layer))
    fillers.merged_semantics = False
    grown = fillers.sized(int(round(space / layout.dbu / 2)) - 1)
    grown.merged_semantics = False
    clusters = grown.merged()
    clusters.merged_semantics = False
    crowded = fillers.interacting(clusters.interacting(fillers, 2))
    if crowded.is_empty():
        return 0
    for polygon in crowded.each():
        for instance in list(target.each_overlapping_inst(polygon.bbox())):
            if instance.is_regular_array():
                instance.explode()
    removed = 0
    for polygon in crowded.each():
        for instance in list(target.each_overlapping_inst(polygon.bbox().enlarged(-1, -1))):
            instance.delete()
            removed += 1
    return removed


def front_fill(path, output, macros, blockages):
    layout = db.Layout()
    layout.read(path)
    chip = Chip(layout, macros, blockages)
    free = chip.front_free()
    um = lambda value: int(round(value / layout.dbu))
    result = db.Layout()
    result.dbu = layout.dbu
    target = result.create_cell(layout.top_cell().name)
    activ = result.layer(1, FILLER)
    gatpoly = result.layer(5, FILLER)
    patterns = []
    for number, pattern in enumerate(FRONT_PATTERNS):
        footprint = db.Box(0, 0, um(pattern["gatpoly"][2]), um(pattern["activ"][3]))
        shapes = [(activ, db.Box(*[um(value) for value in pattern["activ"]])),
                  (gatpoly, db.Box(*[um(value) for value in pattern["gatpoly"]]))]
        patterns.append((f"helston_fill_activ_{number}", footprint, pattern["step"], shapes))
    fill_passes(result, target, free, patterns, FRONT_MARGIN)
    removed = drop_crowded(result, target, activ, ACTIV_SPACE) + drop_crowded(result, target, gatpoly, GATPOLY_SPACE)
    log(f"Activ and GatPoly: {removed} crowded fillers removed")
    result.write(output)


def metal_fill(path, output, macros, blockages, name):
    layout = db.Layout()
    layout.read(path)
    chip = Chip(layout, macros, blockages)
    free = chip.metal_free(name)
    um = lambda value: int(round(value / layout.dbu))
    result = db.Layout()
    result.dbu = layout.dbu
    target = result.create_cell(layout.top_cell().name)
    filler = result.layer(METALS[name], FILLER)
    patterns = []
    for width, height in METAL_PATTERNS:
        box = db.Box(0, 0, um(width), um(height))
        step = (width + METAL_GAPS[name], height + METAL_GAPS[name])
        patterns.append((f"helston_fill_{name.lower()}_{um(width)}x{um(height)}", box, step, [(filler, box)]))
    fill_passes(result, target, free, patterns, METAL_GAPS[name])
    log(f"{name}: {drop_crowded(result, target, filler, METAL_FILLER_SPACE)} crowded fillers removed")
    result.write(output)


def run(job):
    started = time.time()
    kind, arguments = job
    if kind == "front":
        front_fill(*arguments)
    else:
        metal_fill(*arguments)
    log(f"{kind if kind == 'front' else arguments[-1]} done in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    started = time.time()
    macros = read_lefs(options.lefs.split())
    blockages = read_layer_blockages(options.design)
    try:
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(options.output))) as scratch:
            jobs = [("front", (options.input, os.path.join(scratch, "front.oas"), macros, blockages))]
            for name in METALS:
                jobs.append(("metal", (options.input, os.path.join(scratch, f"{name}.oas"), macros, blockages, name)))
            with multiprocessing.get_context("fork").Pool(options.jobs) as pool:
                pool.map(run, jobs, chunksize=1)
            layout = db.Layout()
            layout.read(options.input)
            for _, arguments in jobs:
                layout.read(arguments[1])
            if len(layout.top_cells()) != 1:
                raise FillError(f"{len(layout.top_cells())} top cells after the fill")
            layout.write(options.output)
    except FillError as error:
        fail(str(error))
    log(f"written to {options.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
