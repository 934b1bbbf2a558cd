#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py  changed logic cones between the routed engine and the
#               synthesis of the patched RTL
# ------------------------------------------------------------------
#
# Reads the routed database as the ECO stage dumps it (ports, cells,
# places and pins) and the synthesized netlist of the patched RTL, and
# writes the edits that turn the first into a netlist that computes
# what the second computes, as a Tcl file that the ECO stage applies.
#
# Both netlists are cut at the same boundary: input ports, register
# outputs, macro outputs and clock-gate outputs, each keyed by its
# name, which synthesis and layout keep. An endpoint (register data,
# reset and clock pins, macro and clock-gate inputs, output ports) whose
# input cone computes another function in the patched synthesis is
# changed. Functions are compared by simulation on random values of the
# boundary, and by a SAT sweep of a miter of both netlists in ABC, which
# finds the endpoints that differ only on rare values (a decoded opcode,
# say); each of those gives a pattern that joins the simulation. Gate
# and net names play no part, since synthesis renames combinational
# cells.
#
# The routed cones are then patched (class Patch): routed nets are
# paired with nets of the patched synthesis, the loads that need other
# values are moved to routed nets that carry them or to copies of the
# patched synthesis's cells (named eco_*), and routed cells left without
# loads are removed. The patched netlist is proved against the patched
# synthesis at every endpoint with the same SAT sweep; where it misses,
# the distinguishing patterns join the simulation and the patch is made
# again. The edits therefore hold only once that proof passes, and the
# equivalence check of the stage's netlist against the patched RTL
# follows after layout.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

import numpy as np

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text or None
        self.kind = "comb"     # comb, flop, latch, gate, tie, physical, macro


def read_liberty(path):
    cells = {}
    text = open(path).read()
    # drop comments
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = skip_depth = None
    token = re.compile(r'(\{|\}|;|[A-Za-z_][\w]*\s*\([^)]*\)|[A-Za-z_][\w]*\s*:\s*"[^"]*"|[A-Za-z_][\w]*\s*:\s*[^;]*)')
    for match in token.finditer(text):
        item = match.group(1)
        if item == "{":
            depth += 1
            continue
        if item == "}":
            if skip_depth is not None and depth == skip_depth:
                skip_depth = None
            if pin_depth is not None and depth == pin_depth:
                pin = None
                pin_depth = None
            if cell_depth is not None and depth == cell_depth:
                cell = None
                cell_depth = None
            depth -= 1
            continue
        if item == ";" or skip_depth is not None:
            continue
        head = re.match(r"([A-Za-z_]\w*)\s*\(([^)]*)\)", item)
        if head:
            group, argument = head.group(1), head.group(2).strip().strip('"')
            if group == "cell":
                cell = Cell(argument)
                cells[argument] = cell
                cell_depth = depth + 1
            elif cell is not None and group == "test_cell":
                skip_depth = depth + 1
            elif cell is not None and group in ("ff", "ff_bank"):
                cell.kind = "flop"
            elif cell is not None and group in ("latch", "latch_bank"):
                if cell.kind != "gate":
                    cell.kind = "latch"
            elif cell is not None and group == "pin":
                pin = argument
                pin_depth = depth + 1
            continue
        attribute = re.match(r'([A-Za-z_]\w*)\s*:\s*"?([^";]*)"?', item)
        if not attribute or cell is None:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if key == "clock_gating_integrated_cell":
            cell.kind = "gate"
        if pin is None or pin_depth is None or depth != pin_depth:
            continue
        if key == "direction":
            if value == "input":
                cell.inputs.append(pin)
            elif value == "output":
                cell.outputs.setdefault(pin, None)
        elif key == "function":
            cell.outputs[pin] = value
    for cell in cells.values():
        if cell.kind != "comb":
            continue
        if not cell.outputs:
            cell.kind = "physical"
        elif not cell.inputs and all(f in ("0", "1") for f in cell.outputs.values()):
            cell.kind = "tie"
        elif any(f is None for f in cell.outputs.values()):
            cell.kind = "physical"
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']" if m.group(1) in inputs else m.group(1),
                        expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "ZERO", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    return compile(expression, text, "eval")


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.ports = {}        # bit name -> direction
        self.insts = {}        # name -> master
        self.pins = {}         # name -> {pin: net}
        self.place = {}        # name -> (x, y, status)
        self.held_nets = set()   # nets that take no new load
        self.held_cells = set()  # cells that are neither removed nor moved

    def index(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for inst, pins in self.pins.items():
            cell = library.get(self.insts[inst])
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def db_name(identifier):
    """Verilog identifier to the database's name."""
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def read_dump(path):
    netlist = Netlist()
    inst = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "B":
            _, port, direction, net = fields
            netlist.ports[port] = direction.lower()
            if net != port:
                raise SystemExit(f"eco_cones: port {port} is on net {net}, not on a net of its own name")
        elif fields[0] == "I":
            _, inst, master, x, y, status = fields
            netlist.insts[inst] = master
            netlist.pins[inst] = {}
            netlist.place[inst] = (int(x), int(y), status)
        elif fields[0] == "N":
            netlist.held_nets.add(fields[1])
        elif fields[0] == "D":
            netlist.held_cells.add(fields[1])
        elif fields[0] == "P":
            _, pin, net = fields
            netlist.pins[inst][pin] = None if net == "-" else net
        else:
            raise SystemExit(f"eco_cones: unparsed dump line: {line.strip()}")
    return netlist


def read_macros(lef_paths, library):
    """Macros of the LEF files as cells of the library, and their bus pins
    as (msb, lsb) by macro and pin."""
    buses = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                if macro in library:
                    macro = None
                    continue
                library[macro] = Cell(macro)
                library[macro].kind = "macro"
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
                bit = re.match(r"(\w+)\[(\d+)\]$", pin)
                if bit:
                    name, index = bit.group(1), int(bit.group(2))
                    low, high = buses[macro].get(name, (index, index))
                    buses[macro][name] = (min(low, index), max(high, index))
            elif macro and pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                if fields[1] == "INPUT":
                    library[macro].inputs.append(pin)
                elif fields[1] == "OUTPUT":
                    library[macro].outputs[pin] = None
                pin = None
            elif macro and len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                macro = pin = None
    return {macro: {pin: (high, low) for pin, (low, high) in pins.items()} for macro, pins in buses.items()}


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{},;:.=]")
    return pattern.findall(text)


def read_verilog(path, library, buses):
    tokens = tokenize_verilog(open(path).read())
    netlist = Netlist()
    widths = {}
    position = 0
    constant_nets = {}

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"eco_cones: {path}: expected {value}, read {tokens[position]}")
        position += 1

    def bits_of(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def expression():
        """A connection as a list of bits, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        literal = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", token)
        if literal:
            position += 1
            width, base, digits = int(literal.group(1)), literal.group(2).lower(), literal.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        position += 1
        name = db_name(token) if token.startswith("\\") else token
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 3
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            position += 1
            return [f"{name}[{high}]"]
        return bits_of(name)

    expect("module")
    position += 1
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = tokens[position]
                name = db_name(name) if name.startswith("\\") else name
                position += 1
                if width:
                    widths[name] = width
                if token != "wire":
                    for bit in bits_of(name):
                        netlist.ports[bit] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if token == "assign":
            raise SystemExit(f"eco_cones: {path}: assign statements are not read")
        master = token
        inst = tokens[position + 1]
        inst = db_name(inst) if inst.startswith("\\") else inst
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            bits = expression()
            expect(")")
            if pin in buses.get(master, {}):
                high, low = buses[master][pin]
                names = [f"{pin}[{i}]" for i in range(high, low - 1, -1)]
                if len(names) != len(bits):
                    raise SystemExit(f"eco_cones: {inst}/{pin}: {len(bits)} bits for {len(names)} pins")
                pins.update(zip(names, bits))
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif len(bits) == 0:
                pins[pin] = None
            else:
                raise SystemExit(f"eco_cones: {inst}/{pin}: {len(bits)} bits on a scalar pin")
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        netlist.insts[inst] = master
        netlist.pins[inst] = pins
    for inst, pins in netlist.pins.items():
        for pin, net in pins.items():
            if net is not None and net.startswith("1'b"):
                constant_nets[net] = True
    netlist.constants = constant_nets
    return netlist


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------


def kind_of(library, master):
    cell = library.get(master)
    if cell is None:
        raise SystemExit(f"eco_cones: no Liberty or LEF view of {master}")
    return cell.kind


def boundary_key(netlist, library, net):
    """Key of a net driven from the boundary, or None."""
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    inst, pin = driver
    if inst == "port":
        return f"port:{pin}"
    kind = kind_of(library, netlist.insts[inst])
    if kind in ("flop", "latch"):
        if pin in ("Q_N", "QN"):
            return f"~reg:{inst}"
        return f"reg:{inst}"
    if kind == "gate":
        return f"gate:{inst}"
    if kind == "macro":
        return f"macro:{inst}:{pin}"
    return None


class Patterns:
    """Given patterns of boundary values, as one string of bits per
    signal; a signal that a pattern leaves out takes a random bit."""

    def __init__(self):
        self.count = 0
        self.bits = {}

    def add(self, patterns):
        for pattern in patterns:
            for key, bit in pattern.items():
                known = self.bits.get(key, "")
                self.bits[key] = known + "x" * (self.count - len(known)) + str(bit)
            self.count += 1

    def words(self):
        return (self.count + 63) // 64

    def load(self, path):
        data = json.load(open(path))
        self.count, self.bits = data["count"], data["bits"]

    def save(self, path):
        json.dump({"count": self.count, "bits": self.bits}, open(path, "w"))


def random_words(key, words, seed, extra):
    """Random values of a boundary signal, then one bit for each given
    pattern."""
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    total = words + extra.words()
    value = generator.integers(0, 2**63, size=total, dtype=np.uint64) ^ \
        (generator.integers(0, 2, size=total, dtype=np.uint64) << np.uint64(63))
    known = extra.bits.get(key)
    if known:
        size = extra.words() * 64
        given = np.zeros(size, dtype=np.uint8)
        mask = np.zeros(size, dtype=np.uint8)
        text = np.frombuffer(known.encode(), dtype=np.uint8)
        given[:len(text)] = text == ord("1")
        mask[:len(text)] = text != ord("x")
        given = np.packbits(given, bitorder="little").view(np.uint64)
        mask = np.packbits(mask, bitorder="little").view(np.uint64)
        value[words:] = (value[words:] & ~mask) | (given & mask)
    return value


def total_words(words, extra):
    return words + extra.words()


def simulate(netlist, library, words, seed, constants, extra):
    """Values of every net, from random boundary values and the given
    patterns."""
    zero = np.zeros(total_words(words, extra), dtype=np.uint64)
    ones = ~zero
    values = {}
    for net in list(netlist.driver) + list(getattr(netlist, "constants", {})):
        if net in ("1'b0", "1'b1"):
            values[net] = ones if net == "1'b1" else zero
            continue
        key = boundary_key(netlist, library, net)
        if key is None:
            continue
        if key.startswith("port:") and key[5:] in constants:
            values[net] = ones if constants[key[5:]] else zero
        elif key.startswith("~"):
            values[net] = ~random_words(key[1:], words, seed, extra)
        else:
            values[net] = random_words(key, words, seed, extra)

    # combinational cells in topological order
    pending = {}
    ready = deque()
    users = defaultdict(list)
    for inst, master in netlist.insts.items():
        cell = library.get(master)
        if cell is None or cell.kind not in ("comb", "tie"):
            continue
        needed = set()
        for pin in cell.inputs:
            net = netlist.pins[inst].get(pin)
            if net is None:
                raise SystemExit(f"eco_cones: input {inst}/{pin} is unconnected")
            if net not in values:
                needed.add(net)
                users[net].append(inst)
        pending[inst] = needed
        if not needed:
            ready.append(inst)
    functions = {}
    order = []
    while ready:
        inst = ready.popleft()
        order.append(inst)
        cell = library[netlist.insts[inst]]
        v = {pin: values[netlist.pins[inst][pin]] for pin in cell.inputs}
        for pin, text in cell.outputs.items():
            net = netlist.pins[inst].get(pin)
            if net is None:
                continue
            code = functions.get((cell.name, pin))
            if code is None:
                code = functions[(cell.name, pin)] = compile_function(text, cell.inputs)
            result = eval(code, {"ZERO": zero, "ONES": ones, "v": v})
            values[net] = result if isinstance(result, np.ndarray) else (ones if result else zero)
            for user in users.get(net, []):
                pending[user].discard(net)
                if not pending[user]:
                    ready.append(user)
    stuck = [inst for inst, needed in pending.items() if needed]
    if stuck:
        raise SystemExit(f"eco_cones: {len(stuck)} cells never got their inputs (a loop or an undriven net), "
                         f"e.g. {stuck[:3]}")
    netlist.order = order
    return values


# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

SCAN_PINS = ("SCD", "SCE")


def endpoints(netlist, library, excluded_ports):
    """Endpoint key -> (inst or 'port', pin, net)."""
    found = {}
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(p, port) for p in excluded_ports):
            found[f"port:{port}"] = ("port", port, port)
    for inst, master in netlist.insts.items():
        kind = kind_of(library, master)
        if kind not in ("flop", "gate", "macro"):
            continue
        cell = library.get(master)
        for pin, net in netlist.pins[inst].items():
            if pin in cell.outputs or pin not in cell.inputs:
                continue
            if kind == "flop" and pin in SCAN_PINS:
                continue
            key = f"{'reg' if kind == 'flop' else kind}:{inst}:{pin}"
            found[key] = (inst, pin, net)
    return found


COMPILED = {}


def evaluate(cell, pin, inputs, words):
    zero = np.zeros(words, dtype=np.uint64)
    code = COMPILED.get((cell.name, pin))
    if code is None:
        code = COMPILED[(cell.name, pin)] = compile_function(cell.outputs[pin], cell.inputs)
    result = eval(code, {"ZERO": zero, "ONES": ~zero, "v": inputs})
    return result if isinstance(result, np.ndarray) else (~zero if result else zero)


def bits(mask):
    return int(sum(bin(int(word)).count("1") for word in mask))


# ------------------------------------------------------------------
# Proof of the endpoints
# ------------------------------------------------------------------

# Random values miss functions that differ on few patterns (a decoded
# opcode, say). Endpoints are therefore compared by a SAT sweep of a
# miter of both netlists in ABC, cut at the common boundary, and each
# endpoint that differs yields a distinguishing pattern for the
# simulation.

TRUTH = {}


def truth_rows(cell, pin):
    rows = TRUTH.get((cell.name, pin))
    if rows is None:
        count = len(cell.inputs)
        inputs = {}
        for j, name in enumerate(cell.inputs):
            word = 0
            for m in range(2 ** count):
                if (m >> j) & 1:
                    word |= 1 << m
            inputs[name] = np.array([word], dtype=np.uint64)
        result = int(evaluate(cell, pin, inputs, 1)[0])
        rows = ["".join(str((m >> j) & 1) for j in range(count)) for m in range(2 ** count) if (result >> m) & 1]
        TRUTH[(cell.name, pin)] = rows
    return rows


class Miter:
    """Two netlists over one boundary, with an output for each endpoint
    that is 1 where they differ."""

    def __init__(self, library, constants):
        self.library = library
        self.constants = constants
        self.inputs = {}
        self.lines = []

    def input(self, key):
        name = self.inputs.get(key)
        if name is None:
            name = self.inputs[key] = f"k{len(self.inputs)}"
        return name

    def add(self, side, netlist):
        names = {}

        def name(net):
            found = names.get(net)
            if found is None:
                found = names[net] = f"{side}{len(names)}"
            return found

        for net in netlist.driver:
            key = boundary_key(netlist, self.library, net)
            if key is None:
                continue
            inverted = key.startswith("~")
            key = key.lstrip("~")
            if key.startswith("port:") and key[5:] in self.constants:
                self.lines.append(f".names {name(net)}" + ("\n1" if self.constants[key[5:]] else ""))
            else:
                self.lines.append(f".names {self.input(key)} {name(net)}\n{'0' if inverted else '1'} 1")
        for net in ("1'b0", "1'b1"):
            self.lines.append(f".names {name(net)}" + ("\n1" if net == "1'b1" else ""))
        for inst, master in netlist.insts.items():
            cell = self.library[master]
            if cell.kind not in ("comb", "tie"):
                continue
            for pin in cell.outputs:
                out = netlist.pins[inst].get(pin)
                if out is None:
                    continue
                ins = " ".join(name(netlist.pins[inst][i]) for i in cell.inputs)
                rows = truth_rows(cell, pin)
                text = f".names {ins} {name(out)}" if ins else f".names {name(out)}"
                for row in rows:
                    text += f"\n{row} 1" if ins else "\n1"
                self.lines.append(text)
        return name

    def write(self, path, pairs):
        """pairs: (left net name, right net name) for each output."""
        outputs = []
        for index, (left, right) in enumerate(pairs):
            out = f"o{index}"
            outputs.append(out)
            self.lines.append(f".names {left} {right} {out}\n10 1\n01 1")
        with open(path, "w") as channel:
            channel.write(".model miter\n")
            channel.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            channel.write(".outputs " + " ".join(outputs) + "\n")
            channel.write("\n".join(self.lines) + "\n.end\n")


def run_abc(abc, script, folder, log):
    result = subprocess.run([abc, "-c", script], cwd=folder, capture_output=True, text=True)
    with open(log, "a") as channel:
        channel.write(f"--- {script[:200]}\n{result.stdout}{result.stderr}")
    if result.returncode != 0:
        raise SystemExit(f"eco_cones: ABC failed ({result.returncode}), see {log}")
    return result.stdout


def differing_outputs(abc, folder, miter, count, log):
    """Outputs of the miter that a SAT sweep did not prove constant 0."""
    swept = os.path.join(folder, "swept.blif")
    if os.path.exists(swept):
        os.remove(swept)
    run_abc(abc, f"read_blif {os.path.basename(miter)}; strash; fraig -C 100000; write_blif swept.blif", folder, log)
    constant = {}
    text = open(swept).read().replace("\\\n", " ")
    blocks = text.split(".names")[1:]
    for block in blocks:
        lines = [line.strip() for line in block.strip().split("\n") if line.strip() and not line.startswith(".")]
        fields = lines[0].split()
        if len(fields) == 1:
            rows = lines[1:]
            constant[fields[0]] = 1 if any(row in ("1",) for row in rows) else 0
    return [index for index in range(count) if constant.get(f"o{index}") != 0]


def distinguishing_patterns(abc, folder, miter, outputs, inputs, log):
    """One pattern of boundary values for each output that can be 1;
    outputs proved constant 0 give none."""
    by_name = {name: key for key, name in inputs.items()}
    patterns = {}
    for start in range(0, len(outputs), 50):
        chunk = outputs[start:start + 50]
        script = [f"read_blif {os.path.basename(miter)}", "strash", "backup"]
        for index in chunk:
            script += [f"cone -a -O {index}", "dsat", f"write_cex -n cex_{index}.txt", "restore"]
        for index in chunk:
            path = os.path.join(folder, f"cex_{index}.txt")
            if os.path.exists(path):
                os.remove(path)
        stdout = run_abc(abc, "; ".join(script), folder, log)
        verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", stdout, flags=re.M)
        if len(verdicts) != len(chunk):
            raise SystemExit(f"eco_cones: ABC gave {len(verdicts)} verdicts for {len(chunk)} outputs, see {log}")
        for index, verdict in zip(chunk, verdicts):
            if verdict == "UNDECIDED":
                raise SystemExit(f"eco_cones: ABC could not decide miter output {index}")
            if verdict != "SATISFIABLE":
                continue
            pattern = {}
            for line in open(os.path.join(folder, f"cex_{index}.txt")):
                match = re.match(r"(\w+)@0=([01])", line.strip())
                if match and match.group(1) in by_name:
                    pattern[by_name[match.group(1)]] = int(match.group(2))
            patterns[index] = pattern
    return patterns


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------


class Patch:
    """Patch of the routed netlist (base) towards the patched synthesis (new).

    The changed cones of the routed netlist are walked from the boundary
    towards the endpoints. Each net of the cones is paired with the nets
    of the patched synthesis that agree with it wherever both netlists
    agree at every endpoint, and of those with the one that reaches the
    most of the same endpoints. Where the paired net carries other
    values than the routed net would after the edits before it, the
    routed net's loads in the changed cones take the paired net's values
    instead (a patch point), so that the routed cells behind it keep
    their work. Every load that then sees other values than it needs is
    moved to a source of those values: a routed net that carries them, a
    copy of the cells that make them in the patched synthesis (named
    with the prefix), or a copy of the routed cells that made them
    before. Routed cells left without loads are removed."""

    def __init__(self, library, base, new, base_values, new_values, words, anchor):
        self.library = library
        self.base = base
        self.new = new
        self.bv = base_values
        self.nv = new_values
        self.words = words
        self.anchor = anchor
        self.cap = 64
        self.threshold = 0.5
        self.ratio = 0.8
        self.inverter = "sg13g2_inv_1"

    def kind(self, inst):
        return self.library[self.base.insts[inst]].kind

    def output_net(self, netlist, inst):
        cell = self.library[netlist.insts[inst]]
        nets = [netlist.pins[inst].get(pin) for pin in cell.outputs]
        if len(nets) != 1:
            raise SystemExit(f"eco_cones: {inst} has {len(nets)} outputs")
        return nets[0]

    # --- endpoints ------------------------------------------------

    def compare(self, excluded_ports):
        self.base_ends = endpoints(self.base, self.library, excluded_ports)
        self.new_ends = endpoints(self.new, self.library, excluded_ports)
        missing = sorted(set(self.base_ends) - set(self.new_ends))
        if missing:
            raise SystemExit(f"eco_cones: {len(missing)} endpoints of the routed netlist are missing from the "
                             f"patched synthesis (registers must keep their names), e.g. {missing[:5]}")
        self.added_ends = sorted(set(self.new_ends) - set(self.base_ends))
        self.changed = []
        agree = np.full(self.words, ~np.uint64(0))
        for key in sorted(self.base_ends):
            base_net = self.base_ends[key][2]
            new_net = self.new_ends[key][2]
            a = self.bv.get(base_net)
            b = self.nv.get(new_net)
            if a is None or b is None:
                raise SystemExit(f"eco_cones: endpoint {key} has no value (net {base_net} / {new_net})")
            if not np.array_equal(a, b):
                self.changed.append(key)
                agree &= ~(a ^ b)
        self.agree = agree
        return self.changed

    # --- signatures and reach -------------------------------------

    def index_new(self):
        self.new_by_sig = defaultdict(list)
        self.new_by_rsig = defaultdict(list)
        for net, value in self.nv.items():
            if net not in self.new.driver:
                continue
            self.new_by_sig[value.tobytes()].append(net)
            self.new_by_rsig[(value & self.agree).tobytes()].append((net, False))
            self.new_by_rsig[(~value & self.agree).tobytes()].append((net, True))
        self.old_by_sig = defaultdict(list)
        for net, value in self.bv.items():
            if net in self.base.driver:
                self.old_by_sig[value.tobytes()].append(net)

    def reach(self, netlist, ends):
        """Endpoints that each net reaches through combinational cells, as
        bit sets over the endpoint keys."""
        index = {key: i for i, key in enumerate(sorted(self.base_ends) + self.added_ends)}
        reach = defaultdict(int)
        for key, (inst, pin, net) in ends.items():
            if net is not None:
                reach[net] |= 1 << index[key]
        for inst in reversed(netlist.order):
            cell = self.library[netlist.insts[inst]]
            out = self.output_net(netlist, inst)
            if out is None:
                continue
            for pin in cell.inputs:
                net = netlist.pins[inst].get(pin)
                if net is not None:
                    reach[net] |= reach[out]
        return reach

    def region(self):
        """Routed combinational cells in the input cones of changed endpoints."""
        cells = set()
        stack = [self.base_ends[key][2] for key in self.changed]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            cell = self.library[self.base.insts[driver[0]]]
            if cell.kind != "comb":
                continue
            cells.add(driver[0])
            stack += [self.base.pins[driver[0]].get(pin) for pin in cell.inputs]
        return cells

    # --- patch points, boundary to endpoints ------------------------

    def pair(self):
        base = self.base
        self.region_cells = region = self.region()
        base_reach = self.reach(base, self.base_ends)
        new_reach = self.reach(self.new, self.new_ends)
        self.value = {}            # values that region loads of a net see
        self.carried = {}          # values that a net's own driver gives after the edits
        self.points = {}           # routed net -> paired net of the patched synthesis
        self.moves = []            # (inst, pin, values): loads that need another source
        self.keeps = set()         # loads of patch points that keep their net
        for inst in base.order:
            cell = self.library[base.insts[inst]]
            out = self.output_net(base, inst)
            inside = inst in region
            inputs = {}
            for pin in cell.inputs:
                net = base.pins[inst][pin]
                if inside:
                    seen = self.value.get(net, self.bv.get(net))
                else:
                    seen = self.carried.get(net, self.bv.get(net))
                if not inside and net in self.carried and not np.array_equal(seen, self.bv[net]):
                    # a cell outside the changed cones keeps the values it had
                    self.moves.append((inst, pin, self.bv[net]))
                    seen = self.bv[net]
                inputs[pin] = seen
            if not inside:
                continue
            (out_pin,) = cell.outputs
            old = self.bv[out]
            pairs = self.new_by_rsig.get((old & self.agree).tobytes(), [])
            mine = base_reach[out]

            def paired_value(pair):
                net, inverted = pair
                return ~self.nv[net] if inverted else self.nv[net]

            def same(pair):
                theirs = new_reach[pair[0]]
                union = (mine | theirs).bit_count()
                return (mine & theirs).bit_count() / union if union else 0.0

            # A net of the patched synthesis whose values changed against
            # the routed ones is the new form of this net, unless it reaches
            # far fewer of the same endpoints than an unchanged one.
            target = None
            if pairs:
                scored = []
                for pair in pairs[:self.cap]:
                    value = paired_value(pair)
                    scored.append((same(pair), not np.array_equal(value, old), not pair[1], pair))
                best_same = max(entry[0] for entry in scored)
                if best_same >= self.threshold:
                    changed = [entry for entry in scored if entry[1] and entry[0] >= self.ratio * best_same]
                    pool = changed if changed else scored
                    top = max(entry[0] for entry in pool)
                    target = [paired_value(entry[3]) for entry in pool if entry[0] == top]
                    target_pairs = [entry[3] for entry in pool if entry[0] == top]

            # An input from a patch point may keep what its own driver gives,
            # where that makes this cell's output right without a move.
            options = [pin for pin in cell.inputs if base.pins[inst][pin] in self.points][:4]
            choice = ()
            result = evaluate(cell, out_pin, inputs, self.words)
            if options and target is not None:
                found = None
                for mask in range(1, 2 ** len(options)):
                    trial = dict(inputs)
                    kept = tuple(pin for k, pin in enumerate(options) if mask >> k & 1)
                    for pin in kept:
                        trial[pin] = self.carried[base.pins[inst][pin]]
                    value = evaluate(cell, out_pin, trial, self.words)
                    if any(np.array_equal(value, t) for t in target) and \
                            (found is None or len(kept) > len(found[0])):
                        found = (kept, value)
                if found is not None and not any(np.array_equal(result, t) for t in target):
                    choice, result = found
            for pin in choice:
                self.keeps.add((inst, pin))
            self.carried[out] = result
            self.value[out] = result
            if target is None:
                continue
            if any(np.array_equal(result, t) for t in target):
                continue
            best = target_pairs[0]
            # prefer a pair in the polarity of the routed net
            for pair in target_pairs:
                if not pair[1]:
                    best = pair
                    break
            self.points[out] = best
            self.value[out] = paired_value(best)

        # loads of patch points inside the cones, and endpoints
        for net, paired in self.points.items():
            for load in base.loads.get(net, []):
                if load[0] == "port" or self.kind(load[0]) == "physical":
                    continue
                if load[0] in region and load not in self.keeps:
                    self.moves.append((load[0], load[1], self.value[net]))
        moved = {(inst, pin) for inst, pin, _ in self.moves}
        self.kept_changed = sum(1 for net, value in self.carried.items()
                                if not np.array_equal(value, self.bv[net]))
        for key, (inst, pin, net) in self.base_ends.items():
            if (inst, pin) in moved:
                continue
            target = self.nv[self.new_ends[key][2]]
            seen = self.carried.get(net, self.bv.get(net))
            if not np.array_equal(seen, target):
                if inst == "port":
                    raise SystemExit(f"eco_cones: output port {pin} would need another net")
                self.moves.append((inst, pin, target))
        return self.moves

    # --- sources ------------------------------------------------------

    def distance(self, net, point):
        driver = self.base.driver.get(net)
        if driver is None:
            return 0
        if driver[0] == "port":
            return 10 ** 12
        else:
            x, y, _ = self.base.place[driver[0]]
        return abs(x - point[0]) + abs(y - point[1])

    def prepare_sources(self):
        """Routed nets by the values they carry after the edits, and the
        combinational fan-out of the patched netlist: a load never takes a
        source that it reaches itself, so the patch stays free of loops."""
        base = self.base
        self.build_graph()
        self.post = defaultdict(list)
        for net, value in self.bv.items():
            driver = base.driver.get(net)
            if driver is None:
                continue
            if driver[0] != "port" and self.kind(driver[0]) in ("physical",):
                continue
            if net in base.held_nets:
                continue
            self.post[self.carried.get(net, value).tobytes()].append(net)
        self.base_boundary = {}
        for net in base.driver:
            key = boundary_key(base, self.library, net)
            if key is not None:
                self.base_boundary[key] = net

    def build_graph(self):
        """Combinational fan-out of every net: the routed netlist's, with the
        loads that the patch adds. Loads that the patch moves away are kept,
        so that the graph holds every path of the patched netlist."""
        self.fanout = defaultdict(set)
        self.driven = {}
        for inst, master in self.base.insts.items():
            cell = self.library[master]
            if cell.kind != "comb":
                continue
            self.driven[inst] = self.output_net(self.base, inst)
            for pin in cell.inputs:
                self.fanout[self.base.pins[inst][pin]].add(inst)

    def blocked_by(self, inst):
        """Nets that a cell reaches; none of them may feed it."""
        if inst not in self.driven:
            return set()
        reached = set()
        stack = [self.driven[inst]]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for load in self.fanout.get(net, ()):
                out = self.driven.get(load)
                if out is not None and out not in reached:
                    stack.append(out)
        return reached

    def supply(self, registers, prefix):
        base, new = self.base, self.new
        self.prefix = prefix
        self.registers = set(registers)
        self.prepare_sources()
        self.added = []            # [name, master, {pin: net}]
        self.new_nets = []
        self.connects = []         # (inst, pin, net)
        self.copies = {}           # (netlist, net) or inverse -> routed net
        self.count = 0
        for inst in registers:
            master = new.insts[inst]
            cell = self.library[master]
            pins = {}
            for pin, net in new.pins[inst].items():
                if pin in cell.outputs and net is not None:
                    routed = net if net not in base.driver and net not in base.loads else f"{prefix}{net}"
                    self.new_nets.append(routed)
                    pins[pin] = routed
                    self.base_boundary[boundary_key(new, self.library, net)] = routed
            self.added.append([inst, master, pins])
        for entry in list(self.added):
            inst = entry[0]
            for pin, net in new.pins[inst].items():
                if pin not in entry[2] and net is not None:
                    entry[2][pin] = self.source(self.nv[net], set(), self.anchor, via=("new", net))
        self.cost = []
        for inst, pin, value in self.moves:
            x, y, _ = base.place[inst]
            before = self.count
            net = self.source(value, self.blocked_by(inst), (x, y))
            self.connects.append((inst, pin, net))
            if inst in self.driven:
                self.fanout[net].add(inst)
            self.cost.append(self.count - before)

    def source(self, value, blocked, point, via=None):
        """A net with the values that the load does not reach: a routed one, the
        complement of one through an inverter, a copy of the cells that make
        them in the patched synthesis, or a copy of the routed cells that
        made them before the edits."""
        key = value.tobytes()
        found = [net for net in self.post.get(key, []) if net not in blocked]
        if found:
            return min(found, key=lambda net: (self.distance(net, point), net))
        inverse = [net for net in self.post.get((~value).tobytes(), []) if net not in blocked]
        if inverse:
            return self.invert(~value, blocked, point)
        if via is not None:
            choices = [via]
        else:
            choices = [("new", net) for net in self.new_by_sig.get(key, [])] + \
                      [("old", net) for net in self.old_by_sig.get(key, [])]
        for side, net in choices:
            netlist = self.new if side == "new" else self.base
            boundary = boundary_key(netlist, self.library, net)
            if boundary is not None and boundary in self.base_boundary:
                return self.base_boundary[boundary]
        for side, net in choices:
            netlist = self.new if side == "new" else self.base
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if self.library[netlist.insts[driver[0]]].kind in ("comb", "tie"):
                return self.copy(side, net, blocked, point)
        if via is None and (~value).tobytes() in self.new_by_sig:
            return self.invert(~value, blocked, point)
        raise SystemExit("eco_cones: a load needs values that neither netlist makes")

    def invert(self, value, blocked, point):
        key = ("inverse", value.tobytes())
        done = self.copies.get(key)
        if done is not None and done not in blocked:
            return done
        routed = self.source(value, blocked, point)
        self.count += 1
        name = f"{self.prefix}{self.count}"
        out = f"{self.prefix}net_{self.count}"
        self.new_nets.append(out)
        self.driven[name] = out
        self.fanout[routed].add(name)
        self.added.append([name, self.inverter, {"A": routed, "Y": out}])
        self.copies[key] = out
        self.post[(~value).tobytes()].append(out)
        return out

    def copy(self, side, net, blocked, point):
        done = self.copies.get((side, net))
        if done is not None and done not in blocked:
            return done
        netlist = self.new if side == "new" else self.base
        values = self.nv if side == "new" else self.bv
        inst, out_pin = netlist.driver[net]
        master = netlist.insts[inst]
        cell = self.library[master]
        pins = {}
        for pin in cell.inputs:
            source_net = netlist.pins[inst][pin]
            pins[pin] = self.source(values[source_net], blocked, point, via=(side, source_net))
        self.count += 1
        name = f"{self.prefix}{self.count}"
        out = f"{self.prefix}net_{self.count}"
        self.new_nets.append(out)
        pins[out_pin] = out
        self.driven[name] = out
        for pin in cell.inputs:
            self.fanout[pins[pin]].add(name)
        self.added.append([name, master, pins])
        self.copies[(side, net)] = out
        self.post[values[net].tobytes()].append(out)
        return out

    # --- results ----------------------------------------------------

    def removed(self):
        """Routed cells left without loads, with the antenna diodes on their
        nets, and copies that nothing reads any more."""
        loads = defaultdict(set)
        for net, items in self.base.loads.items():
            loads[net] = set(items)
        for inst, pin, net in self.connects:
            loads[self.base.pins[inst][pin]].discard((inst, pin))
            loads[net].add((inst, pin))
        added = {name: (master, pins) for name, master, pins in self.added}
        for name, (master, pins) in added.items():
            for pin, net in pins.items():
                if pin in self.library[master].inputs:
                    loads[net].add((name, pin))

        def inputs_of(inst):
            if inst in added:
                master, pins = added[inst]
                return [pins[pin] for pin in self.library[master].inputs]
            if inst in self.moved_pins:
                pins = dict(self.base.pins[inst])
                pins.update(self.moved_pins[inst])
            else:
                pins = self.base.pins[inst]
            return [pins[pin] for pin in self.library[self.base.insts[inst]].inputs]

        def output_of(inst):
            if inst in added:
                master, pins = added[inst]
                (pin,) = self.library[master].outputs
                return pins[pin]
            return self.output_net(self.base, inst)

        def physical(load):
            return load[0] != "port" and load[0] in self.base.insts and self.kind(load[0]) == "physical"

        self.moved_pins = defaultdict(dict)
        for inst, pin, net in self.connects:
            self.moved_pins[inst][pin] = net
        candidates = set(self.region_cells) | {name for name, (master, _) in added.items()
                                               if self.library[master].kind in ("comb", "tie")}
        gone = set()
        changed = True
        while changed:
            changed = False
            for inst in candidates - gone:
                out = output_of(inst)
                if any(load[0] == "port" or (load[0] not in gone and not physical(load)) for load in loads[out]):
                    continue
                gone.add(inst)
                changed = True
                for net in inputs_of(inst):
                    loads[net] = {load for load in loads[net] if load[0] != inst}
        for inst in list(gone):
            for load in loads[output_of(inst)]:
                if physical(load):
                    gone.add(load[0])
        self.connects = [entry for entry in self.connects if entry[0] not in gone]
        self.added = [entry for entry in self.added if entry[0] not in gone]
        kept_nets = set()
        for name, master, pins in self.added:
            kept_nets |= set(pins.values())
        self.new_nets = [net for net in self.new_nets if net in kept_nets]
        held = sorted(inst for inst in gone if inst in self.base.held_cells)
        if held:
            raise SystemExit(f"eco_cones: the patch would remove cells that the flow holds: {held[:5]}")
        for inst, pin, net in self.connects:
            if self.base.pins[inst][pin] in self.base.held_nets or inst in self.base.held_cells:
                raise SystemExit(f"eco_cones: the patch would move {inst}/{pin}, which the flow holds")
        return sorted(inst for inst in gone if inst in self.base.insts)

    def reuse(self, removed):
        """A copied cell that matches a removed routed cell (same cell, same
        nets at its inputs) gives way to that cell, which stays with its
        place and wires; repeated until nothing more matches."""
        gone = set(removed)
        base = self.base

        def live(net):
            driver = base.driver.get(net)
            if driver is None:
                return net in self.eco_driven
            return driver[0] == "port" or driver[0] not in gone

        self.eco_driven = {pins[pin] for name, master, pins in self.added for pin in self.library[master].outputs
                           if pin in pins}
        candidates = defaultdict(list)
        for inst in gone:
            cell = self.library[base.insts[inst]]
            if cell.kind != "comb":
                continue
            key = (base.insts[inst], tuple(base.pins[inst][pin] for pin in cell.inputs))
            candidates[key].append(inst)
        revived = 0
        changed = True
        while changed:
            changed = False
            rename = {}
            kept = []
            for entry in self.added:
                name, master, pins = entry
                cell = self.library[master]
                if name in self.registers or cell.kind != "comb" or len(cell.outputs) != 1:
                    kept.append(entry)
                    continue
                key = (master, tuple(pins[pin] for pin in cell.inputs))
                match = [inst for inst in candidates.get(key, []) if inst in gone]
                if match and all(live(net) for net in key[1]):
                    inst = match[0]
                    gone.discard(inst)
                    (out_pin,) = cell.outputs
                    rename[pins[out_pin]] = self.output_net(base, inst)
                    revived += 1
                    changed = True
                    continue
                kept.append(entry)
            if rename:
                self.added = [[name, master, {pin: rename.get(net, net) for pin, net in pins.items()}]
                              for name, master, pins in kept]
                self.connects = [(inst, pin, rename.get(net, net)) for inst, pin, net in self.connects]
                self.new_nets = [net for net in self.new_nets if net not in rename]
                self.eco_driven -= set(rename)
            else:
                self.added = kept
        # diodes stay on the nets of revived cells
        for inst in list(gone):
            if self.kind(inst) != "physical":
                continue
            nets = [net for net in base.pins[inst].values() if net is not None]
            if nets and all(live(net) for net in nets):
                gone.discard(inst)
        self.revived = revived
        return sorted(gone)

    def patched_netlist(self, removed):
        """The routed netlist with the edits applied."""
        patched = Netlist()
        patched.ports = dict(self.base.ports)
        gone = set(removed)
        for inst, master in self.base.insts.items():
            if inst not in gone:
                patched.insts[inst] = master
                patched.pins[inst] = dict(self.base.pins[inst])
                patched.place[inst] = self.base.place[inst]
        for inst, pin, net in self.connects:
            patched.pins[inst][pin] = net
        for name, master, pins in self.added:
            patched.insts[name] = master
            patched.pins[name] = dict(pins)
        patched.index(self.library)
        return patched

    def check_loops(self, removed):
        """The patched netlist must stay free of combinational loops."""
        gone = set(removed)
        pins = {}
        masters = {}
        for inst, master in self.base.insts.items():
            if inst not in gone:
                pins[inst] = dict(self.base.pins[inst])
                masters[inst] = master
        for inst, pin, net in self.connects:
            pins[inst][pin] = net
        for name, master, connections in self.added:
            pins[name] = dict(connections)
            masters[name] = master
        driver = {}
        users = defaultdict(list)
        for inst, connections in pins.items():
            cell = self.library[masters[inst]]
            if cell.kind not in ("comb", "tie"):
                continue
            for pin, net in connections.items():
                if pin in cell.outputs:
                    driver[net] = inst
                elif pin in cell.inputs and inst not in users[net]:
                    users[net].append(inst)
        pending = {}
        ready = deque()
        for inst, connections in pins.items():
            cell = self.library[masters[inst]]
            if cell.kind not in ("comb", "tie"):
                continue
            count = sum(1 for pin in cell.inputs if connections.get(pin) in driver)
            pending[inst] = count
            if count == 0:
                ready.append(inst)
        seen = 0
        while ready:
            inst = ready.popleft()
            seen += 1
            cell = self.library[masters[inst]]
            for pin in cell.outputs:
                for user in users.get(pins[inst].get(pin), []):
                    pending[user] -= sum(1 for p in self.library[masters[user]].inputs
                                         if pins[user].get(p) == pins[inst].get(pin))
                    if pending[user] == 0:
                        ready.append(user)
        if seen != len(pending):
            stuck = sorted(inst for inst, count in pending.items() if count > 0)
            sys.stderr.write("eco_cones: cells on or behind a loop: " + " ".join(stuck[:20]) + "\n")
            raise SystemExit(f"eco_cones: the patch would close a combinational loop "
                             f"({len(pending) - seen} cells on or behind it)")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0] if __doc__ else None)
    parser.add_argument("--base", required=True, help="dump of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, for the macros' pins")
    parser.add_argument("--constant", nargs="*", default=[], help="input ports held, as NAME=0|1")
    parser.add_argument("--exclude-ports", nargs="*", default=[], help="output ports left out (regular expressions)")
    parser.add_argument("--anchor", nargs="+", default=[], help="name patterns of cells near which new cells go")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random values per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of simulation and proof")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the SAT sweeps")
    parser.add_argument("--work", required=True, help="folder for the miters and ABC's files")
    parser.add_argument("--patterns", help="file of distinguishing patterns, read if it exists and written")
    parser.add_argument("--edits", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True, help="report of the changed cones")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    buses = read_macros(args.lef, library)
    base = read_dump(args.base)
    new = read_verilog(args.new, library, buses)
    for netlist in (base, new):
        for master in set(netlist.insts.values()):
            if master not in library:
                raise SystemExit(f"eco_cones: no Liberty or LEF view of {master}")
        netlist.index(library)
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    anchors = [inst for inst in base.insts if any(re.fullmatch(p, inst) for p in args.anchor)]
    if args.anchor and not anchors:
        raise SystemExit(f"eco_cones: no routed cell matches {args.anchor}")
    points = [base.place[inst][:2] for inst in anchors] or [(0, 0)]
    anchor = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, "abc.log")
    open(log, "w").close()
    extra = Patterns()
    if args.patterns and os.path.exists(args.patterns):
        extra.load(args.patterns)
    proved = None
    for attempt in range(1, args.rounds + 1):
        words = total_words(args.words, extra)
        base_values = simulate(base, library, args.words, args.seed, constants, extra)
        new_values = simulate(new, library, args.words, args.seed, constants, extra)
        patch = Patch(library, base, new, base_values, new_values, words, anchor)
        changed = patch.compare(args.exclude_ports)

        # endpoints that differ on patterns too rare for the random values
        keys = sorted(patch.base_ends)
        miter = Miter(library, constants)
        left = miter.add("l", base)
        right = miter.add("r", new)
        path = os.path.join(args.work, "endpoints.blif")
        miter.write(path, [(left(patch.base_ends[k][2]), right(patch.new_ends[k][2])) for k in keys])
        differ = differing_outputs(args.abc, args.work, path, len(keys), log)
        rare = [index for index in differ if keys[index] not in changed]
        if rare:
            found = distinguishing_patterns(args.abc, args.work, path, rare, miter.inputs, log)
            if found:
                extra.add(found.values())
                print(f"eco cones: round {attempt}: {len(found)} endpoints differ only on rare patterns, "
                      f"which join the simulation")
                continue

        agreeing = bits(patch.agree)
        patterns = words * 64
        if agreeing < patterns // 20:
            raise SystemExit(f"eco_cones: only {agreeing} of {patterns} patterns agree at every endpoint; "
                             "too few to pair the nets of both netlists")
        new_registers = []
        for key in patch.added_ends:
            kind, inst, pin = key.split(":", 2)
            if kind != "reg":
                raise SystemExit(f"eco_cones: the patched synthesis adds endpoint {key}, which is no register pin")
            if inst not in new_registers:
                new_registers.append(inst)
        patch.index_new()
        patch.pair()
        patch.supply(new_registers, args.prefix)
        removed = patch.removed()
        removed = patch.reuse(removed)
        patch.check_loops(removed)

        # proof of the patched netlist against the patched synthesis
        patched = patch.patched_netlist(removed)
        patched_ends = endpoints(patched, library, args.exclude_ports)
        if sorted(patched_ends) != sorted(patch.new_ends):
            raise SystemExit("eco_cones: the patched netlist has other endpoints than the patched synthesis")
        keys = sorted(patched_ends)
        miter = Miter(library, constants)
        left = miter.add("l", patched)
        right = miter.add("r", new)
        path = os.path.join(args.work, "patched.blif")
        miter.write(path, [(left(patched_ends[k][2]), right(patch.new_ends[k][2])) for k in keys])
        differ = differing_outputs(args.abc, args.work, path, len(keys), log)
        if not differ:
            proved = len(keys)
            break
        found = distinguishing_patterns(args.abc, args.work, path, differ, miter.inputs, log)
        if not found:
            proved = len(keys)
            break
        extra.add(found.values())
        print(f"eco cones: round {attempt}: the patch misses {len(found)} endpoints, "
              f"whose patterns join the simulation")
    if proved is None:
        raise SystemExit(f"eco_cones: no patch proved equal to the patched synthesis in {args.rounds} rounds")
    if args.patterns:
        extra.save(args.patterns)

    with open(args.edits, "w") as out:
        out.write("# ECO edits written by eco_cones.py; generated, do not edit\n")
        out.write(f"set eco_changed_endpoints {len(changed)}\n")
        out.write(f"set eco_registers [list {tcl_list(new_registers)}]\n")
        out.write(f"set eco_new_nets [list {tcl_list(patch.new_nets)}]\n")
        out.write("set eco_remove [list \\\n")
        for inst in removed:
            out.write(f"  {{{inst}}} \\\n")
        out.write("]\n")
        out.write("set eco_add [list \\\n")
        for name, master, pins in patch.added:
            flat = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  [list {{{name}}} {master} [list {flat}]] \\\n")
        out.write("]\n")
        out.write("set eco_connect [list \\\n")
        for inst, pin, net in patch.connects:
            out.write(f"  [list {{{inst}}} {{{pin}}} {{{net}}}] \\\n")
        out.write("]\n")

    with open(args.report, "w") as out:
        out.write("ECO cones, written by eco_cones.py\n\n")
        out.write(f"simulated patterns         {patterns} ({args.words * 64} random, "
                  f"{extra.count} distinguishing from SAT)\n")
        out.write(f"patterns where both agree  {agreeing}\n")
        out.write(f"rounds of patch and proof  {attempt}\n")
        out.write(f"endpoints proved equal     {proved} (patched netlist against patched synthesis, SAT sweep)\n")
        out.write(f"endpoints compared         {len(patch.base_ends)}\n")
        out.write(f"endpoints changed          {len(changed)}\n")
        out.write(f"endpoints added            {len(patch.added_ends)}\n")
        out.write(f"cells in the changed cones {len(patch.region_cells)}\n")
        out.write(f"cells kept with new values {patch.kept_changed}\n")
        out.write(f"cells removed              {len(removed)}\n")
        out.write(f"cells added                {len(patch.added)}\n")
        out.write(f"copies that gave way to a removed cell {patch.revived}\n")
        out.write(f"loads moved                {len(patch.connects)}\n\n")
        out.write("changed endpoints\n")
        for key in changed:
            out.write(f"  {key}\n")
        out.write("added endpoints\n")
        for key in patch.added_ends:
            out.write(f"  {key}\n")
        out.write("removed cells\n")
        for inst in removed:
            out.write(f"  {inst} {base.insts[inst]}\n")
        out.write("added cells\n")
        for name, master, pins in patch.added:
            out.write(f"  {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")
        out.write("moved loads\n")
        for inst, pin, net in patch.connects:
            out.write(f"  {inst}/{pin} -> {net}\n")
    print(f"eco cones: {len(changed)} endpoints changed, {len(patch.added_ends)} added; "
          f"{len(patch.added)} cells added, {len(removed)} removed, {len(patch.connects)} loads moved, "
          f"{patch.kept_changed} cells kept with new values; {proved} endpoints proved equal "
          f"to the patched synthesis")


if __name__ == "__main__":
    main()
