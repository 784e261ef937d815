"""Runs the TopMetal2 wide-line space check on each case of tests/cases/wide_space.txt.

python3 tests/flow/wide_space_test.py OUT_FOLDER

Each case is drawn on TopMetal2 in a GDS of its own in OUT_FOLDER. The check must pass when it is told the case's
number of markers, and where that number is above 0, it must fail as it runs on a layout, expecting none.
"""
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests/cases/wide_space.txt")
CHECK = os.path.join(ROOT, "scripts/check_wide_space.py")


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "case" and len(words) == 3:
                cases.append((words[1], int(words[2]), []))
            elif len(words) == 4 and cases:
                cases[-1][2].append([float(word) for word in words])
            else:
                sys.exit(f"wide_space_test: {path}:{number}: can't read '{line.strip()}'")
    if not cases:
        sys.exit(f"wide_space_test: {path} has no case")
    return cases


def draw(name, rectangles, path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(134, 0)
    for x1, y1, x2, y2 in rectangles:
        cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    layout.write(path)


def run(path, expect):
    result = subprocess.run([sys.executable, CHECK, path, "--expect", str(expect)], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1:] or [result.stderr.strip()]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.splitlines()[2])
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    failed = 0
    cases = read_cases(CASES)
    for name, expect, rectangles in cases:
        path = os.path.join(out, f"{name}.gds")
        draw(name, rectangles, path)
        code, last = run(path, expect)
        verdict = code == 0
        if expect > 0:
            bad_code, _ = run(path, 0)
            verdict = verdict and bad_code == 1
        print(f"{'pass' if verdict else 'FAIL'}: {name}, {expect} markers expected: {last[0]}")
        failed += not verdict
    print(f"wide_space_test: {len(cases) - failed} of {len(cases)} cases pass")
    sys.exit(1 if failed else 0)


main()
