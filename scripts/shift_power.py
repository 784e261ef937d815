#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import pathlib
import re
import sys

TOLERANCE = 0.02
MACRO_LIMIT_MW = 1.0
HELD_PORTS = [f"out_data[{bit}]" for bit in range(8)] + [
    "out_valid", "out_sof", "out_clk", "ring_sdo", "status[1]", "status[2]", "bist_done", "bist_fail"]
ENABLES = ("MEN", "WEN", "REN", "BIST_MEN", "BIST_WEN", "BIST_REN")
CHOSEN_ENABLES = ("WEN", "REN", "BIST_WEN", "BIST_REN")
CHOSEN_LABEL = "WEN REN BIST_WEN BIST_REN and BIST_DIN"
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\w+")
CLASSES = ("functional clock", "BIST clock", "functional enables", "BIST enables", "address",
           "data and mask", "other")


class Failure(Exception):
    pass


def pin_class(pin):
    name = re.sub(r"^[AB]_", "", re.sub(r"\[\d+\]$", "", pin))
    if name == "CLK":
        return "functional clock"
    if name == "BIST_CLK":
        return "BIST clock"
    if name in ("MEN", "WEN", "REN"):
        return "functional enables"
    if name in ("BIST_MEN", "BIST_WEN", "BIST_REN"):
        return "BIST enables"
    if name in ("ADDR", "BIST_ADDR"):
        return "address"
    if name in ("DIN", "BM", "BIST_DIN", "BIST_BM"):
        return "data and mask"
    return "other"


# liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.position = 0

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise Failure(f"unparsed Liberty at {self.path}:{line}: {message}")

    def skip(self):
        text = self.text
        while self.position < len(text):
            if text[self.position] in " \t\r\n":
                self.position += 1
            elif text.startswith("\\\n", self.position):
                self.position += 2
            elif text.startswith("/*", self.position):
                end = text.find("*/", self.position + 2)
                if end < 0:
                    self.fail("unterminated comment")
                self.position = end + 2
            elif text.startswith("//", self.position):
                end = text.find("\n", self.position)
                self.position = len(text) if end < 0 else end
            else:
                return

    def skip_spaces(self):
        while self.position < len(self.text) and self.text[self.position] in " \t\r":
            self.position += 1

    def name(self):
        match = re.compile(r"[A-Za-z_][\w.]*").match(self.text, self.position)
        if not match:
            self.fail(f"expected a name, found {self.text[self.position:self.position + 20]!r}")
        self.position = match.end()
        return match.group(0)

    def arguments(self):
        depth = 0
        start = self.position
        inside = False
        while self.position < len(self.text):
            char = self.text[self.position]
            if char == '"':
                inside = not inside
            elif not inside and char == "(":
                depth += 1
            elif not inside and char == ")":
                depth -= 1
                if depth == 0:
                    raw = self.text[start + 1:self.position]
                    self.position += 1
                    return split_arguments(raw.replace("\\\n", " ").replace("\\\r\n", " "))
            self.position += 1
        self.fail("unterminated argument list")

    def value(self):
        self.skip_spaces()
        if self.text.startswith('"', self.position):
            end = self.text.find('"', self.position + 1)
            if end < 0:
                self.fail("unterminated string")
            value = self.text[self.position + 1:end]
            self.position = end + 1
        else:
            match = re.compile(r"[^;\n}]*").match(self.text, self.position)
            value = match.group(0).strip()
            self.position = match.end()
            if not value:
                self.fail("attribute without a value")
        self.skip_spaces()
        if self.text.startswith(";", self.position):
            self.position += 1
        elif not self.text.startswith(("\n", "\r", "}"), self.position):
            self.fail("attribute value not ended by a semicolon or a line end")
        return value

    def body(self, group):
        while True:
            self.skip()
            if self.position >= len(self.text):
                self.fail(f"group {group.kind}({', '.join(group.args)}) is not closed")
            if self.text[self.position] == "}":
                self.position += 1
                return group
            kind = self.name()
            self.skip_spaces()
            if self.text.startswith(":", self.position):
                self.position += 1
                group.attributes[kind] = self.value()
            elif self.text.startswith("(", self.position):
                args = self.arguments()
                self.skip()
                if self.text.startswith("{", self.position):
                    self.position += 1
                    group.groups.append(self.body(Group(kind, args)))
                else:
                    if self.text.startswith(";", self.position):
                        self.position += 1
                    group.complex.setdefault(kind, []).append(args)
            else:
                self.fail(f"statement {kind} is neither an attribute nor a group")

    def read(self):
        self.skip()
        if self.name() != "library":
            self.fail("the file does not open with a library group")
        self.skip()
        args = self.arguments()
        self.skip()
        if not self.text.startswith("{", self.position):
            self.fail("library group without a body")
        self.position += 1
        library = self.body(Group("library", args))
        self.skip()
        if self.position != len(self.text):
            self.fail("text after the library group")
        return library


def split_arguments(raw):
    parts = []
    current = ""
    inside = False
    for char in raw:
        if char == '"':
            inside = not inside
            current += char
        elif char == "," and not inside:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip().strip('"').strip() for part in parts if part.strip()]


UNIT_SCALES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, unit, where):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([fpnum]?)" + unit + r"\s*", text, re.IGNORECASE)
    if not match:
        raise Failure(f"{where}: unit {text!r} is not read")
    return float(match.group(1)) * UNIT_SCALES[match.group(2).lower()]


def numbers(args, where):
    values = []
    for arg in args:
        for item in arg.replace("\\", " ").split(","):
            if item.strip():
                try:
                    values.append(float(item))
                except ValueError:
                    raise Failure(f"{where}: {item!r} is not a number") from None
    return values


class Table:
    def __init__(self, group, templates, where):
        self.template = group.args[0] if group.args else "scalar"
        values = group.complex.get("values")
        if not values or len(values) != 1:
            raise Failure(f"{where}: table {group.kind} has no single values list")
        rows = [numbers([row], where) for row in values[0]]
        self.variables = []
        self.axes = []
        if self.template != "scalar":
            if self.template not in templates:
                raise Failure(f"{where}: table template {self.template} is not defined")
            variables, axes = templates[self.template]
            self.variables = list(variables)
            self.axes = [list(axis) for axis in axes]
            for index in range(len(self.variables)):
                override = group.complex.get(f"index_{index + 1}")
                if override:
                    self.axes[index] = numbers(override[0], where)
        if len(self.variables) == 0:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise Failure(f"{where}: scalar table {group.kind} holds {sum(map(len, rows))} values")
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            flat = [value for row in rows for value in row]
            if len(flat) != len(self.axes[0]):
                raise Failure(f"{where}: table {group.kind} does not fit its index")
            self.values = flat
        elif len(self.variables) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise Failure(f"{where}: table {group.kind} does not fit its indices")
            self.values = rows
        else:
            raise Failure(f"{where}: table {group.kind} has {len(self.variables)} variables")

    def lookup(self, slew, load):
        if not self.variables:
            return self.values
        point = []
        for variable in self.variables:
            if variable in ("input_transition_time", "input_net_transition"):
                point.append(slew)
            elif variable == "total_output_net_capacitance":
                point.append(load)
            else:
                raise Failure(f"table variable {variable} is not handled")
        if len(point) == 1:
            return interpolate(self.axes[0], self.values, point[0])
        column = [interpolate(self.axes[1], row, point[1]) for row in self.values]
        return interpolate(self.axes[0], column, point[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, when, rise, fall, related_pin):
        self.when = when
        self.rise = rise
        self.fall = fall
        self.related_pin = related_pin


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.capacitance = None
        self.related_power_pin = None
        self.is_pad = False
        self.arcs = []


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.pg_voltage = {}
        self.leakage = None
        self.leakage_groups = []


class Library:
    def __init__(self, path):
        self.path = path
        root = LibertyReader(path).read()
        where = str(path)
        self.voltage_unit = unit_value(root.attributes.get("voltage_unit", "1V"), "V", where)
        load_unit = root.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2:
            raise Failure(f"{where}: no capacitive_load_unit")
        self.capacitance_unit = float(load_unit[0][0]) * UNIT_SCALES[load_unit[0][1].lower()[0]]
        self.energy_unit = self.capacitance_unit * self.voltage_unit ** 2
        self.leakage_unit = unit_value(root.attributes.get("leakage_power_unit", "1nW"), "W", where)
        self.voltages = {}
        for args in root.complex.get("voltage_map", []):
            self.voltages[args[0]] = float(args[1])
        self.default_output_cap = float(root.attributes.get("default_output_pin_cap", "0"))
        self.templates = {}
        self.bus_types = {}
        self.cells = {}
        for group in root.groups:
            if group.kind in ("lu_table_template", "power_lut_template"):
                variables = []
                axes = []
                for index in (1, 2, 3):
                    variable = group.attributes.get(f"variable_{index}")
                    if variable is None:
                        break
                    variables.append(variable)
                    axis = group.complex.get(f"index_{index}")
                    axes.append(numbers(axis[0], where) if axis else [])
                self.templates[group.args[0]] = (variables, axes)
            elif group.kind == "type":
                low = int(group.attributes.get("bit_to", "0"))
                high = int(group.attributes.get("bit_from", "0"))
                self.bus_types[group.args[0]] = (high, low)
        for group in root.children("cell"):
            self.cells[group.args[0]] = self.read_cell(group)

    def read_cell(self, group):
        where = f"{self.path}: cell {group.args[0]}"
        cell = Cell(group.args[0], self)
        for pg_pin in group.children("pg_pin"):
            voltage_name = pg_pin.attributes.get("voltage_name")
            if voltage_name not in self.voltages:
                raise Failure(f"{where}: pg_pin {pg_pin.args[0]} has no known voltage")
            cell.pg_voltage[pg_pin.args[0]] = self.voltages[voltage_name]
        if "cell_leakage_power" in group.attributes:
            cell.leakage = float(group.attributes["cell_leakage_power"]) * self.leakage_unit
        for leakage in group.children("leakage_power"):
            value = float(leakage.attributes["value"]) * self.leakage_unit
            cell.leakage_groups.append((leakage.attributes.get("when"), value))
        for pin_group in group.children("pin"):
            self.read_pins(cell, pin_group, pin_group.args, {}, where)
        for bus in group.children("bus"):
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in self.bus_types:
                raise Failure(f"{where}: bus {bus.args[0]} has no known bus_type")
            high, low = self.bus_types[bus_type]
            bits = [f"{bus.args[0]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            inherited = dict(bus.attributes)
            self.read_pins(cell, bus, bits, {}, where)
            for pin_group in bus.children("pin"):
                names = []
                for arg in pin_group.args:
                    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", arg)
                    if match:
                        first, last = sorted((int(match.group(2)), int(match.group(3))))
                        names += [f"{match.group(1)}[{bit}]" for bit in range(first, last + 1)]
                    else:
                        names.append(arg)
                self.read_pins(cell, pin_group, names, inherited, where)
        return cell

    def read_pins(self, cell, group, names, inherited, where):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        for name in names:
            pin = cell.pins.get(name)
            if pin is None:
                pin = cell.pins[name] = Pin(name, attributes.get("direction"))
            if attributes.get("direction"):
                pin.direction = attributes["direction"]
            if "capacitance" in group.attributes:
                pin.capacitance = float(group.attributes["capacitance"]) * self.capacitance_unit
            if attributes.get("related_power_pin"):
                pin.related_power_pin = attributes["related_power_pin"]
            if attributes.get("is_pad") == "true":
                pin.is_pad = True
            for power in group.children("internal_power"):
                pin.arcs.append(self.read_arc(power, f"{where} pin {name}"))

    def read_arc(self, group, where):
        tables = {}
        for child in group.groups:
            if child.kind not in ("rise_power", "fall_power"):
                raise Failure(f"unparsed Liberty group {child.kind} in internal_power of {where}")
            tables[child.kind] = Table(child, self.templates, where)
        if set(tables) != {"rise_power", "fall_power"}:
            raise Failure(f"{where}: internal_power without both rise_power and fall_power")
        when = group.attributes.get("when")
        return Arc(Expression(when) if when else None, tables["rise_power"], tables["fall_power"],
                   group.attributes.get("related_pin"))


# boolean conditions

class Expression:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match.group(0).strip() == "":
                break
            position = match.end()
            if match.group(1):
                self.tokens.append(("name", match.group(1)))
            elif match.group(2):
                self.tokens.append(("constant", match.group(2) == "1"))
            elif match.group(3) in "!'&*|+^()":
                self.tokens.append((match.group(3), None))
            else:
                raise Failure(f"condition {text!r}: unread character {match.group(3)!r}")
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.tokens):
            raise Failure(f"condition {text!r} is not read to its end")
        self.names = sorted(set(value for kind, value in self.tokens if kind == "name"))

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("|", "+"):
            self.index += 1
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.index += 1
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.negated()
        while self.peek() in ("&", "*", "!", "(", "name", "constant"):
            if self.peek() in ("&", "*"):
                self.index += 1
            tree = ("and", tree, self.negated())
        return tree

    def negated(self):
        if self.peek() == "!":
            self.index += 1
            return ("not", self.negated())
        tree = self.primary()
        while self.peek() == "'":
            self.index += 1
            tree = ("not", tree)
        return tree

    def primary(self):
        kind = self.peek()
        if kind == "(":
            self.index += 1
            tree = self.either()
            if self.peek() != ")":
                raise Failure(f"condition {self.text!r}: unbalanced parentheses")
            self.index += 1
            return tree
        if kind in ("name", "constant"):
            value = self.tokens[self.index][1]
            self.index += 1
            return (kind, value)
        raise Failure(f"condition {self.text!r}: unexpected {kind}")

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "name":
            return values[tree[1]]
        if kind == "constant":
            return tree[1]
        if kind == "not":
            return not self.evaluate(tree[1], values)
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    def probability(self, duties):
        total = 0.0
        for states in itertools.product((False, True), repeat=len(self.names)):
            weight = 1.0
            for name, state in zip(self.names, states):
                weight *= duties[name] if state else 1.0 - duties[name]
            if weight and self.evaluate(self.tree, dict(zip(self.names, states))):
                total += weight
        return total


# run files

def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def read_activity(path):
    assignment = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    footer = {
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
        "[get_ports *] sta::set_power_input_port_activity] {",
        "foreach object $objects {",
        "set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "}",
    }
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        match = assignment.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"unparsed activity line {path}:{number}: {line}") from None
            if density < 0 or not 0 <= duty <= 1:
                raise Failure(f"activity out of range at {path}:{number}: {line}")
            activity[name] = (density, duty)
        elif line.strip() and line.strip() not in footer:
            raise Failure(f"unparsed activity line {path}:{number}: {line}")
    if not activity:
        raise Failure(f"no activity in {path}")
    return activity


def read_instances(path):
    rows = {}
    lines = need(path).read_text().split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise Failure(f"{path} does not open with the header {header!r}")
    if lines[-1] != "":
        raise Failure(f"{path} does not end with a line end, so it may be truncated")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise Failure(f"unparsed line {path}:{number}: {line}") from None
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path}:{number}: the parts do not add up to the total")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    return rows


def read_library(path):
    try:
        return Library(path)
    except (ValueError, KeyError, IndexError) as error:
        raise Failure(f"unparsed Liberty {path}: {error!r}") from None


def read_libraries(power):
    script = need(power / "power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.MULTILINE)
    if not match:
        raise Failure(f"{power / 'power.tcl'} names no Liberty list")
    paths = [pathlib.Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]
    for index in range(6):
        need(power / f"macro{index}.lib")
    macros = [read_library(need(power / path.name)) for path in paths
              if re.fullmatch(r"macro\d+\.lib", path.name)]
    pads = [read_library(need(path)) for path in paths if "sg13g2_io" in path.name]
    if len(macros) != 6 or len(pads) != 1:
        raise Failure(f"{power / 'power.tcl'} reads {len(macros)} macro and {len(pads)} pad Liberty files")
    return macros, pads[0]


def read_loads(path):
    # the timer reads ports.sdc after set_cmd_units -capacitance pF
    loads = {}
    for line in need(path).read_text().splitlines():
        match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line.strip())
        if match:
            loads[match.group(2)] = float(match.group(1)) * 1e-12
    return loads


def read_pads(path, cells):
    text = need(path).read_text()
    pads = {}
    for match in re.finditer(r"^\s*(sg13g2_IOPad\w+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        if match.group(1) not in cells:
            continue
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        pads[match.group(2).replace("\\", "")] = (match.group(1), connections)
    if not pads:
        raise Failure(f"{path} holds no pad instance")
    return pads


def read_netlist(path):
    text = need(path).read_text()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^(){}]|\{[^{}]*\})*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net
        cells.append((match.group(1), match.group(2).replace("\\", ""), connections))
    if not cells:
        raise Failure(f"{path} holds no cell")
    return cells


# sources of the BIST write data

class Nets:
    def __init__(self, cells):
        self.loads = {}
        self.repeaters = {}
        self.outputs = {}
        for cell, instance, connections in cells:
            if REPEATER.fullmatch(cell):
                output = connections.get("X", connections.get("Y"))
                if "A" not in connections or output is None:
                    raise Failure(f"repeater {instance} ({cell}) without input A or an output")
                self.repeaters[output] = (instance, connections["A"])
                self.outputs[instance] = output
            for pin, net in connections.items():
                if not (REPEATER.fullmatch(cell) and pin in ("X", "Y")):
                    self.loads.setdefault(net, []).append((instance, pin, cell))

    def source(self, net):
        while net in self.repeaters:
            net = self.repeaters[net][1]
        return net

    def data_only(self, net, macro, port):
        for load in self.loads.get(net, []):
            if self.is_data(load, macro, port):
                continue
            following = self.repeater_output(load)
            if following is None or not self.data_only(following, macro, port):
                return False
        return True

    def is_data(self, load, macro, port):
        return load[0] == macro and re.fullmatch(rf"{port}_BIST_DIN\[\d+\]", load[1]) is not None

    def repeater_output(self, load):
        instance, pin, cell = load
        if not (REPEATER.fullmatch(cell) and pin == "A"):
            return None
        return self.outputs[instance]

    def cuts(self, net, macro, port):
        # a gate goes on each net that feeds data pins, directly or through repeaters that feed nothing else
        moved = 0
        count = 0
        for load in self.loads.get(net, []):
            following = self.repeater_output(load)
            if self.is_data(load, macro, port) or (following is not None and self.data_only(following, macro, port)):
                moved += 1
            elif following is not None:
                count += self.cuts(following, macro, port)
        return count + (moved > 0)


def data_sources(cells, macros):
    nets = Nets(cells)
    connections = {instance: pins for _, instance, pins in cells}
    ports = []
    for instance, cell in macros:
        for port in port_names(cell):
            pins = [pin for pin in connections[instance] if re.fullmatch(rf"{port}_BIST_DIN\[\d+\]", pin)]
            if not pins:
                raise Failure(f"macro {instance} has no {port}_BIST_DIN pin in the netlist")
            sources = sorted({nets.source(connections[instance][pin]) for pin in pins})
            gates = sum(nets.cuts(source, instance, port) for source in sources)
            ports.append((instance, port, pins, sources, gates))
    return ports


# macro power

def pin_activity(activity, instance, pin, held):
    if pin in held:
        return (0.0, 0.0)
    key = f"{instance}.{pin}"
    if key not in activity:
        raise Failure(f"no activity for macro pin {key}")
    return activity[key]


def input_arcs(cell):
    for pin in cell.pins.values():
        if pin.direction in ("input", "inout"):
            for arc in pin.arcs:
                yield pin, arc


def pin_powers(instance, cell, activity, held=frozenset(), convention="timer"):
    powers = {}
    conditions = {}
    for pin, arc in input_arcs(cell):
        if arc.rise.variables or arc.fall.variables:
            raise Failure(f"{cell.name} pin {pin.name}: internal power table is not scalar")
        density, _ = pin_activity(activity, instance, pin.name, held)
        rise = arc.rise.lookup(0.0, 0.0)
        fall = arc.fall.lookup(0.0, 0.0)
        energy = {"timer": (rise + fall) / 2, "rise plus fall": rise + fall, "when ignored": (rise + fall) / 2,
                  "rise only": rise}[convention] * cell.library.energy_unit
        probability = 1.0
        if arc.when and convention != "when ignored":
            duties = {name: pin_activity(activity, instance, name, held)[1] for name in arc.when.names}
            probability = arc.when.probability(duties)
        power = energy * probability * density
        powers[pin.name] = powers.get(pin.name, 0.0) + power
        if pin_class(pin.name) in ("functional clock", "BIST clock"):
            key = (pin.name, arc.when.text if arc.when else "always")
            conditions[key] = conditions.get(key, 0.0) + power
    return powers, conditions


def by_class(powers):
    classes = dict.fromkeys(CLASSES, 0.0)
    for pin, power in powers.items():
        classes[pin_class(pin)] += power
    return classes


def generic(pin, condition):
    port = pin[0]
    side = "BIST clock" if "BIST" in pin else "functional clock"
    text = re.sub(rf"\b{port}_(BIST_)?", "", condition)
    return side, " & ".join(part.strip() for part in text.split("&"))


def port_names(cell):
    return sorted({pin[0] for pin in cell.pins if re.fullmatch(r"[AB]_CLK", pin)})


def held_pins(cell, enables):
    return frozenset(f"{port}_{enable}" for port in port_names(cell) for enable in enables)


def enable_pin(pin):
    return re.sub(r"^[AB]_", "", pin) in ENABLES


# pad power

def pad_output(cell):
    pins = [pin for pin in cell.pins.values() if pin.direction == "output" and pin.is_pad]
    return pins[0] if len(pins) == 1 else None


def pad_power(cell, instance, connections, activity, loads, slew, held):
    library = cell.library
    pin = pad_output(cell)
    if any(arc.when for arc in pin.arcs) or len({arc.related_pin for arc in pin.arcs}) > 1:
        raise Failure(f"pad cell {cell.name}: internal power with conditions or several related pins")
    port = connections.get(pin.name)
    if port not in loads:
        raise Failure(f"pad {instance}: port {port} has no set_load in ports.sdc")
    duties = {}
    densities = {}
    for name in cell.pins:
        key = f"{instance}.{name}"
        if key not in activity:
            raise Failure(f"no activity for pad pin {key}")
        densities[name], duties[name] = (0.0, 0.0) if held else activity[key]
    own = pin.capacitance if pin.capacitance is not None else library.default_output_cap * library.capacitance_unit
    load = loads[port] + own
    if pin.related_power_pin not in cell.pg_voltage:
        raise Failure(f"pad cell {cell.name}: pin {pin.name} has no supply voltage")
    volts = cell.pg_voltage[pin.related_power_pin]
    density = densities[pin.name]
    switching = 0.5 * load * volts ** 2 * density

    # internal power at one input slew and over the table's slews
    slews = sorted({slew} | {axis_value for arc in pin.arcs for axis_value in arc.rise.axes[0]})
    internals = []
    for point in slews:
        energy = sum((arc.rise.lookup(point, load / library.capacitance_unit)
                      + arc.fall.lookup(point, load / library.capacitance_unit)) / 2 for arc in pin.arcs)
        internals.append(energy * library.energy_unit * density)
    internal = internals[slews.index(slew)]

    # leakage the way the timer weighs its conditions
    conditional = 0.0
    covered = 0.0
    unconditional = 0.0
    for when, value in cell.leakage_groups:
        if when:
            probability = Expression(when).probability(duties)
            conditional += value * probability
            covered += probability if value > 0 else 0.0
        else:
            unconditional += value
    leakage = conditional if any(when for when, _ in cell.leakage_groups) else unconditional
    if cell.leakage is not None:
        leakage += cell.leakage * (1.0 - covered)
    return {"port": port, "density": density, "load": load, "volts": volts, "switching": switching,
            "internal": internal, "internal_range": (min(internals), max(internals)), "leakage": leakage,
            "total": switching + internal + leakage}


# report

def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                       for index, (item, width) in enumerate(zip(line, widths)))
             for line in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.4f}"


def short_name(instance):
    return instance.replace("u_core.", "").replace(".u_macro", "")


def macro_report(name, macros, instances, activity, out, records, failures, summary):
    rows = []
    totals = dict.fromkeys(CLASSES, 0.0)
    groups = {}
    condition_totals = {}
    timer_sum = 0.0
    fixed = 0.0
    for instance, cell in macros:
        row = instances[instance]
        powers, conditions = pin_powers(instance, cell, activity)
        classes = by_class(powers)
        ours = sum(powers.values())
        difference = (ours - row["internal"]) / row["internal"] if row["internal"] else 0.0
        print(f"{short_name(instance)}: internal {ours:.6e} W, instances.tsv {row['internal']:.6e} W, "
              f"difference {difference * 100:+.3f}%")
        if abs(ours - row["internal"]) > TOLERANCE * abs(row["internal"]) + 1e-9:
            failures.append(f"{instance} internal {ours:.6e} W against the timer's {row['internal']:.6e} W")
        timer_sum += row["internal"]
        fixed += row["switching"] + row["leakage"]
        summary["macros"][short_name(instance)] = (cell.name, row["total"])
        rows.append([short_name(instance), cell.name.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")]
                    + [mw(classes[item]) for item in CLASSES]
                    + [mw(ours), mw(row["internal"]), f"{difference * 100:+.2f}%"])
        for item in CLASSES:
            totals[item] += classes[item]
            records.append([name, "macro pin class", short_name(instance), item, mw(classes[item])])
        records.append([name, "macro internal", short_name(instance), "script", mw(ours)])
        records.append([name, "macro internal", short_name(instance), "instances.tsv", mw(row["internal"])])
        for pin, power in powers.items():
            group = re.sub(r"^[AB]_", "", re.sub(r"\[\d+\]$", "", pin))
            entry = groups.setdefault(group, [0, 0, 0.0, 0.0])
            density = activity[f"{instance}.{pin}"][0]
            entry[0] += 1
            entry[1] += density > 0
            entry[2] += density
            entry[3] += power
        for (pin, condition), value in conditions.items():
            records.append([name, "clock condition", short_name(instance), f"{pin} when {condition}", mw(value)])
            key = generic(pin, condition)
            condition_totals[key] = condition_totals.get(key, 0.0) + value
    ours_sum = sum(totals.values())
    rows.append(["all macros", ""] + [mw(totals[item]) for item in CLASSES]
                + [mw(ours_sum), mw(timer_sum), f"{(ours_sum - timer_sum) / timer_sum * 100:+.2f}%"])
    out.append("Macro internal power by pin class (mW)")
    out.append(table(["macro", "cell", "fclk", "bclk", "fen", "ben", "addr", "data", "other",
                      "script", "timer", "diff"], rows))
    out.append("fclk functional clock, bclk BIST clock, fen functional enables, ben BIST enables, "
               "addr address, data data and mask; timer is instances.tsv internal_w")
    out.append(f"macro power {mw(timer_sum + fixed)} mW = internal {mw(timer_sum)} + switching and "
               f"leakage {mw(fixed)}")
    out.append("")

    rows = []
    for convention in ("timer", "rise plus fall", "rise only", "when ignored"):
        total = sum(sum(pin_powers(instance, cell, activity, convention=convention)[0].values())
                    for instance, cell in macros)
        rows.append([convention, mw(total), f"{total / timer_sum:.3f}"])
    out.append("Internal power of all macros under other readings of the Liberty (mW)")
    out.append(table(["reading", "internal", "ratio to timer"], rows))
    out.append("timer: rise and fall energies averaged per toggle, each when weighed by its probability")
    out.append("")

    rows = []
    for group, (count, toggling, density, power) in sorted(groups.items(), key=lambda item: -item[1][3]):
        rows.append([group, pin_class("A_" + group), count, toggling, f"{density / count / 1e6:.2f}", mw(power)])
        summary["groups"][group] = power
        records.append([name, "macro pin group", "all macros", group, mw(power)])
    out.append("Macro internal power by pin group, all macros")
    out.append(table(["pins", "class", "count", "toggling", "mean Mtr/s", "mW"], rows))
    out.append("")

    rows = []
    sides = ("functional clock", "BIST clock")
    conditions = sorted({condition for _, condition in condition_totals},
                        key=lambda text: -sum(condition_totals.get((side, text), 0.0) for side in sides))
    for condition in conditions:
        values = [condition_totals.get((side, condition), 0.0) for side in sides]
        rows.append([condition] + [mw(value) for value in values] + [mw(sum(values))])
        records.append([name, "clock condition", "all macros", condition, mw(sum(values))])
    out.append("Clock pin power by when condition, all macros (mW)")
    out.append(table(["condition", "functional clock", "BIST clock", "both"], rows))
    out.append("")
    summary["classes"] = totals
    summary["fixed"] = fixed
    return fixed


def held_residue(macros, activity, fixed, held_of):
    classes = dict.fromkeys(CLASSES, 0.0)
    for instance, cell in macros:
        held = held_of(instance, cell)
        pins, _ = pin_powers(instance, cell, activity, held)
        for pin, power in pins.items():
            if pin not in held:
                classes[pin_class(pin)] += power
    return classes, fixed + sum(classes.values())


def hold_report(name, macros, activity, fixed, sources, out, records, summary):
    residues = {}
    for size in range(len(ENABLES) + 1):
        for enables in itertools.combinations(ENABLES, size):
            gates = 0
            powers = []
            for instance, cell in macros:
                held = held_pins(cell, enables)
                gates += len(held)
                pins, _ = pin_powers(instance, cell, activity, held)
                powers += [(power, pin) for pin, power in pins.items() if not enable_pin(pin)]
                powers += [(power, pin) for pin, power in pins.items() if enable_pin(pin) and pin not in held]
            residues[enables] = (gates, fixed + sum(power for power, _ in powers), powers)

    rows = []
    named = [("nothing", ()), ("MEN", ("MEN",)), ("MEN and BIST_MEN", ("MEN", "BIST_MEN")),
             ("MEN, WEN and REN", ("MEN", "WEN", "REN")), ("all six enables", ENABLES),
             (" ".join(CHOSEN_ENABLES), CHOSEN_ENABLES)]
    for label, enables in named:
        gates, total, powers = residues[enables]
        classes = dict.fromkeys(CLASSES, 0.0)
        for power, pin in powers:
            classes[pin_class(pin)] += power
        rows.append([label, gates] + [mw(classes[item]) for item in CLASSES[:6]] + [mw(fixed), mw(total)])
        records.append([name, "hold", "all macros", label, mw(total)])

    # the chosen set holds every BIST_DIN pin, at one gate for each net of its repeater chains that feeds data pins
    data_pins = {}
    for instance, _, pins, _, _ in sources:
        data_pins.setdefault(instance, set()).update(pins)

    def chosen(instance, cell):
        return held_pins(cell, CHOSEN_ENABLES) | frozenset(data_pins[instance])

    classes, total = held_residue(macros, activity, fixed, chosen)
    enable_gates = sum(len(held_pins(cell, CHOSEN_ENABLES)) for _, cell in macros)
    data_gates = sum(gates for _, _, _, _, gates in sources)
    rows.append([CHOSEN_LABEL, enable_gates + data_gates] + [mw(classes[item]) for item in CLASSES[:6]]
                + [mw(fixed), mw(total)])
    records.append([name, "hold", "all macros", CHOSEN_LABEL, mw(total)])
    summary["chosen"] = (enable_gates, data_gates, total)
    out.append("Macro power left with pins held at 0 on every port (mW)")
    out.append(table(["held", "gates", "fclk", "bclk", "fen", "ben", "addr", "data", "rest", "macro power"], rows))
    out.append("rest is the run's output switching and leakage")
    out.append("internal power recomputed with the held pins at density 0 and duty 0")
    out.append(f"{CHOSEN_LABEL}: {enable_gates} enable gates and {data_gates} data gates")
    out.append("")

    rows = []
    for instance, port, pins, sources_of_port, gates in sources:
        source = short_name(sources_of_port[0].lstrip("\\")) if len(sources_of_port) == 1 else ""
        rows.append([short_name(instance), port, len(pins), len(sources_of_port), source, gates])
    out.append("BIST write data by port, traced back through repeaters")
    out.append(table(["macro", "port", "BIST_DIN pins", "source nets", "source", "gates"], rows))
    out.append("")

    rows = []
    enables_only = None
    for size in range(1, len(ENABLES) + 1):
        total, enables, gates = min((total, enables, gates) for enables, (gates, total, _) in residues.items()
                                    if len(enables) == size)
        rows.append([size, " ".join(enables), gates, mw(total)])
        if enables_only is None and total <= MACRO_LIMIT_MW * 1e-3:
            enables_only = (enables, gates, total)
    out.append("Lowest macro power for each number of held enables per port (mW)")
    out.append(table(["per port", "held", "gates", "macro power"], rows))
    if enables_only:
        out.append(f"fewest gates for at most {MACRO_LIMIT_MW} mW with enables only: "
                   f"{' '.join(enables_only[0])} on every port, {enables_only[1]} gates, {mw(enables_only[2])} mW")
        records.append([name, "hold", "all macros", "fewest enables " + " ".join(enables_only[0]),
                        mw(enables_only[2])])
    else:
        out.append(f"no choice of held enables brings the macros to {MACRO_LIMIT_MW} mW")

    # address and data pins held as well, the costliest first
    best = None
    for enables, (gates, total, powers) in residues.items():
        extra = []
        for power, pin in sorted(powers, reverse=True):
            if total <= MACRO_LIMIT_MW * 1e-3 or power <= 0:
                break
            if enable_pin(pin) or pin_class(pin) in ("functional clock", "BIST clock"):
                continue
            total -= power
            extra.append(pin)
        if total <= MACRO_LIMIT_MW * 1e-3:
            candidate = (gates + len(extra), total, enables, extra)
            if best is None or candidate[:2] < best[:2]:
                best = candidate
    if best:
        counts = {}
        for pin in best[3]:
            group = re.sub(r"^[AB]_", "", re.sub(r"\[\d+\]$", "", pin))
            counts[group] = counts.get(group, 0) + 1
        listed = ", ".join(f"{count} {group}" for group, count in sorted(counts.items()))
        if best[0] == 0:
            out.append(f"the macros draw at most {MACRO_LIMIT_MW} mW with nothing held")
        else:
            out.append(f"fewest held pins for at most {MACRO_LIMIT_MW} mW with address and data pins held too, "
                       f"one gate each: {' '.join(best[2]) or 'no enable'} on every port and "
                       f"{listed or 'no other pin'}, {best[0]} pins, {mw(best[1])} mW")
        records.append([name, "hold", "all macros", f"fewest held pins {best[0]}", mw(best[1])])
    out.append("")
    return enables_only, best


def pad_report(name, run, pad_library, instances, activity, loads, slew, pad_mw, out, records, failures, summary):
    pads = read_pads(run / "layout" / "final.v", pad_library.cells)
    rows = []
    held_total = 0.0
    held_timer = 0.0
    residue_total = 0.0
    found = set()
    for instance, (cell_name, connections) in sorted(pads.items()):
        cell = pad_library.cells[cell_name]
        pin = pad_output(cell)
        if pin is None:
            continue
        if instance not in instances:
            raise Failure(f"pad {instance} is missing from instances.tsv")
        row = instances[instance]
        port = connections.get(pin.name)
        entry = [port, mw(row["total"])]
        records.append([name, "pad total", instance, port, mw(row["total"])])
        if port in HELD_PORTS:
            found.add(port)
            derived = pad_power(cell, instance, connections, activity, loads, slew, False)
            residue = pad_power(cell, instance, connections, activity, loads, slew, True)
            difference = (derived["total"] - row["total"]) / row["total"] if row["total"] else 0.0
            print(f"pad {port}: derived {derived['total']:.6e} W, instances.tsv {row['total']:.6e} W, "
                  f"difference {difference * 100:+.3f}%")
            if abs(derived["total"] - row["total"]) > TOLERANCE * abs(row["total"]) + 1e-9:
                failures.append(f"pad {instance} derived {derived['total']:.6e} W against the timer's "
                                f"{row['total']:.6e} W")
            held_total += derived["total"]
            held_timer += row["total"]
            residue_total += residue["total"]
            low, high = derived["internal_range"]
            entry += [f"{derived['density'] / 1e6:.2f}", f"{derived['load'] * 1e12:.2f}",
                      f"{derived['volts']:.2f}", mw(derived["switching"]), mw(derived["internal"]),
                      f"{mw(low)}..{mw(high)}", mw(derived["total"]), f"{difference * 100:+.2f}%",
                      f"{residue['total'] * 1e9:.3f}"]
            records.append([name, "held pad derived", instance, port, mw(derived["total"])])
            records.append([name, "held pad residue", instance, port, f"{residue['total'] * 1e3:.9f}"])
        else:
            entry += [""] * 9
        rows.append(entry)
    missing = sorted(set(HELD_PORTS) - found)
    if missing:
        raise Failure("no output pad found for " + ", ".join(missing))
    out.append(f"Output pads (mW), the held ones derived at a c2p slew of {slew} ns")
    out.append(table(["port", "timer", "Mtr/s", "C pF", "V", "switching", "internal", "internal, table slews",
                      "derived", "diff", "held nW"], rows))
    after = pad_mw * 1e-3 - held_total + residue_total
    out.append(f"held pads: derived {mw(held_total)} mW (instances.tsv {mw(held_timer)}), "
               f"static residue {residue_total * 1e9:.2f} nW")
    out.append(f"pad power with the held pads at 0: {pad_mw:.4f} - {mw(held_total)} + {residue_total * 1e3:.6f} "
               f"= {mw(after)} mW")
    records.append([name, "pad", "all pads", "report.json pad_power_mw", f"{pad_mw:.4f}"])
    records.append([name, "pad", "held pads", "derived", mw(held_total)])
    records.append([name, "pad", "held pads", "residue", f"{residue_total * 1e3:.9f}"])
    records.append([name, "pad", "all pads", "after the hold", mw(after)])
    out.append("")
    summary["pads after the hold"] = after
    return after


def analyse(run, name, slew, csv_path):
    power = run / "power"
    figures = json.loads(need(run / "report.json").read_text()).get("figures", {})
    if "macro_power_mw" not in figures or "pad_power_mw" not in figures:
        raise Failure(f"{run / 'report.json'} has no macro_power_mw or pad_power_mw")
    instances = read_instances(power / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    loads = read_loads(power / "ports.sdc")
    macro_libraries, pad_library = read_libraries(power)
    macro_cells = {cell.name: cell for library in macro_libraries for cell in library.cells.values()}
    cells = read_netlist(run / "layout" / "final.v")
    macros = []
    found = {(cell, instance) for cell, instance, _ in cells if cell.startswith("RM_IHPSG13_")}
    for cell_name, instance in sorted(found, key=lambda item: item[1]):
        if cell_name not in macro_cells:
            raise Failure(f"macro {instance}: cell {cell_name} is in no macro Liberty")
        if instance not in instances:
            raise Failure(f"macro {instance} is missing from instances.tsv")
        macros.append((instance, macro_cells[cell_name]))
    if not macros:
        raise Failure(f"{run / 'layout' / 'final.v'} holds no SRAM macro")
    macro_timer = sum(instances[instance]["total"] for instance, _ in macros)
    if abs(macro_timer * 1e3 - figures["macro_power_mw"]) > 1e-3 * figures["macro_power_mw"]:
        raise Failure(f"the macros in instances.tsv add up to {mw(macro_timer)} mW, "
                      f"report.json gives {figures['macro_power_mw']:.4f}")

    out = [f"{name}: {run}",
           f"report.json macro_power_mw {figures['macro_power_mw']:.4f}, pad_power_mw {figures['pad_power_mw']:.4f}",
           ""]
    records = []
    failures = []
    summary = {"name": name, "figures": figures, "macros": {}, "groups": {}}
    fixed = macro_report(name, macros, instances, activity, out, records, failures, summary)
    hold_report(name, macros, activity, fixed, data_sources(cells, macros), out, records, summary)
    pad_report(name, run, pad_library, instances, activity, loads, slew, figures["pad_power_mw"], out, records,
               failures, summary)
    if failures:
        out.append("shift power: FAIL, beyond 2% of instances.tsv: " + "; ".join(failures))
    else:
        out.append(f"shift power: pass, every macro's internal power and every held pad's power within "
                   f"{TOLERANCE * 100:.0f}% of instances.tsv")
    if csv_path:
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "section", "instance", "item", "power_mw"])
            writer.writerows(records)
    return "\n".join(out), not failures, summary


def change(before, after):
    return [mw(before), mw(after), mw(after - before), f"{(after - before) / before * 100:+.1f}%" if before else ""]


def compare(before, after):
    cells_before = {macro: cell for macro, (cell, _) in before["macros"].items()}
    cells_after = {macro: cell for macro, (cell, _) in after["macros"].items()}
    if cells_before != cells_after:
        raise Failure(f"{before['name']} and {after['name']} do not hold the same macros: "
                      + ", ".join(f"{macro} ({cell})" for macro, cell in
                                  sorted(set(cells_before.items()) ^ set(cells_after.items()))))
    workloads = [run["figures"].get("workload_ns") for run in (before, after)]
    if None in workloads or workloads[0] != workloads[1]:
        raise Failure(f"{before['name']} covers a workload of {workloads[0]} ns and {after['name']} one of "
                      f"{workloads[1]} ns, so their power does not compare")

    out = [f"Before and after: {before['name']} against {after['name']}", ""]
    rows = []
    for macro, (cell, power) in sorted(before["macros"].items()):
        rows.append([macro, cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")]
                    + change(power, after["macros"][macro][1]))
    rows.append(["all macros", ""] + change(sum(power for _, power in before["macros"].values()),
                                            sum(power for _, power in after["macros"].values())))
    out.append("Macro power by macro, instances.tsv total_w (mW)")
    out.append(table(["macro", "cell", "before", "after", "change", "change %"], rows))
    out.append("")

    rows = [[item] + change(before["classes"][item], after["classes"][item]) for item in CLASSES]
    rows.append(["switching and leakage"] + change(before["fixed"], after["fixed"]))
    rows.append(["macro power"] + change(sum(before["classes"].values()) + before["fixed"],
                                         sum(after["classes"].values()) + after["fixed"]))
    out.append("Macro power by pin class, all macros (mW)")
    out.append(table(["pin class", "before", "after", "change", "change %"], rows))
    out.append("")

    groups = sorted(set(before["groups"]) | set(after["groups"]), key=lambda group: -before["groups"].get(group, 0.0))
    rows = [[group] + change(before["groups"].get(group, 0.0), after["groups"].get(group, 0.0)) for group in groups]
    out.append("Macro internal power by pin group, all macros (mW)")
    out.append(table(["pins", "before", "after", "change", "change %"], rows))
    out.append("")

    enable_gates, data_gates, estimate = before["chosen"]
    measured = after["figures"]["macro_power_mw"] * 1e-3
    out.append(f"macros with {CHOSEN_LABEL} held ({enable_gates} + {data_gates} gates): estimated from "
               f"{before['name']} {mw(estimate)} mW, {after['name']} {mw(measured)} mW")
    out.append(f"pads with the functional outputs held: estimated from {before['name']} "
               f"{mw(before['pads after the hold'])} mW, {after['name']} {after['figures']['pad_power_mw']:.4f} mW")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Macro and pad power of a sign-off run, by pin and condition.")
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--name", help="run name for the report")
    parser.add_argument("--csv", type=pathlib.Path, help="CSV file to write")
    parser.add_argument("--pad-slew", type=float, default=0.1,
                        help="input slew at the output pads' c2p pins in ns (default 0.1)")
    parser.add_argument("--before", type=pathlib.Path, metavar="RUN",
                        help="sign-off run to compare against, such as the run before the hold")
    parser.add_argument("--before-name", help="name of the --before run for the report")
    options = parser.parse_args()
    try:
        text, passed, summary = analyse(options.run, options.name or options.run.name, options.pad_slew,
                                        options.csv)
        if options.before:
            before_name = options.before_name or options.before.name
            before_text, before_passed, before_summary = analyse(options.before, before_name, options.pad_slew, None)
            passed = passed and before_passed
            text += "\n\n" + before_text.splitlines()[-1].replace("shift power:", f"{before_name}:")
            text += "\n\n" + compare(before_summary, summary)
    except Failure as failure:
        print(f"shift power: FAIL, {failure}")
        sys.exit(1)
    print()
    print(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
