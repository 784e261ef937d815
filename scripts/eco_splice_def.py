#!/usr/bin/env python3
"""Splice the wiring of an ECO's changed nets into the placed ECO's DEF.

The ECO routes its changed nets in a session of their own, with every other net held as fixed shapes, so that the
router can't move a neighbour. That session's DEF has the changed nets' wiring; the placed DEF, written before it,
has every other net's wiring as the start layout had it. This writes the placed DEF with the changed nets' entries
taken from the routed DEF, after checking that both DEFs hold the same cells and that each changed net keeps its
pins.

usage: eco_splice_def.py PLACED_DEF ROUTED_DEF NET_LIST OUT_DEF
"""
import re
import sys


def fail(message):
    print(f"eco splice: FAIL, {message}")
    sys.exit(1)


def sections(path):
    """The file's lines, and each NETS entry as (first line index, last line index) by net name."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    components = []
    inside = None
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^(NETS|COMPONENTS) \d+ ;$", stripped):
            inside = stripped.split()[0]
            continue
        if stripped in ("END NETS", "END COMPONENTS"):
            inside = None
            continue
        if inside == "COMPONENTS":
            components.append(stripped)
        if inside != "NETS":
            continue
        if start is None:
            if not stripped.startswith("- "):
                fail(f"{path} line {index + 1}: a NETS entry doesn't start here")
            start = index
            name = stripped.split()[1]
        if stripped.endswith(";"):
            if name in entries:
                fail(f"{path} names net {name} twice")
            entries[name] = (start, index)
            start = None
    if inside is not None or start is not None:
        fail(f"{path} ends inside a section")
    if not entries:
        fail(f"{path} has no NETS entries")
    return lines, entries, components


def pins(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_splice_def.py PLACED_DEF ROUTED_DEF NET_LIST OUT_DEF")
    placed_path, routed_path, list_path, out_path = sys.argv[1:]
    placed, placed_nets, placed_cells = sections(placed_path)
    routed, routed_nets, routed_cells = sections(routed_path)
    if placed_cells != routed_cells:
        fail("the routed DEF's components differ from the placed DEF's")
    with open(list_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"{list_path} names no nets")
    replace = {}
    for name in changed:
        if name not in placed_nets or name not in routed_nets:
            fail(f"net {name} is missing from a DEF")
        if pins(placed, placed_nets[name]) != pins(routed, routed_nets[name]):
            fail(f"net {name} has other pins in the routed DEF")
        first, last = routed_nets[name]
        entry = routed[first:last + 1]
        if not any("+ ROUTED" in line for line in entry):
            fail(f"net {name} has no wiring in the routed DEF")
        replace[placed_nets[name][0]] = (placed_nets[name][1], entry)
    out = []
    index = 0
    while index < len(placed):
        if index in replace:
            last, entry = replace[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(placed[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"eco splice: {len(changed)} nets' wiring from {routed_path}, every other net's from {placed_path}")


if __name__ == "__main__":
    main()
