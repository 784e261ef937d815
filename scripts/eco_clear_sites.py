#!/usr/bin/env python3
"""Writes, for each placement row of a routed DEF, the stretches that signal wiring covers on Metal1 and Metal2,
so that an ECO can put a new cell where its pins reach Metal2 without moving another net's wires.

A Metal2 wire, a Via1 or a Metal1 or Metal2 patch that overlaps a row covers its x extent there, widened by the
margin. The output has one line per row: the row's lower edge, then the covered stretches as pairs of x, merged,
in database units. Fails on a DEF without rows or routed nets, and on a routing statement it cannot read.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\(\s*[^)]*\)|RECT\s*\(\s*[^)]*\)|\S+")
HALF_WIDTH = {"Metal1": 80, "Metal2": 100}
VIA1_HALF = 190


def statements(lines):
    """The NETS section's net statements, each as one string."""
    inside = False
    current = []
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def shapes(statement):
    """Boxes (layer, x1, y1, x2, y2) of the Metal1, Metal2 and Via1 shapes of one net's wiring."""
    at = statement.find("+ ROUTED")
    if at < 0:
        return
    for path in re.split(r"\+ ROUTED|\bNEW\b", statement[at:])[1:]:
        path = path.split(" + ")[0].strip().rstrip(";").strip()
        if not path:
            continue
        tokens = TOKEN.findall(path)
        layer = tokens[0]
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        if index < len(tokens) and tokens[index] == "TAPERRULE":
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            index += 2
        previous = None
        for token in tokens[index:]:
            if token.startswith("RECT"):
                numbers = [int(value) for value in re.findall(r"-?\d+", token)]
                if previous is None or len(numbers) != 4:
                    raise ValueError(f"unread patch in: {path[:120]}")
                if layer in HALF_WIDTH:
                    x, y = previous
                    yield layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]
                continue
            match = POINT.fullmatch(token)
            if match:
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                if previous is not None and layer in HALF_WIDTH and (x, y) != previous:
                    half = HALF_WIDTH[layer]
                    yield (layer, min(x, previous[0]) - half, min(y, previous[1]) - half,
                           max(x, previous[0]) + half, max(y, previous[1]) + half)
                previous = (x, y)
                continue
            if token == "VIRTUAL" or token == "MASK":
                continue
            if re.fullmatch(r"[A-Za-z]\w*", token):
                # a via at the last point; Via1 covers Metal1 and Metal2 around it, higher vias are off the rows
                if previous is None:
                    raise ValueError(f"via without a point in: {path[:120]}")
                if token.startswith("Via1"):
                    x, y = previous
                    yield "Via1", x - VIA1_HALF, y - VIA1_HALF, x + VIA1_HALF, y + VIA1_HALF
                continue
            if re.fullmatch(r"-?\d+", token):
                continue
            raise ValueError(f"unread token {token} in: {path[:120]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--margin", type=int, default=100, help="widening of each shape, database units")
    options = parser.parse_args()

    with open(options.def_file) as lines:
        text = lines.readlines()
    rows = {}
    for line in text:
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
        if match:
            rows[int(match.group(2))] = None
    if not rows:
        sys.exit("eco clear sites: the DEF has no rows")
    heights = sorted(rows)
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 3780

    covered = {row: [] for row in heights}
    routed = 0
    try:
        for statement in statements(text):
            found = False
            for layer, x1, y1, x2, y2 in shapes(statement):
                found = True
                first = (y1 - heights[0]) // height
                last = (y2 - heights[0]) // height
                for index in range(max(first, 0), min(last, len(heights) - 1) + 1):
                    row = heights[index]
                    if y2 > row and y1 < row + height:
                        covered[row].append((x1 - options.margin, x2 + options.margin))
            routed += found
    except ValueError as error:
        sys.exit(f"eco clear sites: {error}")
    if routed == 0:
        sys.exit("eco clear sites: the DEF has no routed nets")

    with open(options.output, "w") as output:
        for row in heights:
            merged = []
            for start, end in sorted(covered[row]):
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            output.write(" ".join([str(row)] + [f"{start} {end}" for start, end in merged]) + "\n")
    print(f"eco clear sites: {routed} routed nets, {len(heights)} rows, written to {options.output}")


if __name__ == "__main__":
    main()
