#!/usr/bin/env python3
"""Lists the pins that release 1.2's hold gates hold, from its routed DEF, by names that a fresh layout of the
same sources keeps: macro pins and pad pins, reached through any repeater chain behind a gate.

usage: eco_held_pins.py DEF
Writes one line per held pin: the pin, the function of its gate (nor2b or or2) and the gate.
"""
import re
import sys

GATE = re.compile(r"^eco2_hold_")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[0-9])_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"held pins: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    masters = {}
    nets = {}
    section = None
    current = []
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS) \d+ ;$", stripped):
                section = stripped.split()[0]
                continue
            if stripped in ("END COMPONENTS", "END NETS"):
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                current.append(stripped)
                if stripped.endswith(";"):
                    statement = " ".join(current)
                    current = []
                    name = statement.split()[1]
                    # connections come before the first property; routing points follow it
                    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
                    nets[name] = [(instance, pin) for instance, pin in CONNECTION.findall(head) if instance != "PIN"]
    if not masters or not nets:
        fail(f"{path} has no components or no nets")
    return masters, nets


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_held_pins.py DEF")
    masters, nets = read(sys.argv[1])

    # the net on each pin of a cell, and each cell's pins
    net_of = {}
    pins_of = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = name
            pins_of.setdefault(instance, []).append(pin)

    def function(master):
        match = re.match(r"^sg13g2_(nor2b|or2)_[0-9]+$", master)
        if not match:
            fail(f"a hold gate is a {master}")
        return match.group(1)

    def output_pin(instance):
        pins = [pin for pin in pins_of.get(instance, []) if pin in ("X", "Y")]
        if len(pins) != 1:
            fail(f"{instance} has {len(pins)} output pins on nets")
        return pins[0]

    gates = sorted(name for name in masters if GATE.match(name))
    if not gates:
        fail("no eco2_hold_ gates")
    held = []
    for gate in gates:
        kind = function(masters[gate])
        queue = [net_of[(gate, output_pin(gate))]]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == gate:
                    continue
                master = masters.get(instance)
                if master is None:
                    fail(f"{instance} on {net} is no component")
                if master.startswith("RM_IHPSG13_") or (instance.startswith("u_pad_") and pin == "c2p"):
                    held.append((f"{instance}/{pin}", kind, gate))
                elif REPEATER.match(master):
                    if pin != "A":
                        continue
                    queue.append(net_of[(instance, output_pin(instance))])
                else:
                    fail(f"{gate} reaches {instance}/{pin}, a {master}, which is neither a macro, a pad nor a repeater")
    for pin, kind, gate in held:
        print(pin, kind, gate)


if __name__ == "__main__":
    main()
