#!/usr/bin/env python3
"""Writes one mode's constraints as a single SDC, the files of its [[mode]] table in their order."""
import argparse
import pathlib
import re
import sys
import tomllib


def commands(text):
    """Splits SDC text into whole commands, each with its continuation lines."""
    found = []
    current = []
    for line in text.splitlines():
        current.append(line)
        if not line.endswith("\\"):
            found.append("\n".join(current))
            current = []
    if current:
        found.append("\n".join(current))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=pathlib.Path)
    parser.add_argument("mode")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--no-library-drivers", action="store_true",
                        help="leave out set_driving_cell commands that name a library")
    options = parser.parse_args()

    with options.config.open("rb") as handle:
        config = tomllib.load(handle)
    modes = {mode.get("name"): mode.get("sdc", []) for mode in config.get("mode", [])}
    if options.mode not in modes:
        sys.exit(f"handoff_sdc: no mode {options.mode} in {options.config}")
    files = [pathlib.Path(name) for name in modes[options.mode]]
    if not files:
        sys.exit(f"handoff_sdc: mode {options.mode} lists no constraint files")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"handoff_sdc: mode {options.mode}: no file {', '.join(missing)}")

    parts = []
    dropped = 0
    for path in files:
        text = path.read_text()
        if options.no_library_drivers:
            kept = []
            for command in commands(text):
                if re.match(r"\s*set_driving_cell\b", command) and re.search(r"\s-library\s", command):
                    dropped += 1
                    continue
                kept.append(command)
            text = "\n".join(kept) + "\n"
        parts.append(f"# {path}\n{text.rstrip()}\n")
    options.output.write_text("\n".join(parts))
    print(f"handoff_sdc: mode {options.mode}, {len(files)} files, {dropped} library drivers left out")


if __name__ == "__main__":
    main()
