#!/usr/bin/env python3
# generates the bond-pad table of the integration notes (Bond pads of release 2.0) from a placed DEF
import argparse
import hashlib
import os
import pathlib
import re
import sys

EDGES = ("west", "east", "south", "north")


class Failure(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure(f"{path}: no macro with a SIZE")
    return sizes


def read_def(path, bond_sizes):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = {}
    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = placement.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)

    # a bond pad's pin joins one net, a signal net or one of the supply nets
    bond_nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name, path).split(";"):
            head = statement.split(" + ", 1)[0]
            net = re.match(r"\s*-\s+(\S+)", head)
            if not net:
                continue
            for instance, pin in connection.findall(head):
                if instance in components and components[instance][0] in bond_sizes:
                    bond_nets.setdefault(instance, set()).add(net.group(1))
    return die, components, bond_nets


def pad_rows(die, components, bond_nets, bond_sizes):
    left, bottom, right, top = die
    rows = {edge: [] for edge in EDGES}
    bonds = [name for name, (master, *_) in components.items() if master in bond_sizes]
    if not bonds:
        raise Failure("no bond pads in the DEF")
    for bond in bonds:
        master, x, y, orient = components[bond]
        width, height = bond_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)

        instance = bond.removeprefix("IO_BOND_")
        if instance not in components:
            raise Failure(f"bond pad {bond} has no pad {instance}")
        nets = bond_nets.get(bond, set())
        if len(nets) != 1:
            raise Failure(f"bond pad {bond} joins {len(nets)} nets: {', '.join(sorted(nets)) or 'none'}")

        distances = {"west": centre[0] - left, "east": right - centre[0],
                     "south": centre[1] - bottom, "north": top - centre[1]}
        edge = min(distances, key=distances.get)
        # the instance names carry the edge too, and a pad placed on another edge is a floorplan error
        named = re.match(r"u_pad_([a-z]+)_", instance)
        if not named or named.group(1) != edge:
            raise Failure(f"pad {instance} has its bond pad on the {edge} edge")
        rows[edge].append((nets.pop(), instance, components[instance][0], centre))

    pads = {name for name in components if name.startswith("u_pad_")}
    unbonded = sorted(pads - {bond.removeprefix("IO_BOND_") for bond in bonds})
    if unbonded:
        raise Failure(f"pads without a bond pad: {', '.join(unbonded)}")

    for edge in EDGES:
        axis = 1 if edge in ("west", "east") else 0
        rows[edge].sort(key=lambda row: row[3][axis])
    return rows


def micrometres(value):
    if abs(value - round(value)) < 5e-4:
        return f"{round(value):,}"
    return f"{value:,.3f}".rstrip("0")


def table(rows, source):
    header = ("edge", "place", "pin", "instance", "cell", "x (um)", "y (um)")
    lines = []
    for edge in EDGES:
        for place, (pin, instance, cell, (x, y)) in enumerate(rows[edge], start=1):
            lines.append((edge, str(place), f"``{pin}``", f"``{instance}``", f"``{cell}``",
                          micrometres(x), micrometres(y)))
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    numeric = (1, 5, 6)

    def line(cells):
        text = [cell.rjust(width) if column in numeric else cell.ljust(width)
                for column, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([source, "", rule, line(header), rule] + [line(cells) for cells in lines] + [rule])


def main():
    parser = argparse.ArgumentParser(description="bond-pad table of a placed DEF, in reStructuredText")
    parser.add_argument("def_file", type=pathlib.Path)
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef", type=pathlib.Path,
                        default=flow_home and pathlib.Path(flow_home, "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"),
                        help="the bond pad's LEF, by default the flow platform's")
    parser.add_argument("--run", help="the sign-off run that judged the layout")
    options = parser.parse_args()

    try:
        if options.lef is None:
            raise Failure("no --lef and no FLOW_HOME for the bond pad's LEF")
        for path in (options.def_file, options.lef):
            if not path.is_file():
                raise Failure(f"no file {path}")
        bond_sizes = lef_sizes(options.lef)
        die, components, bond_nets = read_def(options.def_file, bond_sizes)
        rows = pad_rows(die, components, bond_nets, bond_sizes)
    except Failure as failure:
        sys.exit(f"bondpad_table: {failure}")

    digest = hashlib.sha256(options.def_file.read_bytes()).hexdigest()[:12]
    judged = f", the layout of run {options.run}" if options.run else ""
    source = (f"Generated by ``scripts/bondpad_table.py`` from ``{options.def_file}`` (SHA-256 {digest}"
              f"{judged}).")
    print(table(rows, source))
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES)
    print(f"bondpad_table: {sum(len(rows[edge]) for edge in EDGES)} bond pads, {counts}", file=sys.stderr)


if __name__ == "__main__":
    main()
