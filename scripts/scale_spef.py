#!/usr/bin/env python3
"""Writes a corner's SPEF from the nominal extraction, its capacitance scaled through the file's unit."""
import pathlib
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py NOMINAL SCALE OUTPUT")
    nominal, scale, output = pathlib.Path(sys.argv[1]), float(sys.argv[2]), pathlib.Path(sys.argv[3])
    text = nominal.read_text()
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        sys.exit(f"scale_spef: {nominal} holds no routed net or no capacitance unit of 1 PF")
    text = text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale:g} PF", 1)

    # A slash inside a flat name would be read as a level of hierarchy, so such a file takes | as its divider.
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    output.write_text(text)
    print(f"scale_spef: {output}, {text.count('*D_NET')} nets, capacitance times {scale:g}")


if __name__ == "__main__":
    main()
