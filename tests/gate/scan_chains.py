#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r"^chain (\d+): shift_clk(\d), (\d+) flops, (\d+) falling-edge flops in the group$")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq_\d+\s+(\S+)")


def read_log(path):
    chains = {}
    with open(path) as log:
        for line in log:
            match = CHAIN_LINE.match(line.strip())
            if match:
                chain, group, length, falling = (int(value) for value in match.groups())
                chains[chain] = (group, length, falling)
    return chains


def count_scan_flops(path, leave_out):
    count = 0
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match and not (leave_out and fnmatch.fnmatchcase(match.group(1).lstrip("\\"), leave_out)):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("netlist")
    parser.add_argument("output")
    # spare flops, which no chain takes
    parser.add_argument("--leave-out", default="")
    arguments = parser.parse_args()

    chains = read_log(arguments.log)
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        sys.exit(f"FAIL: no line for chains {missing} in {arguments.log}")
    for chain in range(CHAINS):
        if chains[chain][0] != chain // 2:
            sys.exit(f"FAIL: chain {chain} shifts on shift_clk{chains[chain][0]}")

    total = sum(length for _, length, _ in chains.values())
    flops = count_scan_flops(arguments.netlist, arguments.leave_out)
    if flops != total:
        sys.exit(f"FAIL: {flops} scan flops in {arguments.netlist}, {total} in the chains of {arguments.log}")

    # the stitch puts a group's falling-edge flops at the head of its first chain
    words = []
    for chain in range(CHAINS):
        _, length, group_falling = chains[chain]
        if chain % 2 == 0:
            falling = min(group_falling, length)
        else:
            falling = group_falling - min(group_falling, chains[chain - 1][1])
        words.append(f"+chain{chain}_length={length}")
        words.append(f"+chain{chain}_falling={falling}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(words) + "\n")
    print(f"{CHAINS} chains, {total} scan flops")


if __name__ == "__main__":
    main()
