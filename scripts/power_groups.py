#!/usr/bin/env python3
"""Power of a sign-off run by cell group and wire, and its pads by pin, from the run's power table and layout."""
import argparse
import collections
import json
import os
import pathlib
import re
import sys

from shift_power import Failure, need, read_activity, read_instances

GROUPS = ("clock tree", "repeaters", "hold buffers", "spares and ties", "logic", "flops", "macros", "pads",
          "physical", "other")
SPARE_PREFIX = "spare_"
# Names that the layout stages give the cells they add. The tree stage also names its copies of
# clock-network gates clone_N_, and the repairs of these layouts clone none.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|clone_\d+_)")
HOLD = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|input|output)\d+$|^scan_in_repeater_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PAD = re.compile(r"^sg13g2_IOPad")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antenna|Filler|Corner)|bondpad_)")
# flops and latches
FLOP = re.compile(r"^sg13g2_(s?df|dl(?!ygate))")
# the synthesis's cells, and the gates of release 1.2's ECO
SYNTHESIS = re.compile(r"^(_\d+_$|u_|eco\d+_hold_)")
PAD_CORE_PINS = ("c2p", "p2c")
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FIGURE_TOLERANCE_MW = 0.0005


def group_of(name, master):
    if name.startswith(SPARE_PREFIX) or TIE.match(master):
        return "spares and ties"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold buffers"
    if REPEATER.match(name):
        return "repeaters"
    if PAD.match(master):
        return "pads"
    if MACRO.match(master):
        return "macros"
    if PHYSICAL.match(master):
        return "physical"
    if SYNTHESIS.match(name):
        return "flops" if FLOP.match(master) else "logic"
    return "other"


def unescape(name):
    return name.replace("\\", "")


# layout

STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^(\S+)\s*(?:\+.*)?;$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    components = {}
    places = {}
    units = None
    pins = {}
    nets = {}
    section = None
    pending = None
    text = []

    def close_pin():
        statement = " ".join(text)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if not net or not direction:
            raise Failure(f"unparsed pin {pending} in {path}")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[pending] = (unescape(net.group(1)), direction.group(1).lower(), use.group(1).lower() if use else "signal")

    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                head = stripped.split(" ", 1)[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if stripped == f"END {section}":
                if section == "PINS" and pending is not None:
                    close_pin()
                section = None
                pending = None
                continue
            statement = STATEMENT.match(line)
            if section == "COMPONENTS":
                if not statement:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                master = COMPONENT.match(statement.group(2).strip())
                if not master:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                name = unescape(statement.group(1))
                components[name] = master.group(1)
                place = PLACEMENT.search(statement.group(2))
                if place and units:
                    places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "PINS":
                if statement:
                    if pending is not None:
                        close_pin()
                    pending = unescape(statement.group(1))
                    text = [statement.group(2)]
                elif pending is None:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                else:
                    text.append(stripped)
            else:
                if statement:
                    pending = unescape(statement.group(1))
                    if pending in nets:
                        raise Failure(f"{path}:{number}: net {pending} twice")
                    nets[pending] = []
                    rest = statement.group(2)
                elif stripped.startswith("(") and pending is not None:
                    rest = stripped
                elif stripped.startswith(("+", "NEW")) or stripped == ";":
                    pending = None
                    continue
                else:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                connections = re.split(r"\s[+;]", " " + rest, maxsplit=1)
                for instance, pin in CONNECTION.findall(connections[0]):
                    nets[pending].append((unescape(instance), pin))
                if len(connections) > 1:
                    pending = None
    if section is not None:
        raise Failure(f"{path} ends inside its {section} section, so it may be truncated")
    if not components or not nets:
        raise Failure(f"{path} has no components or no nets")
    return components, places, pins, nets


# run

def run_file(run, here, named):
    # power.tcl names the files that the timer read. Those inside the run are taken from the folder given, so
    # that a copied run reads its own.
    relative = os.path.relpath(named, os.path.dirname(here))
    if relative.startswith(".."):
        return pathlib.Path(named)
    return run / relative


def read_power_script(run):
    path = need(run / "power" / "power.tcl")
    text = path.read_text()
    fields = {}
    for key in ("here", "spef", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            raise Failure(f"{path} names no {key}")
        fields[key] = match.group(1)
    libraries = re.search(r'^set ::so::libs \[list ((?:"[^"]*" ?)+)\]$', text, re.M)
    if not libraries:
        raise Failure(f"{path} names no Liberty list")
    first = run_file(run, fields["here"], re.findall(r'"([^"]*)"', libraries.group(1))[0])
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", need(first).read_text(), re.M)
    if not voltage:
        raise Failure(f"{first} gives no nom_voltage")
    if not fields["spef"]:
        raise Failure(f"{path} reads no parasitics, so the wire cannot be told from the pins")
    return (need(run_file(run, fields["here"], fields["spef"])), need(run_file(run, fields["here"], fields["annotate"])),
            float(voltage.group(1)))


def read_spef(path):
    names = {}
    nets = {}
    loads = {}
    unit = None
    section = None
    net = None
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped.startswith("*C_UNIT"):
                parts = stripped.split()
                scale = {"PF": 1e-12, "FF": 1e-15}.get(parts[2].upper()) if len(parts) == 3 else None
                if scale is None:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                unit = float(parts[1]) * scale
                continue
            if stripped in ("*NAME_MAP", "*PORTS"):
                section = stripped
                continue
            if stripped.startswith("*D_NET"):
                parts = stripped.split()
                if len(parts) != 3 or unit is None:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                net = unescape(names.get(parts[1], parts[1]))
                nets[net] = [float(parts[2]) * unit, [], 0]
                section = "net"
                continue
            if stripped in ("*CONN", "*CAP", "*RES", "*END"):
                section = stripped if net is not None else None
                if stripped == "*END":
                    net = None
                continue
            if section == "*NAME_MAP":
                parts = stripped.split()
                if len(parts) != 2 or not re.match(r"^\*\d+$", parts[0]):
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                names[parts[0]] = parts[1]
            elif section == "*PORTS":
                if len(stripped.split()) < 2:
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
            elif section == "*CONN":
                parts = stripped.split()
                if len(parts) < 3 or parts[0] not in ("*I", "*P") or parts[2] not in ("I", "O", "B"):
                    raise Failure(f"unparsed line {path}:{number}: {stripped}")
                if parts[0] == "*I":
                    if ":" not in parts[1]:
                        raise Failure(f"unparsed line {path}:{number}: {stripped}")
                    instance, pin = parts[1].rsplit(":", 1)
                    instance = unescape(names.get(instance, instance))
                    if parts[2] == "I":
                        nets[net][2] += 1
                        loads[(instance, pin)] = net
                    else:
                        nets[net][1].append((instance, pin))
    if not nets:
        raise Failure(f"{path} holds no net")
    return nets, loads


class Run:
    def __init__(self, folder, layout, name):
        self.name = name
        self.folder = folder
        spef, annotate, self.voltage = read_power_script(folder)
        self.instances = read_instances(folder / "power" / "instances.tsv")
        report = need(folder / "report.json")
        try:
            self.figures = json.loads(report.read_text())["figures"]
            self.power_mw = float(self.figures["power_mw"])
            self.pad_power_mw = float(self.figures["pad_power_mw"])
        except (ValueError, KeyError, TypeError):
            raise Failure(f"{report} gives no power_mw and pad_power_mw") from None
        self.components, self.places, self.pins, self.def_nets = read_def(layout)
        # Tcl quoting leaves \$ in the names as well as \[ and \]
        self.activity = {unescape(name): value for name, value in read_activity(annotate).items()}
        self.spef, self.loads = read_spef(spef)
        self.check_layout(layout)
        self.wire = self.wire_by_instance(spef)
        self.groups = self.by_group()
        self.pads = self.pads_by_pin()

    def check_layout(self, layout):
        missing = sorted(set(self.instances) - set(self.components))
        extra = sorted(set(self.components) - set(self.instances))
        if missing or extra:
            raise Failure(f"{layout} and {self.folder}/power/instances.tsv differ: {len(missing)} instances not in "
                          f"the layout ({', '.join(missing[:3])}), {len(extra)} cells not in the table "
                          f"({', '.join(extra[:3])})")
        for instance, row in self.instances.items():
            if row["cell"] != self.components[instance]:
                raise Failure(f"{instance} is {row['cell']} in the power table and {self.components[instance]} "
                              f"in {layout}")

    def wire_by_instance(self, spef):
        wire = collections.defaultdict(lambda: [0.0, 0.0])
        for net, (capacitance, drivers, _) in self.spef.items():
            if len(drivers) > 1:
                raise Failure(f"{spef}: net {net} has {len(drivers)} drivers")
            for instance, pin in drivers:
                if instance not in self.instances:
                    raise Failure(f"{spef}: net {net} is driven by {instance}, which the power table lacks")
                if PAD.match(self.instances[instance]["cell"]) and pin not in PAD_CORE_PINS:
                    raise Failure(f"{spef}: net {net} is driven by pad pin {instance}/{pin}, whose supply is not read")
                key = f"{instance}.{pin}"
                if key not in self.activity:
                    raise Failure(f"no activity for {key}, which drives {net}")
                wire[instance][0] += 0.5 * self.voltage ** 2 * self.activity[key][0] * capacitance
                wire[instance][1] += capacitance
        for instance, (power, _) in wire.items():
            switching = self.instances[instance]["switching"]
            if power > switching * (1 + 1e-6) + 1e-15:
                raise Failure(f"{instance}: its nets' wire draws {power:.4e} W, more than its switching power "
                              f"{switching:.4e} W")
        return wire

    def by_group(self):
        groups = {group: collections.Counter() for group in GROUPS + ("wire",)}
        for instance, row in self.instances.items():
            wire, capacitance = self.wire.get(instance, (0.0, 0.0))
            entry = groups[group_of(instance, row["cell"])]
            entry["cells"] += 1
            entry["internal"] += row["internal"]
            entry["pins"] += row["switching"] - wire
            entry["leakage"] += row["leakage"]
            entry["total"] += row["total"] - wire
            entry["wire"] += wire
            entry["capacitance"] += capacitance
            groups["wire"]["pins"] += wire
            groups["wire"]["total"] += wire
        table_total = sum(row["total"] for row in self.instances.values())
        summed = sum(entry["total"] for entry in groups.values())
        if abs(summed - table_total) > 1e-12 + 1e-9 * table_total:
            raise Failure(f"{self.name}: the groups add up to {summed * 1e3:.6f} mW, the power table to "
                          f"{table_total * 1e3:.6f} mW")
        if abs(table_total * 1e3 - self.power_mw) > FIGURE_TOLERANCE_MW:
            raise Failure(f"{self.name}: the power table adds up to {table_total * 1e3:.4f} mW, the power check "
                          f"reports {self.power_mw:.4f} mW")
        return groups

    def unclassed(self):
        names = sorted(name for name, row in self.instances.items() if group_of(name, row["cell"]) == "other")
        return f"{len(names)}" + (f" ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})" if names else "")

    def pads_by_pin(self):
        pads = {}
        by_pad_pin = {}
        for net, connections in self.def_nets.items():
            for instance, pin in connections:
                by_pad_pin[(instance, pin)] = net
        for instance, row in sorted(self.instances.items()):
            if not PAD.match(row["cell"]):
                continue
            port = None
            for owner in (instance, f"IO_BOND_{instance}"):
                net = by_pad_pin.get((owner, "pad"))
                if net is not None:
                    ports = [pin for who, pin in self.def_nets[net] if who == "PIN"]
                    if ports:
                        port = ports[0]
                        break
            if port is None or port not in self.pins:
                raise Failure(f"pad {instance} joins no pin of the layout")
            _, direction, use = self.pins[port]
            core_pin = next((pin for pin in PAD_CORE_PINS if (instance, pin) in by_pad_pin), None)
            core_net = by_pad_pin.get((instance, core_pin)) if core_pin else None
            parasitics = self.spef.get(core_net) if core_net else None
            wire, _ = self.wire.get(instance, (0.0, 0.0))
            pads[instance] = {
                "port": port, "direction": direction if use == "signal" else f"{direction} {use}",
                "cell": row["cell"], "internal": row["internal"], "switching": row["switching"], "wire": wire,
                "leakage": row["leakage"], "total": row["total"], "core_pin": core_pin,
                "core_capacitance": parasitics[0] if parasitics else None,
                "core_driver": self.core_driver(parasitics, instance),
                "source": self.source(core_net) if core_pin == "c2p" else None,
                "reach": self.reach(instance, core_net),
                "core_loads": parasitics[2] if parasitics else None,
                "density": self.activity.get(f"{instance}.pad", (None,))[0],
            }
        total = sum(pad["total"] for pad in pads.values())
        if abs(total * 1e3 - self.pad_power_mw) > FIGURE_TOLERANCE_MW:
            raise Failure(f"{self.name}: the pads add up to {total * 1e3:.4f} mW, the power check reports "
                          f"{self.pad_power_mw:.4f} mW")
        return pads

    def reach(self, pad, net):
        # farthest cell origin on the pad's core-side net from the pad's own, in um
        if net is None or pad not in self.places:
            return None
        x, y = self.places[pad]
        cells = [self.places[owner] for owner, _ in self.def_nets[net] if owner != pad and owner in self.places]
        return max((abs(cx - x) + abs(cy - y) for cx, cy in cells), default=None)

    def source(self, net):
        # the cell behind the repeaters that drive an output pad
        for _ in range(64):
            drivers = self.spef[net][1] if net in self.spef else []
            if not drivers:
                return None
            instance = drivers[0][0]
            if not REPEATER_CELL.match(self.instances[instance]["cell"]):
                return instance
            net = self.loads.get((instance, "A"))
        return None

    def core_driver(self, parasitics, pad):
        if not parasitics:
            return None
        drivers = [instance for instance, _ in parasitics[1] if instance != pad]
        return self.instances[drivers[0]]["cell"].replace("sg13g2_", "") if drivers else None


# report

def table(headers, rows, title=None):
    cells = [[str(item) for item in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, ""] if title else []
    lines.append(rule)
    for index, row in enumerate(cells):
        lines.append("  ".join(item.ljust(width) if column == 0 or not re.match(r"^[-+]?\d+(\.\d+)?$", item)
                               else item.rjust(width) for column, (item, width) in enumerate(zip(row, widths))))
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def mw(watts, digits=4):
    return f"{watts * 1e3:.{digits}f}"


def uw(watts, digits=3, sign=False):
    return f"{watts * 1e6:{'+' if sign else ''}.{digits}f}"


def group_rows(run):
    rows = []
    for group in GROUPS:
        entry = run.groups[group]
        rows.append([group, entry["cells"], mw(entry["internal"]), mw(entry["pins"]), uw(entry["leakage"]),
                     mw(entry["total"]), mw(entry["wire"]), f"{entry['capacitance'] * 1e12:.2f}"])
    wire = run.groups["wire"]
    rows.append(["wire", "", "", mw(wire["total"]), "", mw(wire["total"]), "", ""])
    rows.append(["total", sum(run.groups[group]["cells"] for group in GROUPS),
                 mw(sum(entry["internal"] for entry in run.groups.values())),
                 mw(sum(entry["pins"] for entry in run.groups.values())),
                 uw(sum(entry["leakage"] for entry in run.groups.values())),
                 mw(sum(entry["total"] for entry in run.groups.values())),
                 mw(sum(run.groups[group]["wire"] for group in GROUPS)),
                 f"{sum(run.groups[group]['capacitance'] for group in GROUPS) * 1e12:.2f}"])
    return rows


GROUP_HEADERS = ["group", "cells", "internal mW", "switching mW", "leakage uW", "total mW", "wire driven mW",
                 "wire driven pF"]


def compare_groups(before, after):
    rows = []
    for group in GROUPS + ("wire",):
        old, new = before.groups[group], after.groups[group]
        rows.append([group, old["cells"] if group != "wire" else "", new["cells"] if group != "wire" else "",
                     mw(old["total"]), mw(new["total"]), f"{(new['total'] - old['total']) * 1e3:+.4f}"])
    old = sum(entry["total"] for entry in before.groups.values())
    new = sum(entry["total"] for entry in after.groups.values())
    rows.append(["total", len(before.instances), len(after.instances), mw(old), mw(new),
                 f"{(new - old) * 1e3:+.4f}"])
    return table(["group", f"cells, {before.name}", f"cells, {after.name}", f"mW, {before.name}",
                  f"mW, {after.name}", "change mW"], rows)


def pad_rows(run):
    rows = []
    for instance, pad in run.pads.items():
        rows.append([instance, pad["port"], pad["direction"], mw(pad["internal"], 5), mw(pad["switching"], 5),
                     f"{pad['leakage'] * 1e9:.3f}", mw(pad["total"], 5)])
    rows.append(["all pads", "", "", mw(sum(pad["internal"] for pad in run.pads.values()), 5),
                 mw(sum(pad["switching"] for pad in run.pads.values()), 5),
                 f"{sum(pad['leakage'] for pad in run.pads.values()) * 1e9:.3f}",
                 mw(sum(pad["total"] for pad in run.pads.values()), 5)])
    return rows


PAD_HEADERS = ["pad", "pin", "direction", "internal mW", "switching mW", "leakage nW", "total mW"]


def compare_pads(before, after):
    if set(before.pads) != set(after.pads):
        raise Failure(f"{before.name} and {after.name} have different pads")
    rows = []
    for instance, old in before.pads.items():
        new = after.pads[instance]
        if (old["port"], old["direction"]) != (new["port"], new["direction"]):
            raise Failure(f"pad {instance} serves {old['port']} in {before.name} and {new['port']} in {after.name}")
        rows.append([instance, old["port"], old["direction"], mw(old["internal"], 5), mw(new["internal"], 5),
                     mw(old["switching"], 5), mw(new["switching"], 5), f"{old['leakage'] * 1e9:.3f}",
                     f"{new['leakage'] * 1e9:.3f}", uw(new["total"] - old["total"], sign=True)])
    old_total = sum(pad["total"] for pad in before.pads.values())
    new_total = sum(pad["total"] for pad in after.pads.values())
    rows.append(["all pads", "", "", mw(sum(pad["internal"] for pad in before.pads.values()), 5),
                 mw(sum(pad["internal"] for pad in after.pads.values()), 5),
                 mw(sum(pad["switching"] for pad in before.pads.values()), 5),
                 mw(sum(pad["switching"] for pad in after.pads.values()), 5),
                 f"{sum(pad['leakage'] for pad in before.pads.values()) * 1e9:.3f}",
                 f"{sum(pad['leakage'] for pad in after.pads.values()) * 1e9:.3f}",
                 uw(new_total - old_total, sign=True)])
    return table(["pad", "pin", "direction", f"internal mW, {before.name}", f"internal mW, {after.name}",
                  f"switching mW, {before.name}", f"switching mW, {after.name}", f"leakage nW, {before.name}",
                  f"leakage nW, {after.name}", "change uW"], rows)


def core_side(pad):
    if pad["core_capacitance"] is None:
        return "-"
    if pad["core_pin"] == "c2p":
        text = f"{pad['core_driver'] or 'no driver'}, {pad['core_capacitance'] * 1e15:.1f} fF"
    else:
        loads = pad["core_loads"]
        text = f"{loads} load{'' if loads == 1 else 's'}, {pad['core_capacitance'] * 1e15:.1f} fF"
    return text + ("" if pad["reach"] is None else f", {pad['reach']:,.0f} um")


def short(instance):
    if instance is None:
        return "-"
    return re.sub(r"\$_.*$", "", instance.replace("u_core.", ""))


def density(pad):
    return "-" if pad["density"] is None else f"{pad['density'] / 1e6:.3f}"


def pad_causes(before, after, threshold):
    changes = []
    sides = []
    for instance, old in before.pads.items():
        new = after.pads[instance]
        change = new["total"] - old["total"]
        if abs(change) < threshold:
            continue
        changes.append([instance, uw(change, sign=True), uw(new["internal"] - old["internal"], sign=True),
                        uw(new["switching"] - new["wire"] - old["switching"] + old["wire"], sign=True),
                        uw(new["wire"] - old["wire"], sign=True), uw(new["leakage"] - old["leakage"], sign=True),
                        density(old), density(new)])
        sides.append([instance, old["core_pin"] or "-", core_side(old), core_side(new), short(old["source"]),
                      short(new["source"])])
    if not changes:
        return f"No pad differs by {threshold * 1e6:.3f} uW or more."
    return "\n\n".join([
        table(["pad", "change uW", "internal uW", "switching into pins uW", "wire uW", "leakage uW",
               f"Mtr/s, {before.name}", f"Mtr/s, {after.name}"], changes),
        table(["pad", "core pin", f"core side, {before.name}", f"core side, {after.name}", f"source, {before.name}",
               f"source, {after.name}"], sides)])


def compare_wire(before, after):
    rows = []
    for group in GROUPS:
        old, new = before.groups[group], after.groups[group]
        rows.append([group, f"{old['capacitance'] * 1e12:.2f}", f"{new['capacitance'] * 1e12:.2f}", mw(old["wire"]),
                     mw(new["wire"]), f"{(new['wire'] - old['wire']) * 1e3:+.4f}"])
    old, new = before.groups["wire"]["total"], after.groups["wire"]["total"]
    rows.append(["all", f"{sum(before.groups[g]['capacitance'] for g in GROUPS) * 1e12:.2f}",
                 f"{sum(after.groups[g]['capacitance'] for g in GROUPS) * 1e12:.2f}", mw(old), mw(new),
                 f"{(new - old) * 1e3:+.4f}"])
    return table(["driven by", f"pF, {before.name}", f"pF, {after.name}", f"mW, {before.name}", f"mW, {after.name}",
                  "change mW"], rows)


def report(run):
    lines = [table(GROUP_HEADERS, group_rows(run), f"Power by group, {run.name} (mW, leakage in uW)"), "",
             table(PAD_HEADERS, pad_rows(run), f"Pads by pin, {run.name}"), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell group and wire, and its pads by "
                                     "pin.")
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, holding power/ and report.json")
    parser.add_argument("layout", type=pathlib.Path, help="the run's layout DEF")
    parser.add_argument("--name", help="run name for the tables")
    parser.add_argument("--before", type=pathlib.Path, metavar="RUN", help="sign-off run to compare against")
    parser.add_argument("--before-def", type=pathlib.Path, metavar="DEF", help="layout DEF of the --before run")
    parser.add_argument("--before-name", help="name of the --before run for the tables")
    parser.add_argument("--pad-threshold", type=float, default=0.01,
                        help="pads whose power changes by this many uW or more are listed with their core side")
    options = parser.parse_args()
    if bool(options.before) != bool(options.before_def):
        parser.error("--before and --before-def go together")
    try:
        after = Run(options.run, options.layout, options.name or options.run.name)
        runs = [after]
        if options.before:
            before = Run(options.before, options.before_def, options.before_name or options.before.name)
            runs.insert(0, before)
        out = [report(run) for run in runs]
        if options.before:
            out += [compare_groups(before, after), "", compare_wire(before, after), "", compare_pads(before, after),
                    "", pad_causes(before, after, options.pad_threshold * 1e-6), ""]
    except Failure as failure:
        print(f"power groups: FAIL, {failure}")
        sys.exit(1)
    print("\n".join(out))
    for run in runs:
        print(f"power groups: pass, {run.name}: {len(run.instances)} instances in {len(GROUPS)} groups and wire add "
              f"up to {sum(entry['total'] for entry in run.groups.values()) * 1e3:.4f} mW (power check "
              f"{run.power_mw:.4f} mW), {len(run.pads)} pads to {sum(p['total'] for p in run.pads.values()) * 1e3:.4f} "
              f"mW (power check {run.pad_power_mw:.4f} mW), cells in no class: {run.unclassed()}")


if __name__ == "__main__":
    main()
