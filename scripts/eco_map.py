#!/usr/bin/env python3
"""Draws the cells that an ECO added on a plan of the die: macros grey, pads blue, the standard-cell rows dark,
each added cell as a red square at its place, with a line to the origin of every cell that it drives.

eco_map.py LAYOUT.def PREFIX IMAGE.png --lefs "LEF ..." [--size PIXELS]
Cells whose names start with PREFIX and that are not fill cells count as added; macros and pads take their
sizes from the LEFs. Fails on a DEF without a die area or without such cells, and on a macro or pad without a
size.
"""
import argparse
import re
import sys

from ir_map import write_png

BACKGROUND = (0, 0, 0)
ROWS = (40, 40, 48)
MACRO = (120, 120, 120)
PAD = (60, 110, 200)
LINE = (255, 200, 60)
ADDED = (255, 40, 40)
MARK = 4


def read_layout(path, prefix):
    die = None
    components = {}
    added = []
    pins = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            if re.match(r"(COMPONENTS|NETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master = match.group(1), match.group(2)
                    components[name] = (master, int(match.group(3)), int(match.group(4)), match.group(5))
                    if name.startswith(prefix) and not master.startswith("sg13g2_fill_"):
                        added.append(name)
            elif section == "NETS":
                members = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                for instance, pin in members:
                    pins.setdefault(text.split()[1], []).append((instance, pin))
    if die is None:
        sys.exit("eco map: the DEF has no die area")
    if not added:
        sys.exit(f"eco map: the DEF has no cell named {prefix}*")
    return die, components, added, pins


def read_sizes(paths):
    """Each LEF macro's width and height in microns."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("prefix")
    parser.add_argument("image")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--size", type=int, default=900)
    options = parser.parse_args()
    sizes = read_sizes(options.lefs.split())

    die, components, added, nets = read_layout(options.def_file, options.prefix)
    size = options.size
    scale = size / max(die[2] - die[0], die[3] - die[1])
    pixels = [[BACKGROUND] * size for _ in range(size)]

    def to_pixel(x, y):
        column = int((x - die[0]) * scale)
        row = size - 1 - int((y - die[1]) * scale)
        return min(max(column, 0), size - 1), min(max(row, 0), size - 1)

    def fill(x1, y1, x2, y2, colour):
        left, top = to_pixel(x1, y2)
        right, bottom = to_pixel(x2, y1)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                pixels[row][column] = colour

    def line(start, end, colour):
        (x1, y1), (x2, y2) = start, end
        steps = max(abs(x2 - x1), abs(y2 - y1), 1)
        for step in range(steps + 1):
            pixels[y1 + (y2 - y1) * step // steps][x1 + (x2 - x1) * step // steps] = colour

    # macros and pads, turned where their orientation turns them
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13"):
            colour = MACRO
        elif master.startswith("sg13g2_IOPad"):
            colour = PAD
        else:
            continue
        if master not in sizes:
            sys.exit(f"eco map: no LEF gives the size of {master}")
        width, height = (int(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        fill(x, y, x + width, y + height, colour)
    centres = {name: to_pixel(x, y) for name, (master, x, y, orient) in components.items()}

    # each added cell with lines to the pins of the net that it drives
    driven = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance in added and pin in ("Y", "X"):
                driven[instance] = [member for member in members if member[0] != instance]
    for name in added:
        for instance, _ in driven.get(name, []):
            if instance in centres:
                line(centres[name], centres[instance], LINE)
    for name in added:
        column, row = centres[name]
        for dy in range(-MARK, MARK + 1):
            for dx in range(-MARK, MARK + 1):
                if 0 <= row + dy < size and 0 <= column + dx < size:
                    pixels[row + dy][column + dx] = ADDED

    write_png(options.image, [[bytes(pixel) for pixel in row] for row in pixels])
    print(f"eco map: {len(added)} added cells drawn to {options.image}")


if __name__ == "__main__":
    main()
