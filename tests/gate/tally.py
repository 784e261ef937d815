#!/usr/bin/env python3
import argparse
import os
import re
import sys

COUNT_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME:LOG:EXIT:SECONDS")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for run in arguments.runs:
        name, log, status, seconds = run.rsplit(":", 3)
        status = int(status)
        print(f"{name}: exit {status}, {seconds} s, log {log}")
        counted = None
        if os.path.isfile(log):
            with open(log, errors="replace") as lines:
                for line in lines:
                    line = line.rstrip("\n")
                    if line.startswith(("PASS: ", "FAIL: ", "NOTE: ")):
                        print(f"  {line}")
                    match = COUNT_LINE.match(line)
                    if match:
                        counted = (int(match.group(1)), int(match.group(2)))
        if counted is None:
            print(f"  FAIL: {name} wrote no count line")
            failed += 1
        else:
            passed += counted[0]
            failed += counted[1]
        if status == 124:
            print(f"  FAIL: {name} timed out")
            failed += 1
        elif status != 0:
            print(f"  FAIL: {name} ended with exit {status}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
