#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r"^chain (\d+): shift_clk(\d), (\d+) flops, (\d+) falling-edge flops in the group$")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq_\d+\s+(\S+)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Q", "X", "Y", "L_HI", "L_LO", "p2c")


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


def read_cells(path):
    """{instance: (cell, {pin: net})} of every kit cell and pad in the netlist."""
    with open(path) as netlist:
        text = netlist.read()
    return {name: (cell, {pin: net.strip() for pin, net in PIN.findall(body)})
            for cell, name, body in INSTANCE.findall(text)}


def trace_chains(cells):
    """Each scan-out pad's chain, from its last flop back to its first: lists of flop names by chain number."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, cell)

    # back through the repeaters to the scan flop that drives a net
    def flop_behind(net):
        for _ in range(64):
            if net not in driver:
                return None
            name, cell = driver[net]
            if SCAN_FLOP.match(f" {cell} {name}"):
                return name
            net = cells[name][1].get("A")
            if net is None:
                return None
        return None

    chains = {}
    for name, (cell, pins) in cells.items():
        match = re.fullmatch(r"scan_out\[(\d)\]", pins.get("pad", ""))
        if match and "c2p" in pins:
            chain = []
            flop = flop_behind(pins["c2p"])
            while flop is not None and len(chain) <= len(cells):
                chain.append(flop)
                flop = flop_behind(cells[flop][1].get("SCD", ""))
            chains[int(match.group(1))] = chain
    return chains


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

    # the chains as the netlist connects them, and their registers without a reset
    cells = read_cells(arguments.netlist)
    traced = trace_chains(cells)
    tied = {pins.get("L_HI") for cell, pins in cells.values() if cell.startswith("sg13g2_tiehi")}
    unreset = {}
    for chain in range(CHAINS):
        flops = traced.get(chain, [])
        if len(flops) != chains[chain][1]:
            sys.exit(f"FAIL: chain {chain} holds {len(flops)} flops from scan_out[{chain}] back in {arguments.netlist}, "
                     f"{chains[chain][1]} in {arguments.log}")
        unreset[chain] = sum(1 for flop in flops if cells[flop][1].get("RESET_B") in tied)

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
        words.append(f"+chain{chain}_unreset={unreset[chain]}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(words) + "\n")
    print(f"{CHAINS} chains, {total} scan flops, {sum(unreset.values())} of them without a reset")


if __name__ == "__main__":
    main()
