#!/usr/bin/env python3
"""Prints the constraint files of one mode, in the order that the sign-off configuration lists them."""
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
if sys.argv[2] not in modes:
    sys.exit(f"mode_sdc: no mode {sys.argv[2]} in {sys.argv[1]}")
print(" ".join(modes[sys.argv[2]]))
