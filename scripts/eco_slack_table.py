#!/usr/bin/env python3
"""Tabulates the worst slack of each mode and corner before and after an ECO, overall and through its edits.

Reads NAME_MODE_ROLE.txt from both layout folders. Fails on a missing or unread file, and on a negative
slack after the ECO. With --keep-margin it also fails where a mode's worst setup or hold slack at a corner
falls below its value before the ECO, and where a path through an edit is that mode's worst after it.
"""
import argparse
import pathlib
import re
import sys

MODES = ("func", "bist", "shift")
ROLES = ("slow", "fast")
LINE = re.compile(r"^slack (\w+) (\w+) (\S+) (setup|hold) (-?\d+\.\d+|untimed)$")


def read(folder, name, mode, role, points):
    path = pathlib.Path(folder) / f"{name}_{mode}_{role}.txt"
    if not path.is_file():
        sys.exit(f"eco slack table: no file {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if not match or match.group(1) != mode or match.group(2) != role:
            sys.exit(f"eco slack table: unread line in {path}: {line}")
        found[(match.group(3), match.group(4))] = match.group(5)
    for point in ["all"] + points:
        for side in ("setup", "hold"):
            if (point, side) not in found:
                sys.exit(f"eco slack table: {path} has no {side} slack for {point}")
    return found


def change(before, after):
    if "untimed" in (before, after):
        return "-"
    return f"{float(after) - float(before):+.3f}"


def summarise(options, points):
    """Per mode and corner: the worst slacks before and after, and the lowest slack and largest loss through an
    edit after it, as rows of a reStructuredText list table."""
    print("   * - mode\n     - corner\n     - worst setup, before and after\n     - worst hold, before and after"
          "\n     - lowest setup and hold through an edit\n     - largest setup loss through an edit")
    for mode in MODES:
        for role in ROLES:
            before = read(options.before, options.name, mode, role, points)
            after = read(options.after, options.name, mode, role, points)
            timed = {side: [(float(after[(point, side)]), point) for point in points
                            if "untimed" not in (after[(point, side)], before[(point, side)])]
                     for side in ("setup", "hold")}
            losses = [(float(after[(point, "setup")]) - float(before[(point, "setup")]), point)
                      for _, point in timed["setup"]]
            lowest = [f"{min(timed[side])[0]:.3f}" if timed[side] else "untimed" for side in ("setup", "hold")]
            loss = f"{min(losses)[0]:+.3f} at ``{min(losses)[1]}``" if losses else "none timed"
            print(f"   * - {mode}\n     - {role}\n     - {before[('all', 'setup')]}, {after[('all', 'setup')]}"
                  f"\n     - {before[('all', 'hold')]}, {after[('all', 'hold')]}\n     - {lowest[0]}, {lowest[1]}"
                  f"\n     - {loss}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--points", required=True, help="the pins, separated by spaces")
    parser.add_argument("--name", default="eco1_slack", help="the files' name before _MODE_ROLE.txt")
    parser.add_argument("--summary", action="store_true",
                        help="print one reStructuredText row per mode and corner instead of every point")
    parser.add_argument("--keep-margin", action="store_true",
                        help="fail where a worst slack drops, or where a path through an edit is the worst")
    options = parser.parse_args()
    points = options.points.split()
    width = max(len(point) for point in ["through"] + points)

    if options.summary:
        summarise(options, points)
        return
    failures = []
    print(f"{'mode':6} {'corner':6} {'through':{width}} {'side':5} {'before':>8} {'after':>8} {'change':>7}")
    for mode in MODES:
        for role in ROLES:
            before = read(options.before, options.name, mode, role, points)
            after = read(options.after, options.name, mode, role, points)
            for point in ["all"] + points:
                for side in ("setup", "hold"):
                    old, new = before[(point, side)], after[(point, side)]
                    print(f"{mode:6} {role:6} {point:{width}} {side:5} {old:>8} {new:>8} {change(old, new):>7}")
                    if new != "untimed" and float(new) < 0:
                        failures.append(f"negative slack {mode} {role} {point} {side} {new}")
                    if not options.keep_margin:
                        continue
                    if point == "all" and "untimed" not in (old, new) and float(new) < float(old):
                        failures.append(f"worst {side} slack of {mode} at {role} fell from {old} to {new}")
                    if point != "all" and new != "untimed" and new == after[("all", side)]:
                        failures.append(f"the path through {point} is the worst {side} path of {mode} at {role}")
    if failures:
        print("eco slack table: FAIL, " + "; ".join(failures))
        sys.exit(1)
    if options.keep_margin:
        print("eco slack table: pass, no negative slack, no worst slack lower than before the ECO, and no path "
              "through an edit the worst")
    else:
        print("eco slack table: pass, no negative slack after the ECO")


if __name__ == "__main__":
    main()
