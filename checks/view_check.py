#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_check.py  block timing views against the block's own timing
# ------------------------------------------------------------------
"""Hold each corner's Liberty view of pec_engine or pec_cluster against the block's own timing on its wires.

The block side is the result that checks/view_check.tcl writes for the
corner (DIR/CORNER.engine or DIR/CORNER.cluster). The view side is the
Liberty file VIEWS/DESIGN_CORNER.lib, read by the small parser below. Each
table is read at the conditions under which the block side was timed:

  clock pin   min_ and max_clock_tree_path, cell_rise and cell_fall, at
              an input transition of 0 (the clock port has no driver)
  inputs      setup_rising and hold_rising (and _falling, had the view
              any), rise_constraint and fall_constraint, at a related
              (clock) and a constrained (data) transition of 0, as neither
              port has a driver
  outputs     rising_edge and falling_edge, cell_rise and cell_fall, at an
              input (clock) transition of 0 and at the constraints' load
              on the port (set_load), which stands for the load that the
              top puts on the pin, plus the pin's own capacitance in the
              view, which the timer adds to it; interpolated linearly
              between the table's points, as the timer does. The latest
              figure is the greatest over the arcs of a pin and edge, the
              earliest the least.

The transitions read the tables' first point, which is 0 in the views. A
view written on the wires gives an output pin the capacitance of the
block's own wire on the port's net. For each output the detail file also
gives the table read at the load plus that wire as the block side has it,
and the summary counts the misses that this reading would explain.

A port that only one side has, a figure that only one side has, an arc
type that is not compared (other than the clock pin's pulse width and
period), or a result that can't be read fails the check.

Tolerance: 0.020 ns on every figure, at every corner, for both blocks
(checks/README.rst, sections 5 and 6, give the runs). On the views written
from sign-off's parasitics the method agreed within 0.0050 ns on the
cluster and 0.0021 ns on the engine, so its own error is a few
picoseconds. A path between two engines, or between an engine and the
top's registers, reads at most two figures of the views; two misses of
0.020 ns add to 0.040 ns, less than the top's thinnest hold slack of
record (+0.049 ns, run C11-S) and less than the 0.050 ns hold uncertainty
that the cluster's constraints keep for a path at its ports.
"""

import argparse
import math
import os
import re
import sys

TOLERANCE_NS = 0.020

# figures of a port line, in order
FIGURES = ("setup", "hold", "max", "min", "latency max", "latency min")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"Liberty: cannot read line {line}: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise CheckError(f"Liberty: expected {value!r}, found {found!r} (token {position})")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
                if tokens[position] == "}":
                    break
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise CheckError("Liberty: the file ends inside a group or statement")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"Liberty: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value != ""]


class Table:
    """A lookup table with its variables, read at given values."""

    def __init__(self, group, templates):
        template = group.name()
        self.variables = []
        indices = []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"Liberty: table template {template} is not defined")
            variables, template_indices = templates[template]
            self.variables = list(variables)
            indices = list(template_indices)
        for axis in range(len(self.variables)):
            key = f"index_{axis + 1}"
            if key in group.complex:
                indices[axis] = numbers(group.complex[key][0][0])
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise CheckError(f"Liberty: table {group.kind} has no values")
        self.indices = indices
        if len(self.variables) == 0:
            self.values = rows
        elif len(self.variables) == 1:
            self.values = [value for row in rows for value in row]
            if len(self.values) != len(indices[0]):
                raise CheckError(f"Liberty: table {group.kind} has {len(self.values)} values for {len(indices[0])} points")
        else:
            self.values = rows
            if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
                raise CheckError(f"Liberty: table {group.kind} does not fit its index")

    def at(self, conditions):
        missing = [variable for variable in self.variables if variable not in conditions]
        if missing:
            raise CheckError(f"Liberty: no condition for table variable {missing[0]}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, conditions[self.variables[0]])
        first = conditions[self.variables[0]]
        second = conditions[self.variables[1]]
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        return interpolate(self.indices[0], column, first)


def interpolate(points, values, x):
    """Linear between the neighbouring points, extended beyond the ends."""
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and x > points[upper]:
        upper += 1
    lower = upper - 1
    span = points[upper] - points[lower]
    return values[lower] + (values[upper] - values[lower]) * (x - points[lower]) / span


def read_view(path, clock):
    if not os.path.isfile(path):
        raise CheckError(f"missing view {path}")
    with open(path) as stream:
        library = parse_liberty(stream.read())
    if library.attributes.get("time_unit") != "1ns":
        raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')}, 1ns expected")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if [value.strip() for value in load_unit] not in (["1", "pF"], ["1", "pf"]):
        raise CheckError(f"{path}: load unit {load_unit}, 1 pF expected")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = []
        indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                break
            variables.append(variable)
            key = f"index_{axis}"
            if key not in template.complex:
                raise CheckError(f"{path}: template {template.name()} has no {key}")
            indices.append(numbers(template.complex[key][0][0]))
        templates[template.name()] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.name()] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
    if clock not in pins:
        raise CheckError(f"{path}: no clock pin {clock}")
    view = {"pins": {}, "arcs": {}, "capacitance": {}}
    for name, pin in pins.items():
        view["pins"][name] = pin.attributes.get("direction", "")
        try:
            plain = float(pin.attributes.get("capacitance", 0.0))
            view["capacitance"][name] = {edge: float(pin.attributes.get(f"{edge}_capacitance", plain))
                                         for edge in ("rise", "fall")}
        except ValueError:
            raise CheckError(f"{path}: pin {name} has a capacitance that is not a number")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            view["arcs"].setdefault(name, []).append((kind, related, tables))
    return view


# ------------------------------------------------------------------
# Block side
# ------------------------------------------------------------------

def read_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing timing result {path}")
    with open(path) as stream:
        lines = [line.split() for line in stream.read().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise CheckError(f"{path} is cut short (no end line): the timing run did not finish")
    block = {"ports": {}, "loads": {}, "figures": {}, "latency": {}, "notes": [], "clock": None}
    for fields in lines[:-1]:
        kind = fields[0] if fields else ""
        try:
            if kind in ("corner", "database", "layout", "constraints", "parasitics"):
                block["notes"].append(" ".join(fields))
            elif kind == "clock":
                block["clock"] = fields[1]
            elif kind == "clock_latency":
                block["latency"][(fields[1], fields[2])] = float(fields[3])
            elif kind == "supply":
                pass
            elif kind == "port":
                block["ports"][fields[1]] = fields[2]
                if fields[2] == "output":
                    if fields[3] != "load" or fields[5] != "wire":
                        raise ValueError
                    block["loads"][fields[1]] = (float(fields[4]), float(fields[6]))
            elif kind == "output":
                name, launch, data, delay, value = fields[1:6]
                block["figures"][(name, delay, launch, data)] = (float(value), " ".join(fields[6:]))
            elif kind == "input":
                name, data, capture, check, value = fields[1:6]
                block["figures"][(name, check, capture, data)] = (float(value), " ".join(fields[6:]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}: line not understood: {' '.join(fields)}")
    if block["clock"] is None or len(block["latency"]) != 4:
        raise CheckError(f"{path}: no clock or clock latency")
    return block


# ------------------------------------------------------------------
# View side, at the block side's conditions
# ------------------------------------------------------------------

CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
NOT_COMPARED = {"min_pulse_width", "minimum_period"}


def view_figures(view, block, clock, side):
    """{(port, figure, edge, data): value}, the same for the outputs read at
    the load plus the block's own wire, and {(edge, min|max): latency}.
    Outputs are read at the load plus the pin's capacitance in the view,
    which the timer adds to whatever the top puts on the net."""
    figures = {}
    with_wire = {}
    latency = {}
    uncompared = []
    for name, arcs in view["arcs"].items():
        load = block["loads"].get(name)
        for kind, related, tables in arcs:
            if kind in NOT_COMPARED:
                uncompared.append(f"{name} {kind}")
                continue
            if name == clock and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                bound = kind[:3]
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table not in tables:
                        raise CheckError(f"view: {name} {kind} has no {table}")
                    latency[(edge, bound)] = tables[table].at({"input_net_transition": 0.0})
                continue
            if related != clock:
                raise CheckError(f"view: {name} has a {kind} arc from {related or 'no pin'}, which is not compared")
            if kind in CHECK_TYPES:
                check, capture = CHECK_TYPES[kind]
                for table, data in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        key = (name, check, capture, data)
                        if key in figures:
                            raise CheckError(f"view: {name} has two {kind} arcs")
                        figures[key] = tables[table].at({"related_pin_transition": 0.0,
                                                         "constrained_pin_transition": 0.0})
            elif kind in EDGE_TYPES:
                launch = EDGE_TYPES[kind]
                if load is None:
                    raise CheckError(f"view: {name} has a {kind} arc, but the {side} has no output load for it")
                for table, data in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table not in tables:
                        continue
                    pin = view["capacitance"][name][data]
                    for found, capacitance in ((figures, load[0] + pin), (with_wire, load[0] + load[1])):
                        value = tables[table].at({"input_net_transition": 0.0,
                                                  "total_output_net_capacitance": capacitance})
                        for delay, pick in (("max", max), ("min", min)):
                            key = (name, delay, launch, data)
                            found[key] = pick(found[key], value) if key in found else value
            else:
                raise CheckError(f"view: {name} has a {kind} arc, which is not compared")
    return figures, with_wire, latency, uncompared


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def worse(worst, figure, entry):
    """Keep the entry with the larger difference for a figure."""
    if figure not in worst or abs(entry[2]) > abs(worst[figure][2]):
        worst[figure] = entry


def compare(corner, block, view, tolerance, detail, side):
    """Port lines, misses and uncompared arcs of one corner."""
    clock = block["clock"]
    misses = []
    figures, with_wire, latency, uncompared = view_figures(view, block, clock, side)
    lines = []

    block_ports = set(block["ports"])
    view_ports = {name for name in view["pins"] if name != clock}
    for name in sorted(block_ports - view_ports):
        misses.append(f"{corner} {name}: port of the {side} missing from the view")
    for name in sorted(view_ports - block_ports):
        misses.append(f"{corner} {name}: pin of the view missing from the {side}")
    for name in sorted(block_ports & view_ports):
        if block["ports"][name] != view["pins"][name]:
            misses.append(f"{corner} {name}: {block['ports'][name]} in the {side}, {view['pins'][name]} in the view")

    # clock latency
    worst = {}
    for (edge, bound), block_value in sorted(block["latency"].items()):
        if (edge, bound) not in latency:
            misses.append(f"{corner} {clock}: the view has no {bound} clock tree path for {edge}")
            continue
        view_value = latency[(edge, bound)]
        difference = view_value - block_value
        detail.append(f"{corner} {clock} latency {bound} {edge} {side} {block_value:.4f} view "
                      f"{view_value:.4f} diff {difference:+.4f}")
        worse(worst, f"latency {bound}", (block_value, view_value, difference, edge))
    lines.append(port_line(corner, clock, "clock", worst, tolerance, misses, side))

    # ports
    by_port = {}
    for key in set(block["figures"]) | set(figures):
        by_port.setdefault(key[0], []).append(key)
    wire_explained = 0
    for name in sorted(block_ports | view_ports):
        worst = {}
        for key in sorted(by_port.get(name, [])):
            _, figure, edge, data = key
            block_value, where = block["figures"].get(key, (None, ""))
            view_value = figures.get(key)
            label = f"{figure} {edge}-edge {data}"
            if block_value is None or view_value is None:
                lacking = "view" if view_value is None else side
                detail.append(f"{corner} {name} {label}: none in the {lacking}")
                misses.append(f"{corner} {name}: {label} missing from the {lacking}")
                worst[figure] = (block_value, view_value, math.inf, data)
                continue
            difference = view_value - block_value
            extra = ""
            if key in with_wire:
                extra = f" (view at load and own wire {with_wire[key]:.4f}, diff {with_wire[key] - block_value:+.4f})"
            detail.append(f"{corner} {name} {label} {side} {block_value:.4f} view {view_value:.4f} "
                          f"diff {difference:+.4f} {where}{extra}")
            worse(worst, figure, (block_value, view_value, difference, data))
        direction = block["ports"].get(name) or view["pins"].get(name, "?")
        before = len(misses)
        lines.append(port_line(corner, name, direction, worst, tolerance, misses, side))
        if len(misses) > before and direction == "output":
            keys = [key for key in by_port.get(name, []) if key in with_wire and key in block["figures"]]
            if keys and all(abs(with_wire[key] - block["figures"][key][0]) <= tolerance for key in keys):
                wire_explained += 1
    return lines, misses, uncompared, wire_explained


def port_line(corner, name, direction, worst, tolerance, misses, side):
    """One line of a port: each figure's worst difference over rise and
    fall, as block/view and view minus block, in ns."""
    parts = []
    bad = False
    for figure in FIGURES:
        if figure not in worst:
            continue
        block_value, view_value, difference, data = worst[figure]
        if math.isinf(difference):
            block_text = "none" if block_value is None else f"{block_value:.3f}"
            view_text = "none" if view_value is None else f"{view_value:.3f}"
            parts.append(f"{figure} {block_text}/{view_text}")
            bad = True
            continue
        parts.append(f"{figure} {block_value:.3f}/{view_value:.3f} {difference:+.3f}{data[0]}")
        if abs(difference) > tolerance:
            bad = True
            misses.append(f"{corner} {name}: {figure} {side} {block_value:.3f} ns, view {view_value:.3f} ns, "
                          f"{difference:+.3f} ns")
    if not parts:
        parts.append("no arcs on either side")
    verdict = "FAIL" if bad else "ok"
    return f"{corner:4s} {name:22s} {direction:6s} {'  '.join(parts)}  {verdict}"


# name of the block side and of the check, by design
BLOCKS = {"pec_engine": ("engine", "view-check"), "pec_cluster": ("cluster", "cluster-view-check")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", choices=sorted(BLOCKS), default="pec_engine")
    parser.add_argument("--dir", required=True, help="folder of the block's results (CORNER.block, CORNER.cluster)")
    parser.add_argument("--views", required=True, help="folder of the views (DESIGN_CORNER.lib)")
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    side, check = BLOCKS[arguments.design]

    misses = []
    counts = []
    for corner in arguments.corners:
        detail = []
        try:
            block = read_block(os.path.join(arguments.dir, f"{corner}.{side}"))
            view_path = os.path.join(arguments.views, f"{arguments.design}_{corner}.lib")
            view = read_view(view_path, block["clock"])
            lines, corner_misses, uncompared, wire_explained = compare(
                corner, block, view, TOLERANCE_NS, detail, side)
        except CheckError as error:
            misses.append(f"{corner}: {error}")
            print(f"{check} {corner}: FAIL, {error}")
            continue
        for note in block["notes"]:
            print(f"{check} {corner}: {note}")
        print(f"{check} {corner}: view {view_path}")
        print(f"{check} {corner}: each figure {side}/view and view minus {side} in ns, "
              f"the worse of rise (r) and fall (f)")
        for line in lines:
            print(f"{check} {line}")
        if uncompared:
            print(f"{check} {corner}: not compared: {', '.join(sorted(set(uncompared)))}")
        if wire_explained:
            print(f"{check} {corner}: {wire_explained} outputs that miss agree when the view is read at their "
                  f"load plus the {side}'s own wire on the port's net")
        with open(os.path.join(arguments.dir, f"{corner}.compare"), "w") as stream:
            stream.write("\n".join(detail) + "\n")
        misses.extend(corner_misses)
        failed_ports = len([line for line in lines if line.endswith("FAIL")])
        figures = len(block["figures"]) + len(block["latency"])
        counts.append(f"{corner} {len(lines)} pins, {figures} figures, {failed_ports} pins beyond it")

    print(f"{check}: tolerance {TOLERANCE_NS * 1000:.0f} ps; {'; '.join(counts)}")
    if misses:
        for miss in misses:
            print(f"{check}: miss {miss}")
        print(f"{check}: FAIL ({len(misses)} misses)")
        return 1
    print(f"{check}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
