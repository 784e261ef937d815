#!/usr/bin/env python3
"""Tabulates the worst slack of each mode and corner before and after an ECO, overall and through its edits.

Reads eco1_slack_MODE_ROLE.txt from both layout folders. Fails on a missing or unread file, and on a negative
slack after the ECO.
"""
import argparse
import pathlib
import re
import sys

MODES = ("func", "bist", "shift")
ROLES = ("slow", "fast")
LINE = re.compile(r"^slack (\w+) (\w+) (\S+) (setup|hold) (-?\d+\.\d+|untimed)$")


def read(folder, mode, role, points):
    path = pathlib.Path(folder) / f"eco1_slack_{mode}_{role}.txt"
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--points", required=True, help="the pins, separated by spaces")
    options = parser.parse_args()
    points = options.points.split()

    negative = []
    print(f"{'mode':6} {'corner':6} {'through':16} {'side':5} {'before':>8} {'after':>8} {'change':>7}")
    for mode in MODES:
        for role in ROLES:
            before = read(options.before, mode, role, points)
            after = read(options.after, mode, role, points)
            for point in ["all"] + points:
                for side in ("setup", "hold"):
                    old, new = before[(point, side)], after[(point, side)]
                    print(f"{mode:6} {role:6} {point:16} {side:5} {old:>8} {new:>8} {change(old, new):>7}")
                    if new != "untimed" and float(new) < 0:
                        negative.append(f"{mode} {role} {point} {side} {new}")
    if negative:
        print("eco slack table: FAIL, negative slack after the ECO: " + "; ".join(negative))
        sys.exit(1)
    print("eco slack table: pass, no negative slack after the ECO")


if __name__ == "__main__":
    main()
