#!/usr/bin/env python3
"""Judge the router's violation report of an ECO that routed its changed nets with every other net held.

The held nets stand in the router's session as fixed shapes, a clock net's a spacing wider than its wires, so the
report also lists violations among held shapes alone, which are not the layout's. A violation that names a changed
net, or names no source, fails; the rest are counted.

usage: eco_route_violations.py DRC_REPORT NET_LIST
"""
import re
import sys


def fail(message):
    print(f"eco route violations: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_route_violations.py DRC_REPORT NET_LIST")
    report_path, list_path = sys.argv[1:]
    with open(list_path) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        fail(f"{list_path} names no nets")
    with open(report_path) as handle:
        text = handle.read()
    blocks = text.split("violation type:")
    if blocks[0].strip():
        fail(f"{report_path} starts with a line that isn't a violation")
    failing = []
    held_only = 0
    for block in blocks[1:]:
        kind = block.strip().splitlines()[0].strip()
        sources = re.search(r"^\s*srcs:(.*)$", block, re.MULTILINE)
        if not sources or not sources.group(1).split():
            failing.append(f"{kind} with no source")
            continue
        names = [re.sub(r"\\(.)", r"\1", source[4:]) for source in sources.group(1).split()
                 if source.startswith("net:")]
        hit = [name for name in names if name in changed]
        if hit:
            failing.append(f"{kind} on {' '.join(hit)}")
        else:
            held_only += 1
    print(f"eco route violations: {len(failing)} on changed nets, {held_only} among held shapes only")
    for item in failing[:20]:
        print(f"  {item}")
    if failing:
        fail(f"the router left {len(failing)} violations on changed nets")


if __name__ == "__main__":
    main()
