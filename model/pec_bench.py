# ------------------------------------------------------------------
# pec_bench.py  testbench case files replayed on the scheduler
# ------------------------------------------------------------------

import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pec_asm
import pec_model
from pec_model import PACKET_LOAD, PACKET_PARK, PACKET_START
from pec_sched import (BANKS, COMMAND_DELAY, THREADS, WRITE_DELAY, Program, Scheduler,
                       StraightLine, measure)

# ------------------------------------------------------------------
# Case file records
# ------------------------------------------------------------------

RECORD_SCRIPT  = 0x01
RECORD_MEMORY  = 0x02
RECORD_REQUEST = 0x03
RECORD_SETTING = 0x05
ENTRY_REQUEST  = 0x01
ENTRY_SYNC     = 0x02

OP_END            = 0x00
OP_BEAT           = 0x01
OP_WAIT_CYCLES    = 0x02
OP_WAIT_SYNC      = 0x04
OP_WAIT_REQUESTS  = 0x06
OP_LATENCY        = 0x08
OP_QUIET          = 0x0D
OP_WINDOW_START   = 0x0E
OP_WINDOW_END     = 0x0F
OP_THROUGHPUT     = 0x13
OP_THREAD0_SAMPLE = 0x1D
OP_THREAD0_BUSY   = 0x1E
OP_THREAD0_FIGURE = 0x1F
OP_THREAD0_WRITES = 0x22

PERIOD_NS   = 7.5
TAGS        = 32
ORDER_NAMES = ("engine_order", "thread_order", "random_phase")
KIND_NAMES  = ("start", "load after its response", "branch not taken", "taken jump")

# ------------------------------------------------------------------
# Port edges of the thread-0 events
# ------------------------------------------------------------------

# Model cycle c ends at port edge c+1, so a request that the port takes in cycle c
# transfers at edge c+1 and a beat accepted in cycle c is the beat of edge c+1. A
# response delivered in cycle d is the one sampled at edge d, which the bench draws
# its latency L from edge to edge, so the model's memory takes L+1 cycles.
LATENCY_OFFSET = 1

# Edges after the event at which the load transfers without contention, as the bench
# has them. A load after a taken jump follows the scheduler's transfer time.
ISSUE_TO_PORT     = 5
RESPONSE_TO_ISSUE = 2
START_TO_PORT     = 12
LOAD_TO_PORT      = RESPONSE_TO_ISSUE + ISSUE_TO_PORT
NOT_TAKEN_TO_PORT = RESPONSE_TO_ISSUE + 3 + ISSUE_TO_PORT

DESIGNS = {
    "closed": dict(thread0_priority=False, thread0_refill=False),
    "pick":   dict(thread0_priority=True, thread0_refill=False),
    "eco":    dict(thread0_priority=True, thread0_refill=True),
}

# timing   scheduler
# plan     the plan's timing, in which the model's tables were made
# rtl      the RTL's at the points listed in pec_cluster reference model, section 6.3
TIMINGS = {
    "plan": dict(rtl_timing=False),
    "rtl":  dict(rtl_timing=True),
}


class CaseError(RuntimeError):
    pass


def read_case(path):
    script, memory, requests = [], {}, {tag: [] for tag in range(TAGS)}
    watchdog = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            record = int(line, 16)
            kind, body = record >> 120, record & ((1 << 120) - 1)
            if kind == RECORD_SCRIPT:
                script.append(((body >> 112) & 0xFF, (body >> 96) & 0xFFFF,
                               (body >> 64) & 0xFFFFFFFF, body & ((1 << 64) - 1)))
            elif kind == RECORD_MEMORY:
                memory[(body >> 32) & 0xFFFFFFFF] = body & 0xFFFFFFFF
            elif kind == RECORD_REQUEST:
                requests[(body >> 96) & 0x1F].append((body >> 112) & 0xFF)
            elif kind == RECORD_SETTING:
                watchdog = body & 0xFFFFFFFF
    # requests each thread has made at each sync point
    syncs = {}
    for tag, entries in requests.items():
        count, marks = 0, [0]
        for entry in entries:
            if entry == ENTRY_REQUEST:
                count += 1
            elif entry == ENTRY_SYNC:
                marks.append(count)
        syncs[tag] = marks
    return script, memory, syncs, watchdog


# ------------------------------------------------------------------
# Replay
# ------------------------------------------------------------------

class Replay:
    def __init__(self, path, design="closed", timing="rtl", seed=1, depth=6):
        self.name = os.path.basename(path)
        self.script, image, self.syncs, self.watchdog = read_case(path)
        self.cluster = pec_model.Cluster(memory=dict(image))
        self.scheduler = Scheduler(Program(self.cluster), depth, **DESIGNS[design], **TIMINGS[timing])
        self.scheduler.memory_latency = self.draw_latency
        self.scheduler.accept_hook = self.accepted
        self.scheduler.response_hook = self.responded
        self.random = random.Random(seed)
        self.latency = (40, 40)
        self.queue = deque()
        self.presenting = False
        self.beat_edges = []
        self.order = 0
        self.packet = None
        self.load_word = 0
        self.load_left = 0
        self.requests_seen = [0] * TAGS
        self.requests_total = 0
        self.accept_edges = {tag: [] for tag in range(TAGS)}
        self.response_edges = {tag: [] for tag in range(TAGS)}
        self.owed = set()
        self.last_request = 0
        self.window = None
        self.figures = {}
        self.samples = []
        self.write_beats = []

    # --------------------------------------------------------------
    # Port and decoder
    # --------------------------------------------------------------

    def draw_latency(self, engine, thread):
        low, high = self.latency
        value = low if high <= low else low + self.random.randrange(high - low + 1)
        return value + LATENCY_OFFSET

    def accepted(self, cycle, engine, thread):
        tag = engine * THREADS + thread
        self.requests_seen[tag] += 1
        self.requests_total += 1
        self.accept_edges[tag].append(cycle + 1)
        self.owed.add(tag)
        self.last_request = cycle

    def responded(self, cycle, engine, thread):
        tag = engine * THREADS + thread
        self.response_edges[tag].append(cycle)

    def accept_beat(self, beat, cycle):
        self.beat_edges.append(cycle + 1)
        self.order += 1
        first, last, word = (beat >> 33) & 1, (beat >> 32) & 1, beat & 0xFFFFFFFF
        if first:
            self.packet = None
            kind = word >> 28
            engine, thread, target = (word >> 24) & 3, (word >> 16) & 7, word & 0x7FF
            if kind == PACKET_LOAD and not last:
                self.packet = "load"
                self.load_word = word & 0x7FF
                self.load_left = (word >> 16) & 0xFFF
            elif kind == PACKET_START and last:
                self.command(cycle, lambda: self.start(engine, thread, target))
            elif kind == PACKET_PARK and last:
                self.command(cycle, lambda: self.park(engine, thread))
            elif not last:
                self.packet = "drop"
            return
        if self.packet == "load" and self.load_left > 0:
            target = self.load_word
            self.load_word = (self.load_word + 1) % pec_model.STORE_WORDS
            self.load_left -= 1
            self.scheduler.queue_item({
                "due": cycle + WRITE_DELAY, "order": self.order, "bank": (target >> 1) % BANKS,
                "pair": target >> 1, "apply": lambda: self.write(target, word)})
        if last:
            self.packet = None

    def command(self, cycle, action):
        self.scheduler.queue_item({"due": cycle + COMMAND_DELAY, "order": self.order, "apply": action})

    def write(self, word, value):
        self.cluster.control_store[word] = value

    def start(self, engine, thread, target):
        self.cluster.start(engine, thread, target)
        self.scheduler.start(engine, thread, target)

    def park(self, engine, thread):
        self.cluster.park(engine, thread)
        state = self.scheduler.engines[engine]
        self.scheduler.park(state, state.threads[thread])

    # --------------------------------------------------------------
    # Cycles
    # --------------------------------------------------------------

    def tick(self):
        cycle = self.scheduler.cycle
        if self.watchdog and cycle >= self.watchdog:
            raise CaseError(f"{self.name}: watchdog of {self.watchdog} cycles reached")
        # cfg_valid is a register of the bench, so a beat queued now is offered next cycle
        if self.presenting and self.queue and self.scheduler.cfg_ready(cycle):
            self.accept_beat(self.queue.popleft(), cycle)
        self.scheduler.step()
        self.presenting = bool(self.queue)
        # the bench stops owing a response when it drives it, a cycle before its edge
        for engine, thread in self.scheduler.responses.get(self.scheduler.cycle + 1, []):
            self.owed.discard(engine * THREADS + thread)

    def wait_until(self, condition):
        while not condition():
            self.tick()

    # --------------------------------------------------------------
    # Script
    # --------------------------------------------------------------

    def run(self):
        for code, a, b, c in self.script:
            if code == OP_END:
                break
            elif code == OP_BEAT:
                self.queue.append(c & ((1 << 34) - 1))
            elif code == OP_WAIT_CYCLES:
                for _ in range(b):
                    self.tick()
            elif code == OP_WAIT_SYNC:
                marks = {tag: self.syncs[tag][b] for tag in range(TAGS)}
                self.wait_until(lambda: not self.owed
                                and all(self.requests_seen[tag] >= marks[tag] for tag in range(TAGS)))
            elif code == OP_WAIT_REQUESTS:
                self.wait_until(lambda: self.requests_seen[a & 0x1F] >= b)
            elif code == OP_LATENCY:
                self.latency = (b, c)
            elif code == OP_QUIET:
                start = self.scheduler.cycle
                self.wait_until(lambda: self.scheduler.cycle - self.last_request >= b
                                and self.scheduler.cycle - start >= b and not self.owed)
            elif code == OP_WINDOW_START:
                self.window = (self.scheduler.cycle, self.requests_total)
            elif code == OP_WINDOW_END:
                self.window_end(a, b)
            elif code == OP_THROUGHPUT:
                orders = [self.figures[f"mips_{name}"] for name in ORDER_NAMES
                          if f"mips_{name}" in self.figures]
                self.figures["mips"] = min(orders)
            elif code == OP_THREAD0_SAMPLE:
                self.thread0_sample(a & 0x1F, (a >> 8) & 3, b, c)
            elif code == OP_THREAD0_WRITES:
                self.write_beats += [b + index for index in range(c)]
            elif code == OP_THREAD0_BUSY:
                pass    # the bench's check of the busy threads, no figure
            elif code == OP_THREAD0_FIGURE:
                self.thread0_figure(b)
            else:
                raise CaseError(f"{self.name}: script code {code:#04x} is not replayed")
        self.figures["cycles"] = self.scheduler.cycle
        self.figures["yields"] = self.scheduler.yields
        return self.figures

    def window_end(self, order, per_request):
        if per_request == 0:
            return
        start, requests = self.window
        cycles = self.scheduler.cycle - start
        count = self.requests_total - requests
        mips = count * per_request / (cycles * PERIOD_NS / 1000.0)
        self.figures[f"mips_{ORDER_NAMES[order]}"] = float(f"{mips:.1f}")

    def thread0_sample(self, tag, kind, start_beat, request):
        if request >= len(self.accept_edges[tag]):
            raise CaseError(f"{self.name}: thread-0 request {request} of tag {tag} not seen")
        if kind == 0:
            event = self.beat_edges[start_beat]
        else:
            event = self.response_edges[tag][request - 1]
        seen = self.accept_edges[tag][request]
        after = (START_TO_PORT, LOAD_TO_PORT, NOT_TAKEN_TO_PORT,
                 RESPONSE_TO_ISSUE + self.scheduler.transfer_cycles + ISSUE_TO_PORT)[kind]
        delay = seen - (event + after)
        if delay < 0:
            raise CaseError(f"{self.name}: tag {tag} {KIND_NAMES[kind]} at edge {event} "
                            f"transferred {-delay} cycles early")
        written = any(event < self.beat_edges[beat] + 2 <= seen for beat in self.write_beats
                      if beat < len(self.beat_edges))
        self.samples.append((tag >> 3, kind, delay, written))

    def thread0_figure(self, expected):
        if len(self.samples) != expected:
            raise CaseError(f"{self.name}: {len(self.samples)} thread-0 events, {expected} expected")
        for engine in range(4):
            self.figures[f"thread0_missed_engine{engine}"] = sum(
                delay for number, _, delay, _ in self.samples if number == engine)
        for kind, name in enumerate(KIND_NAMES):
            self.figures[f"thread0_missed {name}"] = sum(
                delay for _, event, delay, _ in self.samples if event == kind)
        self.figures["thread0_missed"] = sum(delay for _, _, delay, _ in self.samples)
        self.figures["thread0_late"] = sum(1 for _, _, delay, _ in self.samples if delay)
        self.figures["thread0_events"] = len(self.samples)
        self.figures["thread0_written"] = sum(1 for *_, written in self.samples if written)


def replay(path, design="closed", timing="rtl", seed=1):
    return Replay(path, design, timing, seed).run()


# ------------------------------------------------------------------
# Figures without a case file
# ------------------------------------------------------------------

REFILL_LOOP_TEXT = """
loop:
    addi t1, t1, 1
    addi t2, t2, 1
    j    loop
"""


# Cycles from the bank grant of the first pair after a taken jump to its first issue
def refill_loop(design, timing="rtl"):
    cluster = pec_model.Cluster()
    cluster.load(0, pec_asm.assemble(REFILL_LOOP_TEXT))
    cluster.start(0, 0, 0)
    scheduler = Scheduler(Program(cluster), 6, trace=True, **DESIGNS[design], **TIMINGS[timing])
    grants = []
    while scheduler.cycle < 200:
        before = {cycle: len(entries) for cycle, entries in scheduler.landings.items()}
        scheduler.step()
        for cycle, entries in scheduler.landings.items():
            if len(entries) > before.get(cycle, 0):
                grants.append((scheduler.cycle - 1, entries[-1][1]["words"][0]))
    issues = {}
    for cycle, engine, thread, word, kind in scheduler.trace:
        issues.setdefault(word, []).append(cycle)
    loops = []
    for grant, word in grants:
        later = [cycle for cycle in issues.get(word, []) if cycle > grant]
        if word == 0 and later:
            loops.append(later[0] - grant)
    return max(loops[1:])


def lone_ipc(design, timing="rtl"):
    rates, _ = measure(StraightLine(), 6, warmup=200, cycles=3000, **DESIGNS[design], **TIMINGS[timing])
    return min(rates)


# ------------------------------------------------------------------
# Comparison with the bench's figures
# ------------------------------------------------------------------

# figure, log, largest difference. The replay in RTL timing gives the bench's figures
# exactly, so only the rounding of the printed figures is allowed.
COMPARED = [
    ("mips_engine_order",  "workload",     0.05),
    ("mips_thread_order",  "workload",     0.05),
    ("mips_random_phase",  "workload",     0.05),
    ("mips",               "workload",     0.05),
    ("lone_ipc",           "lone",         0.0005),
    ("refill_loop_cycles", "lone",         0),
    ("thread0_missed",     "thread0",      0),
    ("thread0_missed",     "thread0_busy", 0),
]


def bench_figures(path):
    if not os.path.exists(path):
        raise CaseError(f"no bench log {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                _, name, value = line.split()
                figures[name] = float(value)
    return figures


def model_figures(cases, design, timing="rtl"):
    return {"workload": replay(os.path.join(cases, "workload.hex"), design, timing),
            "thread0": replay(os.path.join(cases, "thread0.hex"), design, timing),
            "thread0_busy": replay(os.path.join(cases, "thread0_busy.hex"), design, timing),
            "lone": {"lone_ipc": lone_ipc(design, timing),
                     "refill_loop_cycles": refill_loop(design, timing)}}


def compare(cases, logs, design, timing="rtl"):
    model = model_figures(cases, design, timing)
    misses = 0
    print(f"{'run':<13} {'figure':<22} {'model':>9} {'bench':>9}  verdict")
    for name, run, limit in COMPARED:
        bench = bench_figures(os.path.join(logs, f"{run}.log"))
        if name not in bench:
            raise CaseError(f"{run}.log holds no FIGURE {name}")
        ours, theirs = model[run][name], bench[name]
        inside = abs(ours - theirs) <= limit
        misses += not inside
        print(f"{run:<13} {name:<22} {ours:>9.3f} {theirs:>9.3f}  {'within' if inside else 'OUTSIDE'}")
    print(f"compare {design}, {timing} timing: {len(COMPARED) - misses} of {len(COMPARED)} "
          f"figures within their limits")
    return misses == 0


# Every design in both timings, the figures that the bench prints and the late loads
def table(cases):
    names = [name for name, _, _ in COMPARED]
    runs = [run for _, run, _ in COMPARED]
    extra = [f"thread0_missed_engine{engine}" for engine in range(4)]
    extra += [f"thread0_missed {kind}" for kind in KIND_NAMES] + ["thread0_late", "cycles"]
    for timing in TIMINGS:
        for design in DESIGNS:
            model = model_figures(cases, design, timing)
            for name, run in zip(names, runs):
                print(f"{timing:<5} {design:<7} {run:<13} {name:<40} {model[run][name]}")
            for name in extra:
                value = model["thread0_busy"][name]
                print(f"{timing:<5} {design:<7} {'thread0_busy':<13} {name:<40} {value}")


USAGE = """usage: pec_bench.py CASE.hex [closed|pick|eco [rtl|plan]]
       pec_bench.py compare CASES LOGS closed|pick|eco [rtl|plan]
       pec_bench.py table CASES"""


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["compare"] and len(arguments) in (4, 5):
            sys.exit(0 if compare(*arguments[1:]) else 1)
        if arguments[:1] == ["table"] and len(arguments) == 2:
            table(arguments[1])
            return
        if len(arguments) in (1, 2, 3) and arguments[0] not in ("compare", "table"):
            designs = arguments[1:2] or list(DESIGNS)
            timing = arguments[2] if len(arguments) == 3 else "rtl"
            for design in designs:
                for name, value in replay(arguments[0], design, timing).items():
                    print(f"{design:<7} {name:<40} {value}")
            return
    except (CaseError, OSError, KeyError) as error:
        print(f"pec_bench: FAIL, {error}")
        sys.exit(1)
    print(USAGE)
    sys.exit(2)


if __name__ == "__main__":
    main()
