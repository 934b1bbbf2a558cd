#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py  testbench case files from the reference model
# ------------------------------------------------------------------

import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pec_asm import assemble, labels                                  # noqa: E402
from pec_model import (Cluster, Request, beats_load, beats_start,    # noqa: E402
                       beats_park, beat_value)

# ------------------------------------------------------------------
# Record codes, as the testbench reads them
# ------------------------------------------------------------------

RECORD_SCRIPT   = 0x01
RECORD_MEMORY   = 0x02
RECORD_REQUEST  = 0x03
RECORD_FINAL    = 0x04
RECORD_SETTING  = 0x05

ENTRY_REQUEST   = 0x01
ENTRY_SYNC      = 0x02
ENTRY_CUT       = 0x03
ENTRY_CHOICE    = 0x04

OP_END            = 0x00
OP_BEAT           = 0x01
OP_WAIT_CYCLES    = 0x02
OP_WAIT_CONFIG    = 0x03
OP_WAIT_SYNC      = 0x04
OP_WAIT_OWED      = 0x05
OP_WAIT_REQUESTS  = 0x06
OP_HOLD           = 0x07
OP_LATENCY        = 0x08
OP_READY          = 0x09
OP_RESET          = 0x0A
OP_WAIT_BEATS     = 0x0B
OP_BEAT_BASE      = 0x0C
OP_QUIET          = 0x0D
OP_WINDOW_START   = 0x0E
OP_WINDOW_END     = 0x0F
OP_LONE_IPC       = 0x10
OP_EXPECT_IDLE    = 0x11
OP_STRAY          = 0x12
OP_THROUGHPUT     = 0x13
OP_PROBE_ANCHOR   = 0x14
OP_REFILL_SAMPLE  = 0x15
OP_START_SAMPLE   = 0x16
OP_REFILL_LOOP    = 0x17
OP_WAIT_PROBE     = 0x18
OP_HELD_SAMPLE    = 0x19
OP_REFILL_FIGURE  = 0x1A
OP_SHARED_SAMPLE  = 0x1B
OP_SHARED_COVER   = 0x1C

MASK32 = 0xFFFFFFFF
KEYS = [(engine, thread) for engine in range(4) for thread in range(8)]
ERROR_WINDOW = 0x7F000000


def tag_of(engine, thread):
    return engine * 8 + thread


def key_of(tag):
    return (tag >> 3, tag & 7)


def data_base(tag, area=0):
    return 0x10000000 + tag * 0x2000 + area * 0x400


# Same answer as the testbench memory: misaligned accesses and the error window fail
def status_rule(request):
    size, address = request.size, request.addr
    if (size == 1 and address & 1) or (size == 2 and address & 3) or size == 3:
        return 2
    if address >> 16 == ERROR_WINDOW >> 16:
        return 1
    return 0


# ------------------------------------------------------------------
# Model runner
# ------------------------------------------------------------------

class Machine:
    """Reference model with a shadow copy whose registers, local memory and control store
    start from random values, so a program that uses state it never wrote is caught here."""

    def __init__(self, image, seed=1):
        self.cluster = Cluster(memory=dict(image), status=status_rule)
        self.shadow = Cluster(memory=dict(image), status=status_rule)
        noise = random.Random(seed)
        for key in KEYS:
            self.shadow.registers[key] = [0] + [noise.getrandbits(32) for _ in range(31)]
        for engine in range(4):
            self.shadow.local[engine] = [noise.getrandbits(32) for _ in range(256)]
        self.shadow.control_store = [noise.getrandbits(32) for _ in range(2048)]
        self.taken = {key: 0 for key in KEYS}

    def both(self):
        return (self.cluster, self.shadow)

    def config(self, beats):
        for cluster in self.both():
            cluster.config(beats)

    def reset(self):
        for cluster in self.both():
            cluster.reset()

    def run(self, keys=None, limit=400000):
        for cluster in self.both():
            if keys is None:
                cluster.run(limit)
                running = cluster.running()
            else:
                for key in keys:
                    cluster.run_thread(*key, max_instructions=limit)
                running = [key for key in keys if not cluster.parked[key]]
            if running:
                raise RuntimeError(f"threads {running} did not park")
        self.compare()

    def run_until(self, key, count, limit=100000):
        for cluster in self.both():
            steps = 0
            while len(cluster.requests[key]) < count:
                if cluster.parked[key] or steps > limit:
                    raise RuntimeError(f"thread {key} stopped before request {count}")
                cluster.step(*key)
                steps += 1
        self.compare()

    def compare(self):
        for key in KEYS:
            if self.cluster.requests[key] != self.shadow.requests[key]:
                raise RuntimeError(f"thread {key} depends on state it never wrote")
        if self.cluster.memory != self.shadow.memory:
            raise RuntimeError("memory depends on state never written")

    def take(self):
        fresh = {}
        for key in KEYS:
            requests = self.cluster.requests[key]
            fresh[tag_of(*key)] = requests[self.taken[key]:]
            self.taken[key] = len(requests)
        return fresh

    def request_count(self, key):
        return len(self.cluster.requests[key])

    def stored_words(self):
        words = {}
        for key in KEYS:
            for request in self.cluster.requests[key]:
                if request.write and status_rule(request) == 0:
                    index = request.addr >> 2
                    words[index] = self.cluster.memory.get(index, 0)
        return words


# ------------------------------------------------------------------
# Case file
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, watchdog):
        self.name = name
        self.watchdog = watchdog
        self.ops = []
        self.image = {}
        self.streams = {tag: [] for tag in range(32)}
        self.finals = {}
        self.syncs = 0
        self.code = {}

    # Script
    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a, b, c))

    def beats(self, beats):
        for beat in beats:
            self.op(OP_BEAT, c=beat_value(beat))

    def wait_sync(self):
        for tag in range(32):
            self.streams[tag].append((ENTRY_SYNC, 0, None))
        self.syncs += 1
        self.op(OP_WAIT_SYNC, b=self.syncs)

    def cut(self):
        for tag in range(32):
            self.streams[tag].append((ENTRY_CUT, 0, None))

    def hold(self, tag, on, delay=1):
        self.op(OP_HOLD, a=tag, b=1 if on else 0, c=delay)

    def latency(self, low, high=None):
        self.op(OP_LATENCY, b=low, c=low if high is None else high)

    def ready(self, mode, percent=100, chance=0, low=0, high=0):
        self.op(OP_READY, a=mode, b=percent, c=(high << 32) | (low << 16) | chance)

    def quiet(self, cycles):
        self.op(OP_QUIET, b=cycles)

    def wait(self, cycles):
        self.op(OP_WAIT_CYCLES, b=cycles)

    def stray(self, tag, status, data):
        self.op(OP_STRAY, a=tag, b=status, c=data)

    # Expectations
    def expect(self, fresh, variant=0):
        for tag, requests in fresh.items():
            for request in requests:
                self.streams[tag].append((ENTRY_REQUEST, variant, request))

    def expect_memory(self, words, variant=0, exclude=()):
        for index, value in words.items():
            if index not in exclude:
                self.finals[(variant, index)] = value

    # Code
    def load(self, origin, text, machine=None, model_only=False):
        words = assemble(text, origin)
        for offset in range(len(words)):
            word = (origin + offset) % 2048
            if word in self.code and not model_only:
                raise RuntimeError(f"{self.name}: code overlap at word {word}")
            self.code[word] = True
        beats = beats_load(origin, words)
        if not model_only:
            self.beats(beats)
        if machine is not None:
            machine.config(beats)
        return labels(text, origin), len(words)

    # Output
    def write(self):
        rule = "// " + "-" * 66
        lines = [rule, f"// {self.name}.hex  generated by gen_cases.py from the reference model", rule]

        def record(kind, body):
            lines.append(f"{(kind << 120) | body:032x}")

        record(RECORD_SETTING, self.watchdog)
        for index, value in sorted(self.image.items()):
            record(RECORD_MEMORY, (index << 32) | value)
        for tag in range(32):
            for kind, variant, request in self.streams[tag]:
                body = (kind << 112) | (variant << 104) | (tag << 96)
                if request is not None:
                    body |= (request.write << 91) | (request.size << 88)
                    body |= (request.addr << 32) | (request.wdata if request.write else 0)
                record(RECORD_REQUEST, body)
        for (variant, index), value in sorted(self.finals.items()):
            record(RECORD_FINAL, (variant << 104) | (index << 32) | value)
        for code, a, b, c in self.ops + [(OP_END, 0, 0, 0)]:
            record(RECORD_SCRIPT, (code << 112) | (a << 96) | (b << 64) | c)
        lines.append("0" * 32)
        if len(lines) > 65000:
            raise RuntimeError(f"{self.name}: {len(lines)} records, more than the testbench holds")
        with open(os.path.join(HERE, f"{self.name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        requests = sum(1 for tag in range(32) for entry in self.streams[tag] if entry[0] == ENTRY_REQUEST)
        print(f"{self.name:13s} {len(self.ops):5d} steps {requests:6d} requests "
              f"{len(self.finals):5d} words")


# ------------------------------------------------------------------
# Program pieces
# ------------------------------------------------------------------

def stub(tag, entry, extra=""):
    return f"""
    li   s0, {data_base(tag)}
    {extra}
    j    {entry}
"""


def stubs(case, origin, entry, tags, machine, extra=None):
    """One entry stub per thread, setting its data base and jumping to shared code."""
    addresses = {}
    word = origin
    for tag in tags:
        text = stub(tag, entry, extra(tag) if extra else "")
        _, size = case.load(word, text, machine)
        addresses[tag] = word
        word += size
    return addresses, word


def start_all(case, machine, entries):
    beats = []
    for tag, word in entries.items():
        beats += beats_start(*key_of(tag), word)
    case.beats(beats)
    machine.config(beats)


def special_values(rng, count):
    specials = [0, 1, MASK32, 0x80000000, 0x7FFFFFFF, 0xFFFF8000, 0x00007FFF, 0x80, 0xFF]
    values = []
    for index in range(count):
        values.append(specials[index] if index < len(specials) and rng.random() < 0.5
                      else rng.getrandbits(32))
    rng.shuffle(values)
    return values


# ------------------------------------------------------------------
# isa: every instruction on every thread
# ------------------------------------------------------------------

REG_OPS = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"]
IMM_OPS = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFT_OPS = ["slli", "srli", "srai"]
BRANCH_OPS = ["beq", "bne", "blt", "bge", "bltu", "bgeu"]


def isa_common(rng, local_slot_reg):
    """Shared test body. s0 holds the thread's data base, s11 its local-memory routine."""
    out = [0x400]
    lines = []

    def store(register):
        lines.append(f"    sw   {register}, {out[0]}(s0)")
        out[0] += 4

    operands = ["a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7", "s1", "s2"]
    for index, register in enumerate(operands):
        lines.append(f"    lw   {register}, {4 * index}(s0)")

    # register-register
    for operation in REG_OPS:
        for _ in range(3):
            first, second = rng.sample(operands, 2)
            lines.append(f"    {operation:4s} t0, {first}, {second}")
            store("t0")
    # same register as both sources and destination chains
    lines.append("    add  t1, a0, a0")
    lines.append("    sub  t1, t1, a1")
    lines.append("    xor  t1, t1, t1")
    store("t1")
    # immediates
    for operation in IMM_OPS:
        for immediate in (0, -1, 2047, -2048, rng.randrange(-2048, 2048)):
            source = rng.choice(operands)
            lines.append(f"    {operation:5s} t2, {source}, {immediate}")
            store("t2")
    for operation in SHIFT_OPS:
        for amount in (0, 1, 31, rng.randrange(2, 31)):
            source = rng.choice(operands)
            lines.append(f"    {operation:4s} t3, {source}, {amount}")
            store("t3")
    # upper immediates
    lines.append(f"    lui  t4, {rng.getrandbits(20)}")
    store("t4")
    lines.append(f"    lui  t4, {0xFFFFF}")
    store("t4")
    lines.append(f"    auipc t5, {rng.getrandbits(20)}")
    store("t5")
    lines.append("    auipc t5, 0")
    store("t5")
    # x0 stays zero
    lines.append("    addi x0, a0, 5")
    lines.append("    add  x0, a1, a2")
    lines.append("    lui  x0, 12345")
    store("x0")
    lines.append("    add  t6, x0, a3")
    store("t6")
    lines.append("    fence")
    lines.append("    fence rw, rw")
    # branches, taken and not taken
    label = 0
    for operation in BRANCH_OPS:
        for first, second in (("a0", "a1"), ("a1", "a0"), ("a2", "a2"), ("a3", "a6"), ("a7", "a0")):
            label += 1
            lines.append("    addi t0, x0, 1")
            lines.append(f"    {operation:4s} {first}, {second}, skip{label}")
            lines.append("    addi t0, t0, 2")
            lines.append(f"skip{label}:")
            store("t0")
    # backward branch loop
    lines.append("    addi t1, x0, 5")
    lines.append("    addi t2, x0, 0")
    lines.append("loop_back:")
    lines.append("    add  t2, t2, t1")
    lines.append("    addi t1, t1, -1")
    lines.append("    bne  t1, x0, loop_back")
    store("t2")
    # jumps and links
    lines.append("    jal  ra, jump_target")
    lines.append("jump_return:")
    store("ra")
    store("t3")
    lines.append("    jal  x0, over_target")
    lines.append("    addi t3, x0, 77")
    lines.append("jump_target:")
    lines.append("    addi t3, x0, 99")
    lines.append("    jalr t4, 0(ra)")
    lines.append("over_target:")
    store("t4")
    # jalr clears bit 0 of the target
    lines.append("    la_placeholder")
    lines.append("    jalr t5, 1(t6)")
    lines.append("    addi t3, x0, 11")
    lines.append("odd_target:")
    store("t5")
    store("t3")
    # external loads of every size and lane
    for offset in range(0x40, 0x48):
        for operation in ("lb", "lbu"):
            lines.append(f"    {operation:4s} t0, {offset}(s0)")
            store("t0")
    for offset in (0x48, 0x4A, 0x4C, 0x4E):
        for operation in ("lh", "lhu"):
            lines.append(f"    {operation:4s} t1, {offset}(s0)")
            store("t1")
    lines.append("    lw   t2, 0x50(s0)")
    store("t2")
    lines.append("    addi t0, s0, 0x60")
    lines.append("    lw   t2, -4(t0)")
    store("t2")
    # external stores of every size and lane, then read back
    lines.append("    sw   a0, 0x300(s0)")
    lines.append("    sb   a1, 0x301(s0)")
    lines.append("    sb   a2, 0x303(s0)")
    lines.append("    sh   a3, 0x304(s0)")
    lines.append("    sh   a4, 0x30A(s0)")
    lines.append("    sb   a5, 0x308(s0)")
    lines.append("    sw   a6, 0x30C(s0)")
    lines.append("    sh   a7, 0x30C(s0)")
    lines.append("    lw   t0, 0x300(s0)")
    store("t0")
    lines.append("    lh   t0, 0x30A(s0)")
    store("t0")
    # local memory routine of this thread
    lines.append(f"    jalr ra, 0({local_slot_reg})")
    lines.append("    ecall")
    lines.append("    sw   a0, 0x3FC(s0)")
    return "\n".join(lines)


def isa_local(slot):
    base = slot * 0x80
    return f"""
    sw   a0, {base}(x0)
    sw   a1, {base + 4}(x0)
    sh   a2, {base + 4}(x0)
    sb   a3, {base + 7}(x0)
    sh   a4, {base + 10}(x0)
    sb   a5, {base + 8}(x0)
    sb   a6, {base + 9}(x0)
    lw   t0, {base}(x0)
    sw   t0, 0x200(s0)
    lw   t0, {base + 4}(x0)
    sw   t0, 0x204(s0)
    lh   t0, {base + 6}(x0)
    sw   t0, 0x208(s0)
    lhu  t0, {base + 6}(x0)
    sw   t0, 0x20C(s0)
    lb   t0, {base + 7}(x0)
    sw   t0, 0x210(s0)
    lbu  t0, {base + 7}(x0)
    sw   t0, 0x214(s0)
    lb   t0, {base + 9}(x0)
    lbu  t1, {base + 8}(x0)
    lh   t2, {base + 10}(x0)
    lhu  t3, {base + 10}(x0)
    lw   t4, {base + 8}(x0)
    sw   t0, 0x218(s0)
    sw   t1, 0x21C(s0)
    sw   t2, 0x220(s0)
    sw   t3, 0x224(s0)
    sw   t4, 0x228(s0)
    sw   a7, {base + 12}(x0)
    lw   t5, {base + 12}(x0)
    add  t5, t5, t5
    sw   t5, 0x22C(s0)
    jalr x0, 0(ra)
"""


def gen_isa():
    case = Case("isa", watchdog=60000)
    rng = random.Random(11)
    for tag in range(32):
        values = special_values(rng, 32)
        for index, value in enumerate(values):
            case.image[(data_base(tag) >> 2) + index] = value
    machine = Machine(case.image)

    # local routines, one per thread slot
    local_entry = {}
    word = 1200
    for slot in range(8):
        _, size = case.load(word, isa_local(slot), machine)
        local_entry[slot] = word * 4
        word += size

    # shared body; la_placeholder becomes a two-word address load
    common_origin = 200
    text = isa_common(rng, "s11")
    probe = text.replace("    la_placeholder", "    li   t6, 0")
    odd = labels(probe, common_origin)["odd_target"]
    text = text.replace("    la_placeholder", f"    li   t6, {odd}")
    _, size = case.load(common_origin, text, machine)
    if common_origin + size > 1200:
        raise RuntimeError("isa body overlaps the local routines")

    def extra(tag):
        return f"li   s11, {local_entry[tag & 7]}"

    entries, end = stubs(case, 0, common_origin * 4, range(32), machine, extra)
    if end > common_origin:
        raise RuntimeError("isa stubs overlap the body")

    case.latency(1, 24)
    start_all(case, machine, entries)
    machine.run()
    case.expect(machine.take())
    case.wait_sync()

    # second pass: EBREAK on every thread, registers kept from the first pass
    case.load(1500, """
    sw   s0, 0x3F0(s0)
    ebreak
    sw   s0, 0x3F4(s0)
""", machine)
    start_all(case, machine, {tag: 1500 for tag in range(32)})
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    case.quiet(60)
    case.expect_memory(machine.stored_words())
    case.write()


# ------------------------------------------------------------------
# workload: sustained throughput
# ------------------------------------------------------------------

WORKLOAD_BODY = """
    li   s1, {iterations}
    li   a0, 1
    li   a1, 3
    li   a2, 5
    li   a3, 7
    li   t1, 0
    li   t2, 0
loop:
    addi a0, a0, 1
    xor  a1, a1, a0
    slli a2, a1, 3
    lw   t1, 0(s0)
    add  a2, a2, t1
    srli a3, a2, 2
    sub  a1, a1, a3
    or   a3, a3, a0
    andi t2, a1, 255
    add  a0, a0, t2
    xor  a2, a2, a0
    sw   a2, 4(s0)
    addi a3, a3, 3
    sltu t2, a3, a2
    add  a1, a1, t2
    sll  t2, a0, a3
    xor  a2, a2, t2
    srai a3, a2, 1
    add  a0, a0, a3
    lw   t1, 4(s0)
    xor  a1, a1, t1
    addi a2, a2, -7
    and  t2, a1, a2
    or   a3, a3, t2
    slt  t2, a2, a1
    add  a0, a0, t2
    sub  a2, a2, a0
    sw   a1, 12(s0)
    xori a3, a3, 0x55
    addi s1, s1, -1
    add  a1, a1, a3
    bnez s1, loop
    sw   a0, 16(s0)
    sw   a3, 20(s0)
    ecall
"""


# Start orders of the workload, as the testbench names them in its figures
ORDER_ENGINE = 0
ORDER_THREAD = 1
ORDER_RANDOM = 2
PHASE_SPREAD = 300


def gen_workload():
    case = Case("workload", watchdog=60000)
    rng = random.Random(21)
    for tag in range(32):
        case.image[data_base(tag) >> 2] = rng.getrandbits(32)
        case.image[(data_base(tag) >> 2) + 1] = rng.getrandbits(32)
    machine = Machine(case.image)
    case.load(200, WORKLOAD_BODY.format(iterations=40), machine)
    entries, _ = stubs(case, 0, 800, range(32), machine)
    case.latency(40)

    # The power window lies in the engine-order measurement, which runs first.
    # Thread order starts thread 0 of engines 0 to 3 first, one start per cycle,
    # and random phase starts each thread at its own cycle within 300 cycles.
    # Both run a shorter loop, loaded after the first measurement.
    phases = {tag: rng.randrange(PHASE_SPREAD) for tag in range(32)}
    orders = [
        (ORDER_ENGINE, None, 8000),
        (ORDER_THREAD, None, 4000),
        (ORDER_RANDOM, phases, 4000),
    ]
    program = entries
    for order, offsets, window in orders:
        if order == ORDER_THREAD:
            short_body = 300
            case.load(short_body, WORKLOAD_BODY.format(iterations=24), machine)
            program, _ = stubs(case, 100, short_body * 4, range(32), machine)
            tags = [tag_of(engine, thread) for thread in range(8) for engine in range(4)]
        else:
            tags = sorted(range(32), key=lambda tag: (offsets[tag] if offsets else 0, tag))
        seen = {tag: machine.request_count(key_of(tag)) for tag in range(32)}
        elapsed = 0
        for tag in tags:
            if offsets and offsets[tag] > elapsed:
                case.wait(offsets[tag] - elapsed)
                elapsed = offsets[tag]
            beats = beats_start(*key_of(tag), program[tag])
            case.beats(beats)
            machine.config(beats)
        machine.run()
        case.expect(machine.take())
        for tag in range(32):
            case.op(OP_WAIT_REQUESTS, a=tag, b=seen[tag] + 4)
        case.wait(300)
        case.op(OP_WINDOW_START)
        case.wait(window)
        case.op(OP_WINDOW_END, a=order, b=8)
        case.wait_sync()
    case.op(OP_THROUGHPUT)
    case.quiet(60)
    case.expect_memory(machine.stored_words())
    case.write()


# ------------------------------------------------------------------
# lone: one thread per engine in straight-line code
# ------------------------------------------------------------------

LONE_SHORT = 100
LONE_LONG = 1600
LONE_TAGS = [tag_of(0, 0), tag_of(1, 3), tag_of(2, 5), tag_of(3, 7)]


def straight_line(rng, count, registers):
    lines = []
    for _ in range(count):
        kind = rng.randrange(6)
        rd, rs1, rs2 = (rng.choice(registers) for _ in range(3))
        if kind == 0:
            lines.append(f"    {rng.choice(REG_OPS)} {rd}, {rs1}, {rs2}")
        elif kind == 1:
            lines.append(f"    {rng.choice(IMM_OPS)} {rd}, {rs1}, {rng.randrange(-2048, 2048)}")
        elif kind == 2:
            lines.append(f"    {rng.choice(SHIFT_OPS)} {rd}, {rs1}, {rng.randrange(32)}")
        elif kind == 3:
            lines.append(f"    lui  {rd}, {rng.getrandbits(20)}")
        else:
            # dependent on the previous result, for the forwarding paths
            lines.append(f"    add  {rd}, {rs1}, {rd}")
    return "\n".join(lines)


# Each probe releases a held load and the thread then jumps to a pair that its buffer
# does not hold. A control-store write of the jump target, swept across the refill,
# shows at which edge the refill read the bank: a refill transferred at edge k+1 or
# earlier reads the old word of a write accepted at edge k, a later one the new word.
PROBE_RELEASE = 1
PROBE_SWEEP = range(14)
PROBE_HELD_OFFSETS = (-2, -1, 0)
PROBE_LEAD = 3
PROBE_LOAD = 0x10C
PROBE_OLD = 0x100
PROBE_NEW = 0x104
PROBE_HELD = 0x108


def beats_sent(case):
    return sum(1 for op in case.ops if op[0] == OP_BEAT)


def refill_probes(case, machine, origin):
    """Refill loop of a lone thread on every engine, then a start that arrives while the
    thread's refill pair is in flight: the held start must wait for that pair. The model
    has no timing, so the requests of the probes are listed here directly."""
    blocks = {}
    for index, tag in enumerate(LONE_TAGS):
        block = origin + 24 * index
        lead = "    nop\n" * (2 * PROBE_LEAD)
        case.load(block, f"{lead}    lw   t0, {PROBE_LOAD}(s0)\n    j    {(block + 16) * 4}\n", machine)
        case.load(block + 16, f"    sw   x0, {PROBE_OLD}(s0)\n    ecall\n", machine)
        case.load(block + 20, f"    sw   x0, {PROBE_HELD}(s0)\n    ecall\n", machine)
        blocks[tag >> 3] = block
    requests = {tag: machine.request_count(key_of(tag)) for tag in range(32)}

    def expect(tag, request):
        case.streams[tag].append(request)
        requests[tag] += 1
        return requests[tag] - 1

    # The probe starts after the given number of pairs of no-operations, each of
    # which moves its refills one entry along the engine's return queue.
    def release(tag, lead=0):
        key = key_of(tag)
        case.hold(tag, True)
        start = beats_sent(case)
        case.beats(beats_start(*key, blocks[key[0]] + 2 * (PROBE_LEAD - lead)))
        case.op(OP_WAIT_OWED, a=tag)
        case.wait(20)
        case.hold(tag, False, PROBE_RELEASE)
        case.op(OP_PROBE_ANCHOR, a=tag)
        first = expect(tag, (ENTRY_REQUEST, 0, Request(0, 2, data_base(tag) + PROBE_LOAD, 0)))
        return start, first

    # The start reaches the engine one edge before the first refill request after the
    # jump is loaded, at that edge, or at the edge at which the request transfers. At
    # the first offset that request is the only pair in flight when the park could
    # complete.
    def held_start(tag, calibration, offset, lead=0):
        release(tag, lead)
        case.op(OP_WAIT_PROBE, a=calibration, b=offset & 0xFFFFFFFF)
        held_beat = beats_sent(case)
        case.beats(beats_start(*key_of(tag), blocks[tag >> 3] + 20))
        request = expect(tag, (ENTRY_REQUEST, 0, Request(1, 2, data_base(tag) + PROBE_HELD, 0)))
        case.wait_sync()
        case.op(OP_HELD_SAMPLE, a=tag | (calibration << 8), b=offset & 0xFFFFFFFF,
                c=(held_beat << 32) | request)

    case.op(OP_WAIT_CONFIG)
    for tag in LONE_TAGS:
        block = blocks[tag >> 3]
        old_word = beats_load(block + 16, assemble(f"    sw   x0, {PROBE_OLD}(s0)\n", block + 16))
        new_word = beats_load(block + 16, assemble(f"    sw   x0, {PROBE_NEW}(s0)\n", block + 16))
        for delay in PROBE_SWEEP:
            start, first = release(tag)
            if delay:
                case.wait(delay)
            data_beat = beats_sent(case) + 1
            case.beats(new_word)
            choice = Request(1, 2, data_base(tag) + PROBE_OLD, data_base(tag) + PROBE_NEW)
            request = expect(tag, (ENTRY_CHOICE, 0, choice))
            case.wait_sync()
            case.op(OP_REFILL_SAMPLE, a=tag, b=data_beat, c=request)
            case.op(OP_START_SAMPLE, a=tag, b=start, c=first)
            case.beats(old_word)
            case.op(OP_WAIT_CONFIG)
        case.op(OP_REFILL_LOOP, a=tag)
        for offset in PROBE_HELD_OFFSETS:
            held_start(tag, tag, offset)
    case.op(OP_REFILL_FIGURE)

    # A park may complete only when the thread's last pair has left whichever entry
    # of the return queue it took. A reset empties the queues, so after it the
    # lead alone sets the entry, and every thread meets every entry.
    entries, _ = stubs(case, origin + 24 * len(LONE_TAGS), (blocks[0] + 21) * 4, range(32), machine)
    start_all(case, machine, entries)
    machine.run()
    case.expect(machine.take())
    case.op(OP_WAIT_CONFIG)
    case.wait(100)
    case.wait_sync()
    for lead in range(PROBE_LEAD + 1):
        for thread in range(8):
            case.op(OP_WAIT_CONFIG)
            case.cut()
            case.op(OP_RESET, a=6, b=370)
            for engine, calibration in enumerate(LONE_TAGS):
                held_start(tag_of(engine, thread), calibration, PROBE_HELD_OFFSETS[0], lead)


# Exact issue timing after a held load, on each engine in turn. The probe thread
# issues in the first cycle in which it is ready: three cycles after a branch not
# taken and seven after a taken jump, whose first refill pair no other refill holds
# back (pec_cluster interface, section 6.3). In the jump probe a second thread, one
# response later, issues an instruction and then a store right behind the jump, so
# the first refill request of the jump is decided in the cycle after a swap, with
# the second thread served last and no waiting thread after it in the turn.
OP_ISSUE_SAMPLE = 0x20
OP_SWAP_SAMPLE = 0x21
TIMING_LOAD = 0x120
TIMING_BRANCH = 0x124
TIMING_JUMP = 0x128
TIMING_OTHER = 0x12C
TIMING_AFTER_BRANCH = 1
TIMING_HOLD_FIRST = 1
TIMING_HOLD_SECOND = 3


def request_index(case, tag):
    """Index of the next request of a thread, as the testbench counts them."""
    if any(variant for _, variant, _ in case.streams[tag]):
        raise RuntimeError(f"{case.name}: timing probe on a thread with variant requests")
    return sum(1 for kind, _, _ in case.streams[tag] if kind in (ENTRY_REQUEST, ENTRY_CHOICE))


def timing_probes(case, machine, origin):
    """The model has no timing, so the requests of the probes are listed here directly."""
    branch = origin
    jump = origin + 8
    other = origin + 24
    case.load(branch, f"""
    lw   t0, {TIMING_LOAD}(s0)
    bne  x0, x0, done
    sw   x0, {TIMING_BRANCH}(s0)
done:
    ecall
""", machine)
    case.load(jump, f"    lw   t0, {TIMING_LOAD}(s0)\n    j    {(jump + 8) * 4}\n", machine)
    case.load(jump + 8, f"    sw   x0, {TIMING_JUMP}(s0)\n    ecall\n", machine)
    case.load(other, f"""
    lw   t0, {TIMING_LOAD}(s0)
    addi t1, t0, 1
    sw   x0, {TIMING_OTHER}(s0)
    ecall
""", machine)

    def expect(tag, offset, write):
        index = request_index(case, tag)
        case.streams[tag].append((ENTRY_REQUEST, 0, Request(write, 2, data_base(tag) + offset, 0)))
        return index

    def hold_load(tags_words):
        beats = []
        for tag, word in tags_words:
            case.hold(tag, True)
            beats += beats_start(*key_of(tag), word)
        case.beats(beats)
        for tag, _ in tags_words:
            case.op(OP_WAIT_OWED, a=tag)
            expect(tag, TIMING_LOAD, 0)
        case.wait(20)

    case.op(OP_WAIT_CONFIG)
    for engine in range(4):
        probe = tag_of(engine, 0)
        hold_load([(probe, branch)])
        case.hold(probe, False, TIMING_HOLD_FIRST)
        store = expect(probe, TIMING_BRANCH, 1)
        case.wait_sync()
        case.op(OP_ISSUE_SAMPLE, a=probe | (TIMING_AFTER_BRANCH << 8), b=store)

        second = tag_of(engine, 7)
        hold_load([(probe, jump), (second, other)])
        case.hold(probe, False, TIMING_HOLD_FIRST)
        case.hold(second, False, TIMING_HOLD_SECOND)
        store = expect(probe, TIMING_JUMP, 1)
        other_store = expect(second, TIMING_OTHER, 1)
        case.wait_sync()
        case.op(OP_SWAP_SAMPLE, a=probe | (second << 8), b=store, c=other_store)


def gen_lone():
    case = Case("lone", watchdog=40000)
    rng = random.Random(31)
    machine = Machine(case.image)
    registers = ["a0", "a1", "a2", "a3", "a4", "a5"]
    init = "\n".join(f"    li   {register}, {rng.getrandbits(32)}" for register in registers)
    text = f"""
{init}
    sw   a0, 0(s0)
{straight_line(rng, LONE_SHORT, registers)}
    sw   a1, 4(s0)
{straight_line(rng, LONE_LONG, registers)}
    sw   a2, 8(s0)
    sw   a3, 12(s0)
    sw   a4, 16(s0)
    sw   a5, 20(s0)
    ecall
"""
    case.load(16, text, machine)
    entries, end = stubs(case, 0, 64, LONE_TAGS, machine)
    if end > 16:
        raise RuntimeError("lone stubs overlap the body")
    case.latency(4)
    start_all(case, machine, entries)
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    for tag in LONE_TAGS:
        case.op(OP_LONE_IPC, a=tag, b=0, c=(LONE_SHORT << 32) | LONE_LONG)
    refill_probes(case, machine, 1760)
    timing_probes(case, machine, 1952)
    case.quiet(40)
    case.expect_memory(machine.stored_words())
    case.write()


# ------------------------------------------------------------------
# idle: every thread parked, no traffic
# ------------------------------------------------------------------

def gen_idle():
    case = Case("idle", watchdog=6000)
    case.op(OP_EXPECT_IDLE, b=1)
    case.wait(200)
    case.op(OP_WINDOW_START)
    case.wait(3000)
    case.op(OP_WINDOW_END, b=0)
    case.write()


# ------------------------------------------------------------------
# swap: swap corner cases
# ------------------------------------------------------------------

SWAP_BODY = """
    li   s1, 6
    mv   s2, s0
    li   a0, 0
    li   a1, 1
    li   t0, 0
    li   ra, 0
loop:
    lw   t0, 0x40(s2)
    add  a0, a0, t0
    lw   t1, 0x44(s2)
    xor  a0, a0, t1
    bne  x0, x0, poison
    addi a1, a1, 1
    beq  x0, x0, taken
    sw   x0, 0x7F0(s0)
taken:
    jal  ra, subroutine
    sw   a0, 4(s0)
    xor  a1, a1, a0
    blt  a1, a0, less
    addi a1, a1, 5
less:
    jal  x0, hop1
    sw   x0, 0x7F4(s0)
hop1:
    jal  x0, hop2
    sw   x0, 0x7F4(s0)
hop2:
    bgeu a0, a1, hop3
    addi a1, a1, 3
hop3:
    addi s2, s2, 8
    addi s1, s1, -1
    bnez s1, loop
    sw   a0, 8(s0)
    sw   a1, 12(s0)
    ecall
subroutine:
    addi a0, a0, 3
    jalr x0, 0(ra)
    sw   x0, 0x7F8(s0)
poison:
    sw   x0, 0x7FC(s0)
    ecall
"""

SWAP_TAGS = ([tag_of(0, 0), tag_of(0, 1), tag_of(1, 2)] + [tag_of(2, thread) for thread in range(8)]
             + [tag_of(3, 3), tag_of(3, 4), tag_of(3, 6)])


def gen_swap():
    case = Case("swap", watchdog=60000)
    rng = random.Random(41)
    for tag in SWAP_TAGS:
        for index in range(16, 16 + 16):
            case.image[(data_base(tag) >> 2) + index] = rng.getrandbits(32)
    machine = Machine(case.image)
    case.load(200, SWAP_BODY, machine)
    entries, _ = stubs(case, 0, 800, SWAP_TAGS, machine)
    for low, high in [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (8, 8), (11, 11),
                      (16, 16), (1, 12), (1, 12), (1, 4)]:
        case.latency(low, high)
        start_all(case, machine, entries)
        machine.run()
        case.expect(machine.take())
        case.wait_sync()
    case.quiet(40)
    case.expect_memory(machine.stored_words())
    case.write()


# ------------------------------------------------------------------
# backpressure: request stalls and one crowded control-store bank
# ------------------------------------------------------------------

def bank_zero_chain(rng, blocks, origin_row):
    """Blocks of one instruction pair, each in bank 0, joined by jumps."""
    pieces = []
    offsets = iter(range(0x100, 0x400, 4))
    pending_load = False
    for block in range(blocks):
        word = 8 * (origin_row + block)
        if pending_load:
            first = "add  a0, a0, t0"
            pending_load = False
        else:
            choice = rng.randrange(8)
            if choice == 0:
                first = f"lw   t0, {next(offsets)}(s0)"
                pending_load = True
            elif choice == 1:
                first = f"sw   a0, {next(offsets)}(s0)"
            elif choice == 2:
                first = f"addi a0, a0, {rng.randrange(-2048, 2048)}"
            elif choice == 3:
                first = f"xori a0, a0, {rng.randrange(2048)}"
            elif choice == 4:
                first = "add  a0, a0, a1"
            elif choice == 5:
                first = "sub  a1, a1, a0"
            elif choice == 6:
                first = "slli a1, a1, 1"
            else:
                first = f"sb   a0, {next(offsets)}(s0)"
        target = 8 * (origin_row + block + 1) * 4
        pieces.append((word, f"    {first}\n    jal  x0, {target}\n"))
    return pieces


def gen_backpressure():
    case = Case("backpressure", watchdog=80000)
    rng = random.Random(51)
    for tag in range(32):
        for index in range(0x40, 0x100):
            case.image[(data_base(tag) >> 2) + index] = rng.getrandbits(32)
    machine = Machine(case.image)
    blocks = 90
    chain = bank_zero_chain(rng, blocks, 0)
    for word, text in chain:
        case.load(word, text, machine)
    loop_word = 8 * blocks
    case.load(loop_word, "    addi s1, s1, -1\n    bnez s1, 0\n", machine)
    case.load(loop_word + 2, "    sw   a0, 0x7F0(s0)\n    ecall\n", machine)

    def extra(tag):
        return f"li   s1, 2\n    li   a0, {tag * 7919}\n    li   a1, {tag + 3}\n    li   t0, 0"

    entries, _ = stubs(case, 1400, 0, range(32), machine, extra)
    case.latency(1, 50)
    case.ready(1, percent=60, chance=40, low=100, high=400)
    start_all(case, machine, entries)

    # control-store writes into free rows of bank 0 while the engines fetch from it
    free_rows = list(range(blocks + 2, 170))
    for row in free_rows[:60]:
        beats = beats_load(8 * row, [rng.getrandbits(32), rng.getrandbits(32)])
        case.beats(beats)
        machine.config(beats)
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    case.ready(0)
    case.quiet(60)
    case.expect_memory(machine.stored_words())
    case.write()


# ------------------------------------------------------------------
# reset: reset in mid-traffic and while a beat is taken
# ------------------------------------------------------------------

TRAFFIC_BODY = """
    li   s1, {iterations}
    addi s2, s0, {area}
    li   a0, 0
traffic:
    lw   t0, 0(s2)
    add  a0, a0, t0
    sw   a0, 0x100(s2)
    addi s2, s2, 4
    addi s1, s1, -1
    bnez s1, traffic
    sw   a0, 0x3FC(s0)
    ecall
"""

# Old and new contents of the region that the interrupted packet reloads
REGION_OLD = "    addi a0, a0, 0x100\n"
REGION_NEW = "    addi a0, a0, 1\n"


def traffic_image(case, rng, area):
    for tag in range(32):
        for index in range(48):
            case.image[((data_base(tag) + area) >> 2) + index] = rng.getrandbits(32)


IDLE_RESET_ORIGIN = 1700
IDLE_RESET_TAGS = [tag_of(0, 2), tag_of(1, 6), tag_of(2, 1), tag_of(3, 4)]
IDLE_RESET_BODY = """
    sw   s0, 0x3F0(s0)
    lw   t0, 0x3F0(s0)
    addi t0, t0, 1
    sw   t0, 0x3F4(s0)
    ecall
"""


def gen_reset():
    case = Case("reset", watchdog=40000)
    rng = random.Random(61)
    traffic_image(case, rng, 0x000)
    traffic_image(case, rng, 0x400)
    base = Machine(case.image)

    case.load(100, TRAFFIC_BODY.format(iterations=40, area=0x000), base)
    case.load(300, TRAFFIC_BODY.format(iterations=12, area=0x400), base)
    first_entries, end = stubs(case, 400, 400, range(32), base)
    second_entries, end = stubs(case, end, 1200, range(32), base)

    # region run by one thread after the reset: prologue, reloaded words, epilogue
    victim = tag_of(2, 3)
    region = 1600
    length = 40
    case.load(region - 4, f"    li   s0, {data_base(victim, 6)}\n    li   a0, 0\n", base)
    case.load(region, REGION_OLD * length, base)
    case.load(region + length, "    sw   a0, 0(s0)\n    ecall\n", base)
    packet = beats_load(region, assemble(REGION_NEW * length, region))

    # traffic before the reset: any prefix of these streams may be seen
    before = copy.deepcopy(base)
    case.latency(60)
    start_all(case, before, first_entries)
    before.run()
    case.expect(before.take())
    case.cut()

    case.op(OP_WAIT_REQUESTS, a=tag_of(0, 0), b=6)
    case.op(OP_WAIT_CONFIG)
    case.op(OP_BEAT_BASE)
    case.beats(packet)
    case.op(OP_WAIT_BEATS, b=12)
    case.op(OP_RESET, a=6 | (1 << 8) | (1 << 9) | (1 << 10), b=370, c=(1 << 16) | len(packet))

    # after the reset: a start in the first ready cycle, then every thread again
    after = copy.deepcopy(base)
    after.reset()
    entries = dict(second_entries)
    del entries[victim]
    first_key = key_of(tag_of(1, 6))
    order = [tag_of(*first_key)] + [tag for tag in entries if tag != tag_of(*first_key)]
    beats = []
    for tag in order:
        beats += beats_start(*key_of(tag), entries[tag])
    beats += beats_start(*key_of(victim), region - 4)
    case.beats(beats)
    case.latency(10)
    after.config(beats[:-1])
    after.run()
    case.expect(after.take())
    case.expect_memory(after.stored_words())

    # the reloaded region, for every count of beats taken before the reset
    for count in range(1, len(packet) + 1):
        variant = copy.deepcopy(base)
        variant.config(packet[:count])
        variant.reset()
        variant.config(beats_start(*key_of(victim), region - 4))
        variant.run()
        fresh = variant.take()
        case.expect({victim: fresh[victim]}, variant=count + 1)
        case.expect_memory(variant.stored_words(), variant=count + 1)
    case.wait_sync()
    case.quiet(100)

    # reset with every thread parked and no traffic, so the engines' root gates are
    # closed when it arrives; the starts, queued from release, are taken in the first
    # ready cycle, and the stores use s0 as written before the reset
    case.load(IDLE_RESET_ORIGIN, IDLE_RESET_BODY, after)
    case.op(OP_WAIT_CONFIG)
    case.wait(100)
    case.cut()
    case.op(OP_RESET, a=6, b=370)
    beats = []
    for tag in IDLE_RESET_TAGS:
        beats += beats_start(*key_of(tag), IDLE_RESET_ORIGIN)
    case.beats(beats)
    after.reset()
    after.config(beats)
    after.run()
    case.expect(after.take())
    case.expect_memory(after.stored_words())
    case.wait_sync()
    case.quiet(100)
    case.write()


# ------------------------------------------------------------------
# commands: park, reload and start around outstanding references
# ------------------------------------------------------------------

def held_program(tag, area, marks):
    """Program whose first external reference is a load that the testbench holds."""
    base = data_base(tag, area)
    stores = "\n".join(f"    sw   a{index % 4}, {4 * (index + 1)}(s0)" for index in range(marks))
    return f"""
    li   s0, {base}
    li   a0, {tag * 3 + area}
    li   a1, 5
    li   a2, 7
    li   a3, 9
    lw   a1, 0(s0)
{stores}
    ecall
"""


def gen_commands():
    case = Case("commands", watchdog=40000)
    rng = random.Random(71)
    background = [tag_of(2, thread) for thread in range(0, 8, 2)] + [tag_of(3, thread) for thread in range(1, 8, 2)]
    traffic_image(case, rng, 0x000)
    for tag in range(32):
        for area in range(8):
            case.image[data_base(tag, area) >> 2] = rng.getrandbits(32)
    machine = Machine(case.image)

    case.load(100, TRAFFIC_BODY.format(iterations=80, area=0x000), machine)
    entries, end = stubs(case, 200, 400, background, machine)
    case.load(end, "spin:\n    j    spin\n", machine)
    spin = end
    case.latency(8)
    start_all(case, machine, entries)

    def send(beats):
        case.beats(beats)
        machine.config(beats)

    def load(origin, text):
        beats = beats_load(origin, assemble(text, origin))
        send(beats)

    # park, reload and start while a load is outstanding
    tag = tag_of(0, 1)
    key = key_of(tag)
    region = 600
    case.load(region, held_program(tag, 1, 3), machine)
    case.hold(tag, True)
    send(beats_start(*key, region))
    machine.run_until(key, 1)
    case.op(OP_WAIT_OWED, a=tag)
    send(beats_park(*key))
    load(region, held_program(tag, 2, 4))
    send(beats_start(*key, region))
    case.op(OP_WAIT_CONFIG)
    case.wait(30)
    case.hold(tag, False)
    machine.run([key])

    # the same with the load stuck behind request back-pressure
    tag = tag_of(1, 2)
    key = key_of(tag)
    region = 640
    case.load(region, held_program(tag, 1, 2), machine)
    case.ready(2)
    send(beats_start(*key, region))
    machine.run_until(key, 1)
    case.wait(80)
    send(beats_park(*key))
    load(region, held_program(tag, 3, 5))
    send(beats_start(*key, region))
    case.op(OP_WAIT_CONFIG)
    case.wait(200)
    case.ready(0)
    machine.run([key])

    # park, start at 0x100, park again while a load is outstanding, reload: stays parked
    tag = tag_of(0, 5)
    key = key_of(tag)
    region = 0x100 // 4
    send(beats_start(*key, spin))
    case.wait(40)
    case.load(region, held_program(tag, 1, 4), machine)
    case.op(OP_WAIT_CONFIG)
    case.hold(tag, True)
    send(beats_park(*key))
    send(beats_start(*key, region))
    machine.run_until(key, 1)
    case.op(OP_WAIT_OWED, a=tag)
    send(beats_park(*key))
    load(region, held_program(tag, 4, 3))
    case.op(OP_WAIT_CONFIG)
    case.wait(30)
    case.hold(tag, False)
    case.wait(300)
    send(beats_start(*key, region))
    machine.run([key])

    # a start to a running thread parks it first
    tag = tag_of(1, 4)
    key = key_of(tag)
    region = 680
    send(beats_start(*key, spin))
    case.load(region, held_program(tag, 2, 3), machine)
    case.wait(60)
    send(beats_start(*key, region))
    machine.run([key])

    # a later start replaces a held one, a park clears it
    tag = tag_of(0, 6)
    key = key_of(tag)
    case.load(720, held_program(tag, 1, 2), machine)
    case.load(740, held_program(tag, 2, 3), machine)
    case.load(760, held_program(tag, 3, 4), machine)
    case.hold(tag, True)
    send(beats_start(*key, 720))
    machine.run_until(key, 1)
    case.op(OP_WAIT_OWED, a=tag)
    send(beats_start(*key, 740) + beats_start(*key, 760))
    case.op(OP_WAIT_CONFIG)
    case.wait(20)
    case.hold(tag, False)
    machine.run([key])

    tag = tag_of(1, 6)
    key = key_of(tag)
    case.load(780, held_program(tag, 1, 2), machine)
    case.hold(tag, True)
    send(beats_start(*key, 780))
    machine.run_until(key, 1)
    case.op(OP_WAIT_OWED, a=tag)
    send(beats_start(*key, 740) + beats_park(*key))
    case.op(OP_WAIT_CONFIG)
    case.wait(20)
    case.hold(tag, False)

    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    held_starts(case, machine, send)
    case.quiet(100)
    case.expect_memory(machine.stored_words())
    case.write()


def held_starts(case, machine, send):
    """On every thread of every engine: a start held behind a load, then either replaced by
    a second start with another address or cleared by a park. The roles swap in the
    second round, and the cleared threads are started afterwards."""
    word = 1000
    bodies = {}
    for name, text in (("first", "    lw   a1, 0(s0)\n    sw   a1, 4(s0)\n    ecall\n"),
                       ("second", "    sw   s0, 8(s0)\n    ecall\n"),
                       ("third", "    li   a2, 0x3C3\n    sw   s0, 12(s0)\n    sw   a2, 16(s0)\n    ecall\n")):
        _, size = case.load(word, text, machine)
        bodies[name] = word
        word += size
    entries = {name: {} for name in bodies}
    for tag in range(32):
        for area, name in enumerate(bodies, start=5):
            _, size = case.load(word, f"    li   s0, {data_base(tag, area)}\n    j    {bodies[name] * 4}\n",
                                machine)
            entries[name][tag] = word
            word += size
    if word > 1400:
        raise RuntimeError("held-start programs too long")

    for round_index in range(2):
        for tag in range(32):
            case.hold(tag, True)
        start_all(case, machine, entries["first"])
        for tag in range(32):
            machine.run_until(key_of(tag), machine.request_count(key_of(tag)) + 1)
        for tag in range(32):
            case.op(OP_WAIT_OWED, a=tag)
        cleared = [tag for tag in range(32) if (tag + round_index) % 2]
        beats = []
        for tag in range(32):
            beats += beats_start(*key_of(tag), entries["second"][tag])
            if tag in cleared:
                beats += beats_park(*key_of(tag))
            else:
                beats += beats_start(*key_of(tag), entries["third"][tag])
        send(beats)
        case.op(OP_WAIT_CONFIG)
        case.wait(20)
        for tag in range(32):
            case.hold(tag, False)
        machine.run()
        case.expect(machine.take())
        case.wait_sync()
        start_all(case, machine, {tag: entries["third"][tag] for tag in cleared})
        machine.run()
        case.expect(machine.take())
        case.wait_sync()


# ------------------------------------------------------------------
# config: packet rules
# ------------------------------------------------------------------

def probe_region(length, new, first=0):
    """Every word stores to its own address, old and new words to different halves."""
    offset = 0x200 if new else 0
    register = "s2" if new else "s1"
    return "".join(f"    sw   {register}, {offset + 4 * index}(s0)\n" for index in range(first, length))


def gen_config():
    case = Case("config", watchdog=40000)
    machine = Machine(case.image)
    prologue_words = 6
    probes = {}

    def probe(tag, origin, length):
        base = data_base(tag)
        case.load(origin - prologue_words,
                  f"    li   s0, {base}\n    li   s1, {tag + 100}\n    li   s2, {tag + 200}\n", machine)
        case.load(origin, probe_region(length, False), machine)
        case.load(origin + length, "    ecall\n", machine)
        probes[tag] = origin - prologue_words

    def new_words(origin, count):
        return assemble(probe_region(count, True), origin)

    def send(beats):
        case.beats(beats)
        machine.config(beats)

    def run(tags):
        beats = []
        for tag in tags:
            beats += beats_start(*key_of(tag), probes[tag])
        send(beats)
        machine.run()
        case.expect(machine.take())
        case.wait_sync()

    probe(tag_of(0, 0), 100, 10)
    probe(tag_of(0, 1), 130, 8)
    probe(tag_of(0, 2), 160, 10)
    probe(tag_of(0, 3), 190, 6)
    probe(tag_of(1, 0), 220, 6)
    probe(tag_of(1, 1), 250, 20)
    probe(tag_of(2, 2), 300, 4)
    wrap_tag = tag_of(3, 7)
    case.load(2038, f"    li   s0, {data_base(wrap_tag)}\n    li   s1, {wrap_tag + 100}\n"
              f"    li   s2, {wrap_tag + 200}\n", machine)
    case.load(2044, probe_region(4, False), machine)
    case.load(0, probe_region(6, False, 4) + "    ecall\n", machine)
    probes[wrap_tag] = 2038
    case.latency(3, 9)
    case.op(OP_WAIT_CONFIG)

    # short packet: header counts 10, six words follow, then a new packet
    header = beats_load(100, new_words(100, 10))
    send(header[:7])
    # long packet: header counts 4, eight words follow
    long_words = new_words(130, 8)
    long_header = beats_load(130, long_words[:4])[0]
    long_beats = [long_header] + [(0, 0, word) for word in long_words[:7]] + [(0, 1, long_words[7])]
    send(long_beats)
    # interrupted packet: three of ten words, then a start header ends it
    interrupted = beats_load(160, new_words(160, 10))
    send(interrupted[:4])
    run([tag_of(0, 0), tag_of(0, 1)])
    send(beats_start(0, 2, probes[tag_of(0, 2)]))
    machine.run()
    case.expect(machine.take())
    case.wait_sync()

    # unknown types, dropped up to their last beat; the words would be valid starts
    start_word = beats_start(0, 3, probes[tag_of(0, 3)])[0][2]
    for kind in (0x0, 0x5, 0xF):
        send([(1, 0, (kind << 28) | 0x123), (0, 0, start_word), (0, 0, start_word), (0, 1, start_word)])
    send([(1, 1, (0x7 << 28) | 0x45)])
    # start and park without the last flag, then beats without the first flag
    send([(1, 0, start_word), (0, 0, start_word), (0, 1, 0)])
    send([(0, 1, start_word), (0, 0, start_word), (0, 1, start_word)])
    park_word = beats_park(0, 3)[0][2]
    send([(1, 0, park_word), (0, 1, start_word)])
    # a load header with its last flag ends at once; count zero drops its words
    send([(1, 1, beats_load(190, new_words(190, 6))[0][2])] + [(0, 0, word) for word in new_words(190, 6)])
    send([(1, 0, (0x1 << 28) | 220)] + [(0, 0, word) for word in new_words(220, 5)]
         + [(0, 1, new_words(220, 6)[5])])
    case.op(OP_WAIT_CONFIG)
    case.wait(100)
    run([tag_of(0, 3), tag_of(1, 0)])

    # wrap at the end of the control store: words 2046, 2047, 0, 1
    send(beats_load(2046, assemble(probe_region(6, True, 2), 0)))
    run([wrap_tag])

    shared_writes(case, machine)

    # reset in the middle of a load packet; the rest of it arrives after the reset
    tag = tag_of(1, 1)
    packet = beats_load(250, new_words(250, 20))
    case.op(OP_WAIT_CONFIG)
    case.op(OP_BEAT_BASE)
    case.beats(packet)
    case.op(OP_WAIT_BEATS, b=8)
    case.op(OP_RESET, a=5 | (1 << 9) | (1 << 10), b=550, c=(1 << 16) | len(packet))
    restart = beats_start(*key_of(tag), probes[tag])
    case.beats(restart)
    for count in range(1, len(packet) + 1):
        variant = copy.deepcopy(machine)
        variant.config(packet[:count])
        variant.reset()
        variant.config(packet[count:])
        variant.config(restart)
        variant.run()
        fresh = variant.take()
        case.expect({tag: fresh[tag]}, variant=count + 1)
        case.expect_memory(variant.stored_words(), variant=count + 1)
    case.wait_sync()
    case.quiet(60)
    case.expect_memory(machine.stored_words())
    case.write()


# Control-store writes against reads shared by engines: thread 5 of every engine jumps
# to the same pair after the response to its held load, the responses one cycle apart,
# while two packets write the pair's bank, the first to another row and the second to
# the pair. The packets are swept across the engines' refills, so that shared reads
# meet a write one cycle before, a write one cycle after, and writes in cycles in which
# two or more engines wait for the pair.
SHARED_THREAD = 5
SHARED_ORIGIN = 1600
SHARED_COMMON = 1613
SHARED_PAIR = 1640
SHARED_OTHER = 1648
SHARED_SWEEP = range(-6, 6)
SHARED_RELEASE = 10
SHARED_OLD = 0x100
SHARED_NEW = 0x104
SHARED_WRONG = 0x108
FILLER_BEAT = (1, 1, 0x7 << 28)


def shared_writes(case, machine):
    """The model has no timing, so the requests of the probe are listed here directly."""
    tags = [tag_of(engine, SHARED_THREAD) for engine in range(4)]
    entry = {}
    word = SHARED_ORIGIN
    for tag in tags:
        _, size = case.load(word, f"    li   s0, {data_base(tag)}\n    j    {SHARED_COMMON * 4}\n", machine)
        entry[tag] = word
        word += size
    if word > SHARED_COMMON:
        raise RuntimeError("shared-read stubs overlap the common code")

    # the load is the second word of its pair and the jump the first of the next, so no
    # pair of the thread is freed between the response and the jump
    case.load(SHARED_COMMON, f"    lw   t0, 0(s0)\n    j    {SHARED_PAIR * 4}\n", machine)
    if (SHARED_PAIR // 2) % 4 != (SHARED_OTHER // 2) % 4 or SHARED_PAIR // 8 == SHARED_OTHER // 8:
        raise RuntimeError("shared-read pairs must be other rows of one bank")
    old_word = assemble(f"    sw   x0, {SHARED_OLD}(s0)\n", SHARED_PAIR)[0]
    new_word = assemble(f"    sw   x0, {SHARED_NEW}(s0)\n", SHARED_PAIR)[0]
    ecall = assemble("    ecall\n", SHARED_PAIR)[0]
    other = assemble(f"    sw   x0, {SHARED_WRONG}(s0)\n    ecall\n", SHARED_OTHER)
    case.load(SHARED_PAIR, f"    sw   x0, {SHARED_OLD}(s0)\n    ecall\n", machine)
    case.load(SHARED_OTHER, f"    sw   x0, {SHARED_WRONG}(s0)\n    ecall\n", machine)
    requests = {tag: machine.request_count(key_of(tag)) for tag in tags}
    case.op(OP_WAIT_CONFIG)
    for order in (tags, tags[::-1]):
        for shift in SHARED_SWEEP:
            for tag in tags:
                case.hold(tag, True)
            start_all(case, machine, {tag: entry[tag] for tag in tags})
            for tag in tags:
                case.op(OP_WAIT_OWED, a=tag)
            case.wait(20)
            for position, tag in enumerate(order):
                case.hold(tag, False, SHARED_RELEASE + position)
            for _ in range(SHARED_RELEASE + shift):
                case.beats([FILLER_BEAT])
            header = beats_sent(case)
            case.beats(beats_load(SHARED_OTHER, other) + beats_load(SHARED_PAIR, [new_word, ecall]))
            choices = 0
            for engine, tag in enumerate(tags):
                case.streams[tag].append((ENTRY_REQUEST, 0, Request(0, 2, data_base(tag), 0)))
                choice = Request(1, 2, data_base(tag) + SHARED_OLD, data_base(tag) + SHARED_NEW)
                case.streams[tag].append((ENTRY_CHOICE, 0, choice))
                choices |= (requests[tag] + 1) << (16 * engine)
                requests[tag] += 2
            case.wait_sync()
            case.op(OP_SHARED_SAMPLE, a=SHARED_THREAD, b=header, c=choices)
            case.beats(beats_load(SHARED_PAIR, [old_word]))
            case.op(OP_WAIT_CONFIG)
    case.op(OP_SHARED_COVER)


# ------------------------------------------------------------------
# store_shared: control-store writes of other rows against shared reads
# ------------------------------------------------------------------

# Thread 0 of every engine jumps to one pair after the response to its held load, the
# responses one cycle apart, while two packets rewrite two other rows of the pair's
# bank. No thread runs from those rows while they are written. After each sample
# threads 1 and 2 of one engine run the rewritten rows, which must hold the new words.
OP_STORE_SHARED_SAMPLE = 0x30
OP_STORE_SHARED_COVER = 0x31
STORE_STUBS = 100
STORE_COMMON = 113
STORE_PAIR = 160
STORE_ROWS = (168, 176)
STORE_CHECKERS = 200
STORE_MARK = 0x100
STORE_FIRST = 0x200


def gen_store_shared():
    case = Case("store_shared", watchdog=20000)
    tags = [tag_of(engine, 0) for engine in range(4)]
    entry, end = stubs(case, STORE_STUBS, STORE_COMMON * 4, tags, None)
    if end > STORE_COMMON:
        raise RuntimeError("store_shared: stubs overlap the common code")
    case.load(STORE_COMMON, f"    lw   t0, 0(s0)\n    j    {STORE_PAIR * 4}\n")
    case.load(STORE_PAIR, f"    sw   x0, {STORE_MARK}(s0)\n    ecall\n")
    banks = {(word // 2) % 4 for word in (STORE_PAIR,) + STORE_ROWS}
    rows = {word // 8 for word in (STORE_PAIR,) + STORE_ROWS}
    if len(banks) != 1 or len(rows) != 1 + len(STORE_ROWS):
        raise RuntimeError("store_shared: the rewritten pairs must be other rows of the pair's bank")

    def row_words(sample, row):
        offset = STORE_FIRST + 8 * sample + 4 * row
        return assemble(f"    sw   x0, {offset}(s0)\n    ecall\n", STORE_ROWS[row])

    for row, word in enumerate(STORE_ROWS):
        case.load(word, f"    sw   x0, {STORE_FIRST - 8 + 4 * row}(s0)\n    ecall\n")
    checkers = {}
    word = STORE_CHECKERS
    for engine in range(4):
        for row, target in enumerate(STORE_ROWS):
            tag = tag_of(engine, 1 + row)
            _, size = case.load(word, stub(tag, target * 4))
            checkers[tag] = word
            word += size

    case.op(OP_WAIT_CONFIG)
    sample = 0
    for order in (tags, tags[::-1]):
        for shift in SHARED_SWEEP:
            beats = []
            for tag in tags:
                case.hold(tag, True)
                beats += beats_start(*key_of(tag), entry[tag])
            case.beats(beats)
            for tag in tags:
                case.op(OP_WAIT_OWED, a=tag)
            case.wait(20)
            for position, tag in enumerate(order):
                case.hold(tag, False, SHARED_RELEASE + position)
            for _ in range(SHARED_RELEASE + shift):
                case.beats([FILLER_BEAT])
            header = beats_sent(case)
            for row, word in enumerate(STORE_ROWS):
                case.beats(beats_load(word, row_words(sample, row)))
            stores = 0
            for engine, tag in enumerate(tags):
                index = request_index(case, tag)
                case.streams[tag].append((ENTRY_REQUEST, 0, Request(0, 2, data_base(tag), 0)))
                case.streams[tag].append((ENTRY_REQUEST, 0, Request(1, 2, data_base(tag) + STORE_MARK, 0)))
                stores |= (index + 1) << (16 * engine)
            case.wait_sync()
            case.op(OP_STORE_SHARED_SAMPLE, a=0, b=header, c=stores)

            # the rewritten rows, run once the packets are done
            engine = sample % 4
            beats = []
            for row in range(len(STORE_ROWS)):
                tag = tag_of(engine, 1 + row)
                beats += beats_start(*key_of(tag), checkers[tag])
                offset = STORE_FIRST + 8 * sample + 4 * row
                case.streams[tag].append((ENTRY_REQUEST, 0, Request(1, 2, data_base(tag) + offset, 0)))
            case.beats(beats)
            case.wait_sync()
            sample += 1
    case.op(OP_STORE_SHARED_COVER)
    case.quiet(60)
    case.write()


# ------------------------------------------------------------------
# errors: conditions that park a thread
# ------------------------------------------------------------------

def error_cases():
    from pec_asm import encode_b, encode_i, encode_r, encode_s
    return [
        ("status load",       "    lw   a0, 0(a2)"),
        ("status store",      "    sw   a0, 0(a2)"),
        ("odd half load",     "    lh   a0, 1(s0)"),
        ("split word load",   "    lw   a1, 2(s0)"),
        ("split word store",  "    sw   a0, 0x42(s0)"),
        ("odd half store",    "    sh   a0, 0x45(s0)"),
        ("ecall",             "    ecall"),
        ("ebreak",            "    ebreak"),
        ("zero word",         "    .word 0"),
        ("csr access",        "    .word 0x30001073"),
        ("wait for interrupt", "    .word 0x10500073"),
        ("slli funct7",       f"    .word {encode_r(0x20, 3, 10, 1, 10, 0x13)}"),
        ("srli funct7",       f"    .word {encode_r(0x01, 3, 10, 5, 10, 0x13)}"),
        ("mul",               f"    .word {encode_r(0x01, 11, 10, 0, 10, 0x33)}"),
        ("all ones",          "    .word 0xFFFFFFFF"),
        ("jalr funct3",       f"    .word {encode_i(0, 1, 1, 10, 0x67)}"),
        ("branch funct3",     f"    .word {encode_b(8, 0, 0, 2)}"),
        ("load funct3",       f"    .word {encode_i(0, 8, 3, 10, 0x03)}"),
        ("store funct3",      f"    .word {encode_s(0, 10, 8, 3, 0x23)}"),
        ("jal misaligned",    "    jal  ra, . + 6"),
        ("jalr misaligned",   "    jalr ra, 2(t0)"),
        ("branch misaligned", "    beq  a3, a3, . + 10"),
        ("not taken misaligned", "    bne  a3, a3, . + 6"),
        ("fence.i",           "    .word 0x0000100F"),
        ("jalr wraps",        "    jalr ra, 0(t1)"),
        ("jal odd link",      "    jalr ra, 1(t0)"),
    ]


def gen_errors():
    case = Case("errors", watchdog=30000)
    rng = random.Random(81)
    cases = error_cases()
    tags = list(range(len(cases)))
    for tag in tags:
        case.image[(ERROR_WINDOW >> 2) + tag * 4] = rng.getrandbits(32)
        for index in range(32):
            case.image[(data_base(tag) >> 2) + index] = rng.getrandbits(32)
    machine = Machine(case.image)
    case.load(1900, """
    sw   ra, 0x108(s0)
    sw   a0, 0x10C(s0)
    sw   a1, 0x110(s0)
    sw   t2, 0x114(s0)
    ecall
""", machine)
    entries = {}
    word = 100
    for tag, (name, instruction) in zip(tags, cases):
        # t0 points at the word after the tested one, t1 at the same word 0x2000 higher
        text = f"""
    li   s0, {data_base(tag)}
    li   a2, {ERROR_WINDOW + tag * 16}
    li   ra, {0x1000 + tag}
    li   a0, {0x2000 + tag}
    li   a1, {0x3000 + tag}
    li   t2, {0x4000 + tag}
    li   a3, 1
    li   t0, 0
    li   t1, 0
    sw   ra, 0x100(s0)
tested:
{instruction}
after:
    li   t2, 0x55
    sw   s0, 0x104(s0)
    ecall
"""
        points = labels(text.replace("tested:\n" + instruction, "tested:\n    nop"), word)
        text = text.replace("    li   t0, 0\n", f"    li   t0, {points['after']}\n")
        text = text.replace("    li   t1, 0\n", f"    li   t1, {points['after'] + 0x2000}\n")
        _, size = case.load(word, text, machine)
        entries[tag] = word
        word += size
    case.latency(2, 12)
    start_all(case, machine, entries)
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    start_all(case, machine, {tag: 1900 for tag in tags})
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    stray_responses(case, machine, rng)
    case.quiet(60)
    case.expect_memory(machine.stored_words())
    case.write()


# Refills for the first pair after a taken branch go ahead of all others, so four short
# spin loops could starve the traffic threads of refills. The long loop body avoids that.
STRAY_VICTIM = """
    li   s3, 0x5A5A
    lw   s3, 0(s0)
    li   a0, 0
stray_spin:
""" + "    addi a0, a0, 1\n    andi a0, a0, 0xFF\n" * 12 + """
    lw   t0, {flag}(x0)
    beqz t0, stray_spin
    sw   s3, 4(s0)
    ecall
"""

STRAY_TRAFFIC = """
    li   s1, {count}
    mv   s2, s0
    li   a0, 0
traffic:
    lw   t0, 0x100(s2)
    add  a0, a0, t0
    sw   a0, 0x200(s2)
    addi s2, s2, 4
    addi s1, s1, -1
    bnez s1, traffic
    sw   a0, 0x3FC(s0)
    {finish}
    ecall
"""


def stray_responses(case, machine, rng):
    """Responses on the tag of a running thread with nothing outstanding, while the other
    threads of its engine make requests. Each must be dropped: the thread's last load
    register keeps its value and the thread does not park. Every thread is a victim in
    one of the two halves."""
    area = 3
    for tag in range(32):
        case.image[data_base(tag, area) >> 2] = rng.getrandbits(32)
        for index in range(0x40, 0x80):
            case.image[(data_base(tag, area) >> 2) + index] = rng.getrandbits(32)
    for cluster in machine.both():
        cluster.memory.update(case.image)

    word = 1200
    clear = word
    _, size = case.load(word, f"    sw   x0, {FLAG}(x0)\n    ecall\n", machine)
    word += size
    victim_body = word
    _, size = case.load(word, STRAY_VICTIM.format(flag=FLAG), machine)
    word += size
    traffic_bodies = {}
    for last in (False, True):
        finish = f"li   t1, 1\n    sw   t1, {FLAG}(x0)" if last else "nop"
        traffic_bodies[last] = word
        _, size = case.load(word, STRAY_TRAFFIC.format(count=48, finish=finish), machine)
        word += size

    for half in range(2):
        victim_threads = range(4 * half, 4 * half + 4)
        traffic_threads = range(4 - 4 * half, 8 - 4 * half)
        start_all(case, machine, {tag_of(engine, 0): clear for engine in range(4)})
        machine.run()
        case.expect(machine.take())
        case.wait_sync()
        entries = {}
        victims = []
        for engine in range(4):
            for thread in list(victim_threads) + list(traffic_threads):
                tag = tag_of(engine, thread)
                if thread in victim_threads:
                    body = victim_body
                    victims.append(tag)
                else:
                    body = traffic_bodies[thread == traffic_threads[-1]]
                _, size = case.load(word, f"    li   s0, {data_base(tag, area)}\n    j    {body * 4}\n", machine)
                entries[tag] = word
                word += size
        if word > 1900:
            raise RuntimeError("stray programs overlap the parking routine")

        # strays with status 0 would overwrite the loaded register, others would park
        case.latency(6)
        start_all(case, machine, entries)
        for tag in victims:
            case.op(OP_WAIT_REQUESTS, a=tag, b=machine.request_count(key_of(tag)) + 1)
        case.wait(40)
        for status in (0, 0, 3, 1, 7):
            for tag in victims:
                case.stray(tag, status, rng.getrandbits(32))
            case.wait(5)
        machine.run()
        case.expect(machine.take())
        case.wait_sync()


# ------------------------------------------------------------------
# local: local memory, aliasing and register-file write port
# ------------------------------------------------------------------

FLAG = 0x3F0


def alu_until_flag(tag):
    """ALU code writing a register nearly every cycle until the engine's flag is set.
    Each pass leaves a0..a2 as they were, so the stored result does not depend on the
    number of passes, while a wrong forwarded value leaves a residue."""
    return f"""
    li   s0, {data_base(tag)}
    li   a0, {tag * 17 + 5}
    li   a1, {tag * 31 + 9}
    li   a2, {tag * 7 + 2}
    li   t1, 0
    li   t2, 0
spin_{tag}:
    addi a0, a0, 3
    xor  a1, a1, a0
    add  a2, a2, a1
    slli t1, a2, 2
    sub  a2, a2, a1
    xor  a1, a1, a0
    addi a0, a0, -3
    srli t2, a1, 3
    add  t1, t1, t2
    xori a1, a1, 0x5A5
    xori a1, a1, 0x5A5
    add  t2, t2, t1
    sub  t2, t2, t1
    addi a2, a2, 11
    addi a2, a2, -11
    lw   t0, {FLAG}(x0)
    beqz t0, spin_{tag}
    sw   a0, 0(s0)
    sw   a1, 4(s0)
    sw   a2, 8(s0)
    sw   t2, 12(s0)
    ecall
"""


def returning_loads(tag, count, offset):
    return f"""
    li   s0, {data_base(tag)}
    addi s1, s0, {offset}
    li   s3, {count}
    li   a0, {tag}
    li   a1, 0
loads_{tag}:
    lw   t0, 0(s1)
    add  a0, a0, t0
    xor  a1, a1, a0
    addi s1, s1, 4
    addi s3, s3, -1
    bnez s3, loads_{tag}
    sw   a0, 0x300(s0)
    sw   a1, 0x304(s0)
    ecall
"""


BUFFER_REGISTERS = ["a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7",
                    "s1", "s2", "s3", "s4", "s5", "s6", "s7", "s8"]


def buffer_pressure(values):
    """Sixteen registers raised by one, then lowered by one in the same order, until the
    engine's flag is set. Bit 14 is set in every value that the registers take, so a
    forwarded value that loses a bit leaves a residue in the stored registers."""
    lines = [f"    li   {register}, {value}" for register, value in zip(BUFFER_REGISTERS, values)]
    lines.append("pressure:")
    lines += [f"    addi {register}, {register}, 1" for register in BUFFER_REGISTERS]
    lines += [f"    addi {register}, {register}, -1" for register in BUFFER_REGISTERS]
    lines += [f"    lw   t0, {FLAG}(x0)", "    beqz t0, pressure"]
    lines += [f"    sw   {register}, {4 * index}(s0)" for index, register in enumerate(BUFFER_REGISTERS)]
    lines.append("    ecall")
    return "\n".join(lines) + "\n"


SPIN_FLAG = 0x3E0
SPIN_RESULT = 0x3E4
SPIN_THREADS = (0, 1, 2, 3)
SPIN_SETTER = 6
SPIN_RELEASE = 7
SPIN_ROUNDS = 24
JUMP_THREADS = (0, 1, 2, 3, 4, 5, 7)
STRAIGHT_THREAD = 6
STRAIGHT_BRANCHES = 60

# A taken branch every second instruction, so each pass flushes the buffer and asks
# for a first pair again
SPIN_BODY = f"""
flag_spin:
    lw   t0, {SPIN_FLAG}(x0)
    beqz t0, flag_spin
    lw   t1, {SPIN_RESULT}(x0)
    add  t1, t1, t0
    sw   t1, 0(s0)
    sw   t0, 4(s0)
    ecall
"""


def flag_setter(tag):
    return f"""
    li   s0, {data_base(tag, 2)}
    addi s1, s0, 0x100
    li   s3, {SPIN_ROUNDS}
    li   a0, {tag}
setter_{tag}:
    lw   t0, 0(s1)
    add  a0, a0, t0
    slli t1, a0, 1
    xor  a0, a0, t1
    addi s1, s1, 4
    addi s3, s3, -1
    bnez s3, setter_{tag}
    sw   a0, 8(s0)
    sw   a0, {SPIN_RESULT}(x0)
    li   t0, {tag + 1}
    sw   t0, {SPIN_FLAG}(x0)
    ecall
"""


def shared_loads(count, finish):
    return f"""
    addi s1, s0, 0x100
    li   s3, {count}
    li   a0, 0
    li   a1, 0
shared_loads:
    lw   t0, 0(s1)
    add  a0, a0, t0
    xor  a1, a1, a0
    addi s1, s1, 4
    addi s3, s3, -1
    bnez s3, shared_loads
    sw   a0, 0x308(s0)
    sw   a1, 0x30C(s0)
    {finish}
    ecall
"""


def never_taken(count):
    """Straight-line branches whose conditions never hold, each one a swap."""
    conditions = ["bne  x0, x0", "beq  s0, x0", "blt  s0, x0", "bltu s0, x0", "bge  x0, s0"]
    lines = [f"    {conditions[index % len(conditions)]}, taken" for index in range(count)]
    lines += ["    sw   s0, 0(s0)", "    ecall", "taken:", "    sw   x0, 4(s0)", "    ecall"]
    return "\n".join(lines) + "\n"


def gen_local():
    case = Case("local", watchdog=60000)
    rng = random.Random(91)
    sweep = [(delay, extra) for extra in (1, 2) for delay in range(24)]
    hazard = tag_of(0, 1)
    for tag in range(32):
        for index in range(0x40, 0x80):
            case.image[(data_base(tag) >> 2) + index] = rng.getrandbits(32)
    for index in range(len(sweep)):
        case.image[(0x20000000 + (hazard * 256 + index) * 4096) >> 2] = rng.getrandbits(32)
    for thread in range(8):
        case.image[(0x200 + thread * 8) >> 2] = rng.getrandbits(32)
        case.image[(0x100000000 - 4 * (thread + 1)) >> 2] = rng.getrandbits(32)
    spin_rng = random.Random(93)
    for engine in range(4):
        setter = tag_of(engine, SPIN_SETTER)
        for index in range(SPIN_ROUNDS):
            case.image[((data_base(setter, 2) + 0x100) >> 2) + index] = spin_rng.getrandbits(32)
    machine = Machine(case.image)
    word = 40

    def place(text):
        nonlocal word
        _, size = case.load(word, text, machine)
        start = word
        word += size
        return start

    def send(beats):
        case.beats(beats)
        machine.config(beats)

    # flags cleared on every engine
    clear = place(f"    sw   x0, {FLAG}(x0)\n    sw   x0, {FLAG + 4}(x0)\n    sw   x0, {FLAG + 8}(x0)\n    ecall\n")
    send(sum((beats_start(engine, 0, clear) for engine in range(4)), []))
    machine.run()
    case.expect(machine.take())
    case.latency(10)
    case.wait_sync()

    # engine 0: a load return in the write-back slot of a LUI, a second in the slot of
    # the dependent load, for a sweep of return times
    lines = [f"    li   s0, {data_base(hazard)}", "    sw   s0, 0(s0)"]
    for index in range(len(sweep)):
        lines.append(f"    lui  a5, {0x20000 + hazard * 256 + index}")
        lines.append("    lw   a5, 0(a5)")
        lines.append(f"    sw   a5, {4 * index + 4}(s0)")
    lines += ["    li   t0, 1", f"    sw   t0, {FLAG}(x0)", "    ecall"]
    hazard_entry = place("\n".join(lines) + "\n")
    others = [tag_of(0, 2), tag_of(0, 3)]
    other_entry = {tag: place(returning_loads(tag, len(sweep), 0x100)) for tag in others}
    alu_tags = [tag_of(0, thread) for thread in (0, 4, 5, 6, 7)]
    alu_entry = {tag: place(alu_until_flag(tag)) for tag in alu_tags}

    # engine 2: sizes, byte masks, back-to-back store and load, x0-based aliasing
    local_tags = [tag_of(2, thread) for thread in range(8)]
    local_entry = {}
    for tag in local_tags:
        slot = (tag & 7) * 0x40
        alias = 0x200 + (tag & 7) * 8
        local_entry[tag] = place(f"""
    li   s0, {data_base(tag)}
    lw   a0, 0x100(s0)
    lw   a1, 0x104(s0)
    li   t0, 0
    sw   a0, {slot}(x0)
    lw   t1, {slot}(x0)
    sb   a1, {slot + 1}(x0)
    lw   t2, {slot}(x0)
    sh   a1, {slot + 2}(x0)
    lhu  t3, {slot + 2}(x0)
    lb   t4, {slot + 1}(x0)
    sw   t1, 0x200(s0)
    sw   t2, 0x204(s0)
    sw   t3, 0x208(s0)
    sw   t4, 0x20C(s0)
    sw   a0, {slot + 4}(x0)
    sw   a1, {slot + 4}(x0)
    lw   t1, {slot + 4}(x0)
    sw   t1, 0x210(s0)
    sw   a0, {alias}(x0)
    sw   a1, {alias}(t0)
    lw   t2, {alias}(x0)
    lw   t3, {alias}(t0)
    sw   t2, 0x214(s0)
    sw   t3, 0x218(s0)
    sb   a0, {alias + 3}(x0)
    lbu  t4, {alias + 3}(x0)
    sw   t4, 0x21C(s0)
    lw   t5, {-4 * ((tag & 7) + 1)}(x0)
    sw   t5, 0x220(s0)
    sw   a0, {0x400 + 4 * (tag & 7)}(x0)
    ecall
""")

    # engine 3: order between threads is issue order
    order_entry = {}
    for pair in range(4):
        producer = tag_of(3, 2 * pair)
        consumer = tag_of(3, 2 * pair + 1)
        data = 0x100 + pair * 0x20
        flag = FLAG - 0x40 + pair * 4
        order_entry[producer] = place(f"""
    li   s0, {data_base(producer)}
    lw   a0, 0x100(s0)
    lw   a1, 0x104(s0)
    li   t0, 1
    sw   a0, {data}(x0)
    sw   a0, {data + 4}(x0)
    sh   a1, {data + 4}(x0)
    sb   a0, {data + 7}(x0)
    sw   t0, {flag}(x0)
wait_{producer}:
    lw   t1, {flag}(x0)
    bne  t1, x0, wait_{producer}
    lw   t2, {data + 8}(x0)
    sw   t2, 0x200(s0)
    ecall
""")
        order_entry[consumer] = place(f"""
    li   s0, {data_base(consumer)}
    lw   a2, 0x100(s0)
wait_{consumer}:
    lw   t1, {flag}(x0)
    beqz t1, wait_{consumer}
    lw   t2, {data}(x0)
    lw   t3, {data + 4}(x0)
    sw   a2, {data + 8}(x0)
    sw   x0, {flag}(x0)
    sw   t2, 0x200(s0)
    sw   t3, 0x204(s0)
    ecall
""")
    clear_order = place("".join(f"    sw   x0, {FLAG - 0x40 + pair * 4}(x0)\n" for pair in range(4)) + "    ecall\n")
    send(beats_start(3, 0, clear_order))
    machine.run()
    case.expect(machine.take())
    case.wait_sync()

    # phase one: engines 0, 2 and 3
    for tag in [hazard] + others:
        case.hold(tag, True)
    entries = {hazard: hazard_entry}
    entries.update(other_entry)
    entries.update(alu_entry)
    entries.update(local_entry)
    entries.update(order_entry)
    start_all(case, machine, entries)
    for index, (delay, extra) in enumerate(sweep):
        case.op(OP_WAIT_REQUESTS, a=hazard, b=2 * index + 1)
        for tag in others:
            case.op(OP_WAIT_OWED, a=tag)
        case.hold(hazard, False, 1)
        case.hold(hazard, True)
        case.hold(others[0], False, 1 + delay)
        case.hold(others[0], True)
        case.hold(others[1], False, 1 + delay + extra)
        case.hold(others[1], True)
        case.op(OP_WAIT_REQUESTS, a=hazard, b=2 * index + 2)
        case.wait(2)
        case.hold(hazard, False, 1)
        case.hold(hazard, True)
    for tag in [hazard] + others:
        case.hold(tag, False)
    machine.run()
    case.expect(machine.take())
    case.wait_sync()

    # phase two, engine 1: seven returns back to back during ALU code
    send(beats_start(1, 0, place(f"    sw   x0, {FLAG}(x0)\n    ecall\n")))
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    loaders = [tag_of(1, thread) for thread in range(1, 8)]
    rounds = 12
    entries = {tag_of(1, 0): place(alu_until_flag(tag_of(1, 0)))}
    for tag in loaders:
        text = returning_loads(tag, rounds, 0x100)
        if tag == loaders[-1]:
            text = text.replace("    ecall\n", f"    li   t0, 1\n    sw   t0, {FLAG}(x0)\n    ecall\n")
        entries[tag] = place(text)
    for tag in loaders:
        case.hold(tag, True)
    start_all(case, machine, entries)
    for round_index in range(rounds):
        order = loaders if round_index % 2 == 0 else loaders[::-1]
        for tag in loaders:
            case.op(OP_WAIT_OWED, a=tag)
        for position, tag in enumerate(order):
            case.hold(tag, False, 1 + position)
            case.hold(tag, True)
    for tag in loaders:
        case.hold(tag, False)
    machine.run()
    case.expect(machine.take())
    case.wait_sync()

    # phase three, each engine alone: seven returns back to back displace results of
    # sixteen registers, which the ALU thread reads back from the write buffer
    clear = place(f"    sw   x0, {FLAG}(x0)\n    ecall\n")
    send(sum((beats_start(engine, 0, clear) for engine in range(4)), []))
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    rounds = 40
    values = [(rng.getrandbits(32) & ~0x3FFF) | 0x4000 | rng.randrange(0x3000)
              for _ in BUFFER_REGISTERS]
    alu_body = place(buffer_pressure(values))
    loader_body = place(shared_loads(rounds, ""))
    last_body = place(shared_loads(rounds, f"li   t1, 1\n    sw   t1, {FLAG}(x0)"))
    for engine in range(4):
        alu = tag_of(engine, 0)
        entries = {alu: place(f"    li   s0, {data_base(alu, 1)}\n    j    {alu_body * 4}\n")}
        loaders = [tag_of(engine, thread) for thread in range(1, 8)]
        for tag in loaders:
            body = last_body if tag == loaders[-1] else loader_body
            entries[tag] = place(f"    li   s0, {data_base(tag)}\n    j    {body * 4}\n")
        for tag in loaders:
            case.hold(tag, True)
        start_all(case, machine, entries)

        # the pause sweeps the burst over the phases of the ALU loop
        for round_index in range(rounds):
            order = loaders if round_index % 2 == 0 else loaders[::-1]
            for tag in loaders:
                case.op(OP_WAIT_OWED, a=tag)
            case.wait(round_index)
            for position, tag in enumerate(order):
                case.hold(tag, False, 1 + position)
                case.hold(tag, True)
        for tag in loaders:
            case.hold(tag, False)
        machine.run()
        case.expect(machine.take())
        case.wait_sync()

    # phase four, one engine at a time: threads 0 to 3 spin on a flag until thread 6
    # sets it after its loads, so refills of the spinning threads must leave turns to
    # thread 6

    # The clear ends with a store to memory, so the sync waits until it has run and no
    # later start can replace it first.
    clear_body = place(f"    sw   x0, {SPIN_FLAG}(x0)\n    sw   x0, {SPIN_RESULT}(x0)\n"
                       "    sw   x0, 12(s0)\n    ecall\n")
    clear = {}
    for engine in range(4):
        tag = tag_of(engine, SPIN_RELEASE)
        clear[engine] = place(f"    li   s0, {data_base(tag, 2)}\n    j    {clear_body * 4}\n")
    release = place(f"    li   t0, 1\n    sw   t0, {SPIN_FLAG}(x0)\n    ecall\n")
    spin_entries = {}
    for engine in range(4):
        while word % 2 or (word >> 1) % 4 != 0:
            word += 1
        spin_body = place(SPIN_BODY)
        for thread in SPIN_THREADS:
            tag = tag_of(engine, thread)
            spin_entries[tag] = place(f"    li   s0, {data_base(tag, 2)}\n    j    {spin_body * 4}\n")
    setter_entry = {engine: place(flag_setter(tag_of(engine, SPIN_SETTER))) for engine in range(4)}

    # Every engine's loop sits in bank 0, and the other engines keep spinning until the
    # setter under test is done. The engine is then granted about one cycle in four and
    # some spinning thread waits for its first pair in nearly every cycle, so the setter
    # gets refills only from the turns that the spinning threads must leave. Without
    # them the run hangs even when only this engine breaks the rule.
    for target in range(4):
        send(sum((beats_start(engine, SPIN_RELEASE, clear[engine]) for engine in range(4)), []))
        machine.run()
        case.expect(machine.take())
        case.wait_sync()

        # setter starts after every spinning thread
        setter = tag_of(target, SPIN_SETTER)
        entries = dict(spin_entries)
        entries[setter] = setter_entry[target]
        start_all(case, machine, entries)
        machine.run(keys=[key_of(setter)] + [(target, thread) for thread in SPIN_THREADS])

        # other engines released after the setter's last store
        case.op(OP_WAIT_REQUESTS, a=setter, b=machine.request_count(key_of(setter)))
        others = [engine for engine in range(4) if engine != target]
        send(sum((beats_start(engine, SPIN_RELEASE, release) for engine in others), []))
        machine.run()
        case.expect(machine.take())
        case.wait_sync()

    # phase five, every engine at once: seven threads jump to themselves until the bench
    # parks them, while thread 6 runs straight-line branches that are never taken

    # The jumps and branches all swap, so nearly every refill pick follows a swap issue.
    # The loop sits in bank 0, where the engines take turns, so some jumping thread
    # waits for its first pair at every pick. Thread 6 then gets refills only from the
    # turns that the jumping threads must leave, and without them the run hangs.
    while word % 8:
        word += 1
    jump_loop = place("jump:\n    j    jump\n")
    straight_body = place(never_taken(STRAIGHT_BRANCHES))
    straight_entry = {}
    for engine in range(4):
        tag = tag_of(engine, STRAIGHT_THREAD)
        straight_entry[tag] = place(f"    li   s0, {data_base(tag, 3)}\n    j    {straight_body * 4}\n")
    send(sum((beats_start(engine, thread, jump_loop)
              for engine in range(4) for thread in JUMP_THREADS), []))
    start_all(case, machine, straight_entry)
    machine.run(keys=[key_of(tag) for tag in straight_entry])
    for tag in straight_entry:
        case.op(OP_WAIT_REQUESTS, a=tag, b=machine.request_count(key_of(tag)))
    send(sum((beats_park(engine, thread) for engine in range(4) for thread in JUMP_THREADS), []))
    machine.run()
    case.expect(machine.take())
    case.wait_sync()
    case.quiet(60)
    case.expect_memory(machine.stored_words())
    if word > 2048:
        raise RuntimeError("local programs do not fit the control store")
    case.write()


# ------------------------------------------------------------------
# Generation
# ------------------------------------------------------------------

GENERATORS = {
    "isa":          gen_isa,
    "workload":     gen_workload,
    "idle":         gen_idle,
    "swap":         gen_swap,
    "backpressure": gen_backpressure,
    "lone":         gen_lone,
    "reset":        gen_reset,
    "commands":     gen_commands,
    "config":       gen_config,
    "errors":       gen_errors,
    "local":        gen_local,
    "store_shared": gen_store_shared,
}


def main(names):
    for name in names or GENERATORS:
        GENERATORS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
