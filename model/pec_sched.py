# ------------------------------------------------------------------
# pec_sched.py  cycle-approximate issue scheduler of the cluster
# ------------------------------------------------------------------

import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pec_asm
import pec_model
from pec_model import (KIND_ALU, KIND_EXTERNAL, KIND_ILLEGAL, KIND_LOCAL_LOAD,
                       KIND_LOCAL_STORE, KIND_SYSTEM, KIND_TRANSFER, Outcome)

# ------------------------------------------------------------------
# Sizes and latencies in cycles
# ------------------------------------------------------------------

CLOCK_MHZ          = 133.33
ENGINES            = 4
THREADS            = 8
BANKS              = 4
STORE_WORDS        = 2048

SLOT_DELAY         = 2     # issue to request slot (RF, EX)
RESOLVE_DELAY      = 2     # issue to branch resolution in EX
GRANT_TO_LAND      = 2     # bank read, return multiplexer
MEMORY_LATENCY     = 40    # acceptance to response
RESPONSE_TO_READY  = 2     # response to the engine, then write and wake
WRITE_DELAY        = 2     # beat accepted to its control-store write
COMMAND_DELAY      = 4     # beat accepted to the start or park at the engine
REFILL_PLACES      = 4     # pairs an engine can have outstanding, refill ECO
TURN_AFTER         = 3     # cycles hidden before threads 1 to 7 take a turn

SWAP_KINDS = (KIND_EXTERNAL, KIND_TRANSFER, KIND_SYSTEM, KIND_ILLEGAL)

# ------------------------------------------------------------------
# Bank policies
# ------------------------------------------------------------------

# policy              grants of one bank in one cycle
# round robin         one engine, rotating after the engine granted last
# shared              the round-robin winner and the engines after it in the rotation that
#                     ask for its pair, up to the first engine that asks for another pair
# shared by all       the round-robin winner and every engine that asks for its pair
# reuse               round robin, and one engine that asks for the pair read in the
#                     previous cycle, served from that read without a bank access
# shared and reuse    shared by all, and reuse
# random priority     one engine, the rotation starts where an LFSR points
# The RTL shares reads. The other policies are kept for comparison.
BANK_POLICIES = ("round robin", "shared", "shared by all", "reuse", "shared and reuse",
                 "random priority")
BANK_POLICY   = "shared"

LFSR_SEED = 0x01


# Eight-bit LFSR, x^8 + x^6 + x^5 + x^4 + 1, two bits a bank
def lfsr_step(value):
    feedback = ((value >> 7) ^ (value >> 5) ^ (value >> 4) ^ (value >> 3)) & 1
    return ((value << 1) | feedback) & 0xFF


# ------------------------------------------------------------------
# Workloads
# ------------------------------------------------------------------

# Loop with an external load every eighth word and a jump at its end
class SyntheticLoop:
    def __init__(self, length=32, reference_period=8, reference_position=3, threads=None):
        self.length = length
        self.reference_period = reference_period
        self.reference_position = reference_position
        self.threads = threads if threads is not None else THREADS

    def start_word(self, engine, thread):
        if thread >= self.threads:
            return None
        return (4 * thread) % self.length

    def kind(self, engine, thread, word):
        offset = word % self.length
        if offset == self.length - 1:
            return KIND_TRANSFER
        if offset % self.reference_period == self.reference_position:
            return KIND_EXTERNAL
        return KIND_ALU

    def issue(self, engine, thread, word):
        kind = self.kind(engine, thread, word)
        if kind == KIND_TRANSFER:
            return Outcome(kind, True, word - (self.length - 1), None, False)
        return Outcome(kind, False, None, None, False)


# One thread per engine, ALU instructions only
class StraightLine:
    def start_word(self, engine, thread):
        return 0 if thread == 0 else None

    def kind(self, engine, thread, word):
        return KIND_ALU

    def issue(self, engine, thread, word):
        return Outcome(KIND_ALU, False, None, None, False)


# Real code, executed by the architectural model at issue
class Program:
    def __init__(self, cluster):
        self.cluster = cluster

    def start_word(self, engine, thread):
        key = (engine, thread)
        return None if self.cluster.parked[key] else self.cluster.pc[key]

    def kind(self, engine, thread, word):
        return pec_model.classify(self.cluster.control_store[word])

    def issue(self, engine, thread, word):
        expected = self.cluster.pc[(engine, thread)]
        if word != expected:
            raise RuntimeError(f"thread {(engine, thread)} issued word {word}, model pc is {expected}")
        return self.cluster.step(engine, thread)


# ------------------------------------------------------------------
# State
# ------------------------------------------------------------------

class Thread:
    def __init__(self, number):
        self.number = number
        self.parked = True
        self.buffer = deque()
        self.pending = 0
        self.generation = 0
        self.next_fetch = 0
        self.redirect = False
        self.waiting = None
        self.ready_cycle = 0
        self.park_on_response = False
        self.stopping = False
        self.issued = 0

    def flush(self, word):
        self.buffer.clear()
        self.pending = 0
        self.generation += 1
        self.next_fetch = word
        self.redirect = True

    def ready(self, cycle):
        return (not self.parked and not self.stopping and self.waiting is None
                and cycle >= self.ready_cycle and len(self.buffer) > 0)


class Engine:
    def __init__(self, number, depth):
        self.number = number
        self.depth = depth
        self.threads = [Thread(index) for index in range(THREADS)]
        self.current = 0
        self.swapped = True
        self.issued_last = False
        self.fill_register = None
        self.fill_pointer = 0
        self.request_register = None
        self.zero_register = None
        self.in_flight = 0
        self.hidden_run = 0
        self.turn_cycle = None
        self.waiting_bank = None
        self.zero_flush_cycle = None
        self.zero_granted = None
        self.first_last = False
        self.landed = {}
        self.popped = None
        self.slots = {}
        self.slot_pointer = 0
        self.local_store_cycles = deque(maxlen=2)
        self.issued = 0
        self.held = 0


# ------------------------------------------------------------------
# Scheduler
# ------------------------------------------------------------------

class Scheduler:
    def __init__(self, workload, depth=6, memory_ready=None, start_cycle=None, trace=False,
                 bank_policy=BANK_POLICY, thread0_priority=False, thread0_refill=False,
                 rtl_timing=False):
        if depth < 2 or depth % 2:
            raise ValueError("PREFETCH_DEPTH must be even and at least 2")
        if bank_policy not in BANK_POLICIES:
            raise ValueError(f"unknown bank policy {bank_policy!r}")
        self.bank_policy = bank_policy
        self.workload = workload
        self.depth = depth
        self.thread0_priority = thread0_priority
        self.thread0_refill = thread0_refill
        self.rtl_timing = rtl_timing
        self.transfer_cycles = 7 if rtl_timing else 6
        if thread0_refill and bank_policy != "shared":
            raise ValueError("the refill ECO is modelled with shared bank reads only")
        self.memory_latency = lambda engine, thread: MEMORY_LATENCY
        self.accept_hook = None
        self.response_hook = None
        self.decoder = []
        self.held_cycles = set()
        self.yield_cycle = None
        self.yields = 0
        self.memory_ready = memory_ready if memory_ready is not None else (lambda cycle: True)
        self.engines = [Engine(number, depth) for number in range(ENGINES)]
        self.cycle = 0
        self.port_register = None
        self.merge_pointer = 0
        self.bank_pointers = [0] * BANKS
        self.class_pointers = [[0] * BANKS, [0] * BANKS]
        self.bank_reads = [None] * BANKS
        self.lfsr = LFSR_SEED
        self.responses = {}
        self.landings = {}
        self.resolutions = {}
        self.withdrawals = {}
        self.parking = []
        self.held_starts = []
        self.accepted = 0
        self.bank_conflicts = 0
        self.same_pair_waits = 0
        self.merge_waits = 0
        self.trace = [] if trace else None
        self.starts = {}
        for engine in self.engines:
            for thread in engine.threads:
                word = workload.start_word(engine.number, thread.number)
                if word is not None:
                    when = start_cycle(engine.number, thread.number) if start_cycle else 0
                    self.starts.setdefault(when, []).append((engine.number, thread.number, word))

    # --------------------------------------------------------------
    # Memory port and merge
    # --------------------------------------------------------------

    def port(self, cycle):
        if self.port_register is not None and self.memory_ready(cycle):
            engine, thread = self.port_register
            latency = self.memory_latency(engine, thread)
            self.responses.setdefault(cycle + latency, []).append((engine, thread))
            self.port_register = None
            self.accepted += 1
            if self.accept_hook is not None:
                self.accept_hook(cycle, engine, thread)

    def deliver(self, cycle):
        for engine, thread in self.responses.pop(cycle, []):
            state = self.engines[engine].threads[thread]
            state.waiting = None
            state.ready_cycle = cycle + RESPONSE_TO_READY
            if self.response_hook is not None:
                self.response_hook(cycle, engine, thread)
            if state.park_on_response:
                self.park(self.engines[engine], state)

    def merge(self, cycle):
        waiting = [engine for engine in self.engines if engine.request_register is not None
                   and engine.request_register[1] <= cycle]
        if self.port_register is not None:
            self.merge_waits += len(waiting)
            return
        if not waiting:
            return
        for offset in range(ENGINES):
            engine = self.engines[(self.merge_pointer + offset) % ENGINES]
            if engine in waiting:
                self.port_register = (engine.number, engine.request_register[0])
                engine.request_register = None
                self.merge_pointer = (engine.number + 1) % ENGINES
                self.merge_waits += len(waiting) - 1
                return

    def load_request_register(self, engine, cycle):
        if engine.request_register is not None:
            return
        for offset in range(THREADS):
            thread = (engine.slot_pointer + offset) % THREADS
            if thread in engine.slots and engine.slots[thread] <= cycle:
                del engine.slots[thread]
                engine.request_register = (thread, cycle + 1)
                engine.slot_pointer = (thread + 1) % THREADS
                return

    # --------------------------------------------------------------
    # Control store banks
    # --------------------------------------------------------------

    def arbitrate_banks(self, cycle):
        write = self.due_write(cycle)
        if self.thread0_refill:
            self.arbitrate_classes(cycle, write)
            self.lfsr = lfsr_step(self.lfsr)
            return
        requests = {}
        for engine in self.engines:
            register = engine.fill_register
            if register is not None and register["valid"] <= cycle:
                requests.setdefault(register["pair"] % BANKS, []).append(engine.number)
        if write is not None:
            self.apply_write(write)
        for bank, numbers in requests.items():
            if write is not None and write["bank"] == bank:
                self.bank_conflicts += len(numbers)
                continue
            served = self.serve_bank(bank, numbers, cycle)
            for number in served:
                engine = self.engines[number]
                self.landings.setdefault(cycle + GRANT_TO_LAND, []).append(
                    (number, engine.fill_register))
                engine.fill_register = None
                engine.in_flight += 1
            self.bank_conflicts += len(numbers) - len(served)
        self.lfsr = lfsr_step(self.lfsr)

    # --------------------------------------------------------------
    # Refill ECO at the banks
    # --------------------------------------------------------------

    # Request an engine shows the banks, and the request of threads 1 to 7 hidden behind it
    def presented(self, engine, cycle):
        zero = engine.zero_register
        if zero is not None and zero["valid"] > cycle:
            zero = None
        other = engine.fill_register
        if other is not None and other["valid"] > cycle:
            other = None
        if other is not None and engine.turn_cycle == cycle:
            return other, None
        if zero is not None:
            return zero, other
        return other, None

    # Thread 0 of every engine ahead of threads 1 to 7, each class with its own rotation.
    # A request of threads 1 to 7 hidden after a refused presentation still blocks the
    # requests behind it in its rotation, and it is never granted while hidden.
    def arbitrate_classes(self, cycle, write):
        entries = {}
        hidden = {}
        for engine in self.engines:
            shown, behind = self.presented(engine, cycle)
            hidden[engine.number] = behind
            if shown is not None:
                klass = 0 if shown["thread"] == 0 else 1
                entries.setdefault(shown["pair"] % BANKS, []).append(
                    (engine.number, klass, shown["pair"], shown))
            if behind is not None and engine.waiting_bank is not None:
                entries.setdefault(engine.waiting_bank, []).append((engine.number, 1, None, None))

        written = None
        if write is not None:
            bank = write["bank"]
            zero_pairs = [pair for _, klass, pair, register in entries.get(bank, [])
                          if klass == 0 and register is not None]
            if zero_pairs and self.yield_cycle != cycle - 1 and write["pair"] not in zero_pairs:
                self.hold_decoder(write, cycle)
                written = (bank, write["pair"])
            else:
                self.apply_write(write)

        for bank, items in entries.items():
            if write is not None and write["bank"] == bank and written is None:
                served = []
            else:
                served = self.serve_classes(bank, items, written)
            for number, register in served:
                engine = self.engines[number]
                self.landings.setdefault(cycle + GRANT_TO_LAND, []).append((number, register))
                engine.in_flight += 1
                if register is engine.zero_register:
                    engine.zero_register = None
                    engine.zero_granted = cycle
                else:
                    engine.fill_register = None
                    engine.waiting_bank = None
            granted = {number for number, _ in served}
            for number, klass, pair, register in items:
                if register is not None and number not in granted:
                    self.bank_conflicts += 1
                    if klass == 1:
                        self.engines[number].waiting_bank = bank

        for engine in self.engines:
            if hidden[engine.number] is not None:
                engine.hidden_run = min(TURN_AFTER, engine.hidden_run + 1)
            else:
                engine.hidden_run = 0

    def serve_classes(self, bank, items, written):
        orders = [[(self.class_pointers[klass][bank] + offset) % ENGINES for offset in range(ENGINES)]
                  for klass in (0, 1)]
        served = []
        for index, (number, klass, pair, register) in enumerate(items):
            if register is None or (written is not None and written == (bank, pair)):
                continue
            blocked = False
            for other, (rival, rival_class, rival_pair, _) in enumerate(items):
                if other == index or (rival_pair == pair and rival_pair is not None):
                    continue
                if rival_class < klass or (rival_class == klass and orders[klass].index(rival)
                                           < orders[klass].index(number)):
                    blocked = True
                    break
            if not blocked:
                served.append((number, klass, register))
        if served:
            winner, klass, register = min(served, key=lambda entry: (entry[1],
                                                                     orders[entry[1]].index(entry[0])))
            self.class_pointers[klass][bank] = (winner + 1) % ENGINES
        return [(number, register) for number, _, register in served]

    # --------------------------------------------------------------
    # Control-store writes
    # --------------------------------------------------------------

    # Decoder items carry their cycle, their order of acceptance and what they do. A write
    # names its word and bank, a command has no bank.
    def queue_item(self, item):
        self.decoder.append(item)

    def due_write(self, cycle):
        for item in self.decoder:
            if item["due"] == cycle and item.get("bank") is not None:
                return item
        return None

    def apply_write(self, write):
        self.decoder.remove(write)
        write["apply"]()

    # The write yields its bank for this cycle, and it and every beat accepted after it
    # move one cycle later. The decoder is not ready in the next cycle.
    def hold_decoder(self, write, cycle):
        for item in self.decoder:
            if item["order"] >= write["order"]:
                item["due"] += 1
        self.yield_cycle = cycle
        self.yields += 1
        self.held_cycles.add(cycle + 1)

    def cfg_ready(self, cycle):
        return cycle not in self.held_cycles

    def apply_commands(self, cycle):
        due = [item for item in self.decoder if item["due"] == cycle and item.get("bank") is None]
        for item in sorted(due, key=lambda entry: entry["order"]):
            self.decoder.remove(item)
            item["apply"]()

    # Engines granted by one bank in this cycle, by the bank policy of the table above.
    # The read of the previous cycle can serve one engine besides the bank's own grant.
    def serve_bank(self, bank, numbers, cycle):
        pair_of = {number: self.engines[number].fill_register["pair"] for number in numbers}
        if self.bank_policy == "random priority":
            first = (self.lfsr >> (2 * bank)) & 3
        else:
            first = self.bank_pointers[bank]
        order = [(first + offset) % ENGINES for offset in range(ENGINES)]
        served = []
        held = self.bank_reads[bank]
        if self.bank_policy in ("reuse", "shared and reuse") and held and held[1] == cycle - 1:
            for number in order:
                if number in numbers and pair_of[number] == held[0]:
                    served.append(number)
                    break
        others = [number for number in order if number in numbers and number not in served]
        if not others:
            return served
        winner = others[0]
        if self.bank_policy == "shared":
            for number in others:
                if pair_of[number] != pair_of[winner]:
                    break
                served.append(number)
        elif self.bank_policy in ("shared by all", "shared and reuse"):
            served += [number for number in others if pair_of[number] == pair_of[winner]]
        else:
            served.append(winner)
        self.same_pair_waits += sum(1 for number in others
                                    if number not in served and pair_of[number] == pair_of[winner])
        self.bank_pointers[bank] = (winner + 1) % ENGINES
        self.bank_reads[bank] = (pair_of[winner], cycle)
        return served

    def land(self, cycle):
        for number, register in self.landings.pop(cycle, []):
            self.engines[number].in_flight -= 1
            landed = self.engines[number].landed
            self.engines[number].landed = {cycle: landed.get(cycle, 0) + 1,
                                           (cycle, register["thread"]): True}
            thread = self.engines[number].threads[register["thread"]]
            if register["generation"] != thread.generation or thread.parked:
                continue
            thread.pending -= len(register["words"])
            thread.buffer.extend(register["words"])

    # A request stays in the engine's register until granted, even after its thread has
    # flushed, because a presented request is never withdrawn. Its pair is dropped on landing.
    def select_refill(self, engine, cycle):
        if self.thread0_refill:
            self.select_refill_classes(engine, cycle)
            return
        if engine.fill_register is not None:
            return
        chosen = self.choose_refill(engine, range(THREADS))
        if chosen is None:
            return
        engine.fill_register = self.refill_request(chosen, cycle)
        engine.fill_pointer = (chosen.number + 1) % THREADS

    # In RTL timing the pop of this cycle frees no place while a local store is in RF or
    # EX, because the RTL offers the pop to the refill only when no such store can hold it.
    def wants_pair(self, engine, thread):
        held = len(thread.buffer) + thread.pending
        if (self.rtl_timing and engine.popped == (self.cycle, thread.number)
                and any(1 <= self.cycle - when <= 2 for when in engine.local_store_cycles)):
            held += 1
        return not thread.parked and not thread.stopping and (thread.redirect
                                                              or held + 2 <= engine.depth)

    # In RTL timing a first pair is not chosen twice in a row while another pair is wanted.
    def choose_refill(self, engine, numbers):
        order = [engine.threads[(engine.fill_pointer + offset) % THREADS] for offset in range(THREADS)]
        first = plain = None
        for thread in order:
            if thread.number not in numbers or thread.parked or thread.stopping:
                continue
            if thread.redirect:
                first = first or thread
            elif plain is None and self.wants_pair(engine, thread):
                plain = thread
            if first is not None and (plain is not None or not self.rtl_timing):
                break
        if first is not None and not (self.rtl_timing and engine.first_last and plain is not None):
            engine.first_last = True
            return first
        engine.first_last = False
        return plain

    def refill_request(self, thread, cycle):
        word = thread.next_fetch
        pair = word >> 1
        words = [word] if word & 1 else [word, (word + 1) % STORE_WORDS]
        thread.pending += len(words)
        thread.next_fetch = (2 * pair + 2) % STORE_WORDS
        thread.redirect = False
        return {"thread": thread.number, "pair": pair, "words": words,
                "generation": thread.generation, "valid": cycle + 1}

    # Thread 0's register loads whenever a place is free. The register of threads 1 to 7
    # leaves the last place to thread 0 while thread 0 wants a pair.
    def select_refill_classes(self, engine, cycle):
        if self.rtl_timing:
            self.select_refill_rtl(engine, cycle)
            return
        zero = engine.threads[0]
        places = (engine.in_flight + (engine.fill_register is not None)
                  + (engine.zero_register is not None))
        if engine.zero_register is None and places < REFILL_PLACES and self.wants_pair(engine, zero):
            engine.zero_register = self.refill_request(zero, cycle)
            places += 1
            if engine.zero_granted == cycle and engine.hidden_run >= TURN_AFTER:
                engine.turn_cycle = cycle + 1
        if engine.fill_register is not None or places >= REFILL_PLACES:
            return
        if self.wants_pair(engine, zero) and places + 1 >= REFILL_PLACES:
            return
        chosen = self.choose_refill(engine, range(1, THREADS))
        if chosen is None:
            return
        engine.fill_register = self.refill_request(chosen, cycle)
        engine.fill_pointer = (chosen.number + 1) % THREADS

    # The RTL counts the places at the start of the cycle, so a pair that lands in it
    # still holds its place, and both registers decide on that one count.
    def select_refill_rtl(self, engine, cycle):
        zero = engine.threads[0]
        wants = self.wants_pair(engine, zero)
        places = (engine.in_flight + engine.landed.get(cycle, 0) + (engine.fill_register is not None)
                  + (engine.zero_register is not None))
        if (engine.zero_register is None and wants and places < REFILL_PLACES
                and engine.zero_flush_cycle != cycle):
            engine.zero_register = self.refill_request(zero, cycle)
            if engine.zero_granted == cycle and engine.hidden_run >= TURN_AFTER:
                engine.turn_cycle = cycle + 1
        if engine.fill_register is not None or places >= REFILL_PLACES - (1 if wants else 0):
            return
        chosen = self.choose_refill(engine, range(1, THREADS))
        if chosen is not None:
            engine.fill_register = self.refill_request(chosen, cycle)
            engine.fill_pointer = (chosen.number + 1) % THREADS

    # --------------------------------------------------------------
    # Issue
    # --------------------------------------------------------------

    # The cycle after a swap excludes the swapping thread even if it is ready again. With
    # thread-0 priority, thread 0 wins every other pick in which it is ready, and the round
    # robin turns over threads 1 to 7 from the place where thread 0 interrupted it.
    def pick(self, engine, cycle):
        if self.thread0_priority and self.rtl_timing:
            return self.pick_rtl(engine, cycle)
        current, swapped, issued_last = engine.current, engine.swapped, engine.issued_last
        if self.thread0_priority:
            own_swap = current == 0 and swapped and issued_last
            if current == 0:
                current, swapped = getattr(engine, "rotation", (0, True))
                issued_last = False
            else:
                engine.rotation = (current, swapped)
            if engine.threads[0].ready(cycle) and not own_swap:
                return engine.threads[0]
        return self.round_robin(engine, cycle, current, swapped, issued_last)

    def round_robin(self, engine, cycle, current, swapped, issued_last):
        thread = engine.threads[current]
        if not swapped and thread.ready(cycle) and not (self.thread0_priority and current == 0):
            return thread
        for offset in range(1, THREADS + 1):
            number = (current + offset) % THREADS
            if offset == THREADS and issued_last:
                break
            if self.thread0_priority and number == 0:
                continue
            if engine.threads[number].ready(cycle):
                return engine.threads[number]
        return None

    # In RTL timing the round-robin candidate goes on as the RTL's does while thread 0
    # holds the pick. It stays on its thread while that thread stays ready, and otherwise
    # passes to the next ready thread after it, so a swap just before thread 0 took the
    # pick is forgotten. A candidate that is not ready issues nothing when thread 0 leaves.
    def pick_rtl(self, engine, cycle):
        zero = engine.threads[0]
        if engine.current == 0:
            own_swap = engine.swapped and engine.issued_last
            thread, valid = self.follow_rotation(engine, cycle)
        else:
            own_swap = False
            chosen = self.round_robin(engine, cycle, engine.current, engine.swapped,
                                      engine.issued_last)
            thread, valid = (chosen.number, True) if chosen else (engine.current, False)
        engine.rotation = (thread, valid)
        if zero.ready(cycle) and not own_swap:
            return zero
        return engine.threads[thread] if valid else None

    def follow_rotation(self, engine, cycle):
        thread, valid = getattr(engine, "rotation", (0, False))
        if valid and engine.threads[thread].ready(cycle):
            return thread, True
        for offset in range(1, THREADS):
            number = (thread + offset) % THREADS
            if number and engine.threads[number].ready(cycle):
                return number, True
        return thread, thread != 0 and engine.threads[thread].ready(cycle)

    def park(self, engine, thread):
        thread.parked = True
        thread.waiting = None
        thread.buffer.clear()
        thread.pending = 0
        thread.generation += 1
        thread.redirect = False
        engine.slots.pop(thread.number, None)

    def issue(self, engine, cycle):
        thread = self.pick(engine, cycle)
        if thread is None:
            engine.issued_last = False
            return
        word = thread.buffer[0]
        kind = self.workload.kind(engine.number, thread.number, word)
        if kind == KIND_LOCAL_LOAD and any(cycle - when <= 2 for when in engine.local_store_cycles):
            engine.current = thread.number
            engine.swapped = False
            engine.issued_last = False
            engine.held += 1
            return

        thread.buffer.popleft()
        engine.popped = (cycle, thread.number)
        outcome = self.workload.issue(engine.number, thread.number, word)
        engine.issued += 1
        thread.issued += 1
        if self.trace is not None:
            self.trace.append((cycle, engine.number, thread.number, word, outcome.kind))
        engine.current = thread.number
        engine.issued_last = True
        engine.swapped = outcome.kind in SWAP_KINDS or not thread.buffer

        if outcome.kind == KIND_LOCAL_STORE:
            engine.local_store_cycles.append(cycle)
        elif outcome.kind == KIND_EXTERNAL:
            thread.waiting = "memory"
            thread.park_on_response = outcome.parked
            engine.slots[thread.number] = cycle + SLOT_DELAY
        elif outcome.kind == KIND_TRANSFER:
            thread.waiting = "resolve"
            delay = RESOLVE_DELAY + (self.transfer_cycles - 6 if outcome.taken else 0)
            # the RTL flushes thread 0's request a cycle before the buffer takes the target
            if self.thread0_refill and self.rtl_timing and outcome.taken and thread.number == 0:
                self.withdrawals.setdefault(cycle + RESOLVE_DELAY, []).append(engine.number)
            self.resolutions.setdefault(cycle + delay, []).append(
                (engine.number, thread.number, outcome))
        elif outcome.kind in (KIND_SYSTEM, KIND_ILLEGAL):
            if self.rtl_timing:
                self.parking.append((engine, thread))
            else:
                self.park(engine, thread)

    def resolve(self, cycle):
        for number, index, outcome in self.resolutions.pop(cycle, []):
            engine = self.engines[number]
            thread = engine.threads[index]
            if thread.parked:
                continue
            thread.waiting = None
            if outcome.parked:
                self.park(engine, thread)
            elif outcome.taken:
                thread.flush(outcome.target)
                if self.thread0_refill and index == 0 and not self.rtl_timing:
                    engine.zero_register = None
        for number in self.withdrawals.pop(cycle, []):
            engine = self.engines[number]
            engine.zero_register = None
            engine.zero_flush_cycle = cycle

    # --------------------------------------------------------------
    # Cycle loop
    # --------------------------------------------------------------

    # In RTL timing a start parks a running thread first, and the start is applied in a
    # later cycle once the thread waits for nothing and has no pair requested or in
    # flight, as the RTL completes a park only then. The thread issues nothing meanwhile.
    def start(self, engine, thread, word):
        state = self.engines[engine].threads[thread]
        if self.rtl_timing and not state.parked and not state.stopping:
            state.stopping = True
            self.held_starts.append((engine, thread, word))
            return
        if self.rtl_timing and (self.pairs_owed(self.engines[engine], thread)
                                or (state.stopping and state.waiting is not None)):
            self.held_starts.append((engine, thread, word))
            return
        state.stopping = False
        state.parked = False
        state.waiting = None
        state.flush(word)

    # A pair holds its place in the return queue until the cycle after it lands.
    def pairs_owed(self, engine, thread):
        if engine.landed.get((self.cycle - 1, thread)):
            return True
        registers = (engine.fill_register, engine.zero_register)
        if any(register is not None and register["thread"] == thread for register in registers):
            return True
        return any(number == engine.number and register["thread"] == thread
                   for landings in self.landings.values() for number, register in landings)

    def step(self):
        cycle = self.cycle
        held, self.held_starts = self.held_starts, []
        for engine, thread, word in held:
            self.start(engine, thread, word)
        for engine, thread, word in self.starts.pop(cycle, []):
            self.start(engine, thread, word)
        if self.decoder:
            self.apply_commands(cycle)
        self.port(cycle)
        self.deliver(cycle)
        self.merge(cycle)
        self.arbitrate_banks(cycle)
        for engine in self.engines:
            self.issue(engine, cycle)
        self.resolve(cycle)
        self.land(cycle)
        for engine in self.engines:
            self.load_request_register(engine, cycle)
            self.select_refill(engine, cycle)

        # in RTL timing a thread that parks itself can still load a pair in that cycle
        for engine, thread in self.parking:
            self.park(engine, thread)
        self.parking = []
        self.cycle += 1

    def busy(self):
        if (self.responses or self.landings or self.resolutions or self.port_register or self.starts
                or self.decoder or self.held_starts):
            return True
        return any(not thread.parked for engine in self.engines for thread in engine.threads)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_to_end(self, limit=10**6):
        while self.busy() and self.cycle < limit:
            self.step()
        return self.cycle

    def issued(self):
        return [engine.issued for engine in self.engines]


# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

WARMUP   = 2000
GATE_IPC = 0.92


def measure(workload, depth, warmup=WARMUP, cycles=20000, start_cycle=None, bank_policy=BANK_POLICY,
            **options):
    scheduler = Scheduler(workload, depth, start_cycle=start_cycle, bank_policy=bank_policy, **options)
    scheduler.run(warmup)
    before = scheduler.issued()
    scheduler.run(cycles)
    after = scheduler.issued()
    rates = [(late - early) / cycles for early, late in zip(before, after)]
    return rates, scheduler


BENCH_LOOP = """
loop:
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    lw   t0, 0(s0)
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    addi t4, t4, 1
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    lw   t0, 4(s0)
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    addi t4, t4, 1
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    lw   t0, 8(s0)
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    addi t4, t4, 1
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    lw   t0, 12(s0)
    addi t1, t1, 1
    addi t2, t2, 1
    addi t3, t3, 1
    j    loop
"""


def bench_program():
    cluster = pec_model.Cluster()
    cluster.load(0, pec_asm.assemble(BENCH_LOOP, 0))
    entry = 64
    for engine in range(ENGINES):
        for thread in range(THREADS):
            base = 0x10000 + 0x100 * (engine * THREADS + thread)
            start = (4 * thread) % 32
            prologue = pec_asm.assemble(f"li s0, {base}\nj {start * 4}", entry)
            cluster.load(entry, prologue)
            cluster.start(engine, thread, entry)
            entry += len(prologue) + 1
    return Program(cluster)


def engine_order(engine, thread):
    return THREADS * engine + thread


def thread_order(engine, thread):
    return ENGINES * thread + engine


# Thread order with the engines reversed: thread t of engine 3 first, engine 0 last
def thread_order_engines_reversed(engine, thread):
    return ENGINES * thread + ENGINES - 1 - engine


# Thread order with the threads reversed: thread 7 of engines 0 to 3 first, thread 0 last
def thread_order_threads_reversed(engine, thread):
    return ENGINES * (THREADS - 1 - thread) + engine


# All engines at once: thread t of the four engines in cycle t
def same_cycle_order(engine, thread):
    return thread


def random_phases(seed, spread=300):
    generator = random.Random(seed)
    phases = {(engine, thread): generator.randrange(spread)
              for engine in range(ENGINES) for thread in range(THREADS)}
    return lambda engine, thread: phases[(engine, thread)]


def table_rows(cycles, seeds):
    rows = []
    for depth in (2, 4, 6):
        rows += start_order_rows(depth, cycles, seeds)
    rates, _ = measure(bench_program(), 6, cycles=cycles, start_cycle=engine_order)
    rows.append(("bench as RV32I code", 6, rates, min(rates)))
    for depth in (2, 4, 6):
        rates, _ = measure(StraightLine(), depth, cycles=cycles)
        rows.append(("one thread, straight line", depth, rates, min(rates)))
    return rows


def start_order_rows(depth, cycles, seeds, bank_policy=BANK_POLICY, label="bench"):
    rows = []
    rates, _ = measure(SyntheticLoop(), depth, cycles=cycles, start_cycle=engine_order,
                       bank_policy=bank_policy)
    rows.append((f"{label}, engine-order start", depth, rates, min(rates)))
    runs = [measure(SyntheticLoop(), depth, cycles=cycles, start_cycle=random_phases(seed),
                    bank_policy=bank_policy)[0]
            for seed in range(seeds)]
    means = [sum(run[engine] for run in runs) / seeds for engine in range(ENGINES)]
    rows.append((f"{label}, {seeds} random phases", depth, means, min(min(run) for run in runs)))
    rates, _ = measure(SyntheticLoop(), depth, cycles=cycles, start_cycle=thread_order,
                       bank_policy=bank_policy)
    rows.append((f"{label}, thread-order start", depth, rates, min(rates)))
    return rows


# Every bank policy on the bench workload at the chosen depth
def policy_rows(cycles, seeds):
    rows = []
    for bank_policy in BANK_POLICIES:
        rows += start_order_rows(6, cycles, seeds, bank_policy, label=bank_policy)
    return rows


# Refill requests of the four engines on the bench workload, one line a cycle. A request is
# thread and pair, and a star marks a grant.
def bank_trace(bank_policy, start_cycle, first, count, cycles=20000):
    scheduler = Scheduler(SyntheticLoop(), 6, start_cycle=start_cycle, bank_policy=bank_policy)
    scheduler.run(first)
    for _ in range(count):
        registers = [engine.fill_register if engine.fill_register is not None
                     and engine.fill_register["valid"] <= scheduler.cycle else None
                     for engine in scheduler.engines]
        cycle = scheduler.cycle
        scheduler.step()
        cells = []
        for engine, register in zip(scheduler.engines, registers):
            if register is None:
                cells.append(" " * 16)
                continue
            mark = "*" if engine.fill_register is not register else " "
            pair = register["pair"]
            cells.append(f"t{register['thread']} p{pair:<4} b{pair % BANKS}{mark}".ljust(16))
        print(f"{cycle:>6}  " + "  ".join(cells))
    scheduler = Scheduler(SyntheticLoop(), 6, start_cycle=start_cycle, bank_policy=bank_policy)
    scheduler.run(WARMUP)
    issued = sum(scheduler.issued())
    conflicts, same_pair = scheduler.bank_conflicts, scheduler.same_pair_waits
    scheduler.run(cycles)
    print(f"per cycle over {cycles} cycles after {WARMUP}: "
          f"{(sum(scheduler.issued()) - issued) / cycles:.3f} issues, "
          f"{(scheduler.bank_conflicts - conflicts) / cycles:.3f} requests waiting, "
          f"{(scheduler.same_pair_waits - same_pair) / cycles:.3f} of them for the pair just granted")


def main():
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "trace":
        bank_policy = arguments[1] if len(arguments) > 1 else BANK_POLICY
        order = arguments[2] if len(arguments) > 2 else "thread"
        start_cycle = {"engine": engine_order, "thread": thread_order}[order]
        first = int(arguments[3]) if len(arguments) > 3 else 3000
        count = int(arguments[4]) if len(arguments) > 4 else 16
        bank_trace(bank_policy, start_cycle, first, count)
        return
    rows = table_rows
    if arguments and arguments[0] == "policies":
        rows = policy_rows
        arguments = arguments[1:]
    cycles = int(arguments[0]) if len(arguments) > 0 else 20000
    seeds = int(arguments[1]) if len(arguments) > 1 else 8
    print(f"{'case':<40} {'depth':>5}  {'IPC engine 0 to 3':<27} {'mean':>6} {'worst':>6} {'MIPS':>6}")
    for name, depth, rates, worst in rows(cycles, seeds):
        mean = sum(rates) / len(rates)
        engines = " ".join(f"{rate:.3f}" for rate in rates)
        print(f"{name:<40} {depth:>5}  {engines:<27} {mean:>6.3f} {worst:>6.3f} "
              f"{mean * ENGINES * CLOCK_MHZ:>6.0f}")
    print(f"gate {GATE_IPC} per engine ({GATE_IPC * ENGINES * CLOCK_MHZ:.0f} MIPS), "
          f"{cycles} cycles measured after {WARMUP} cycles of warm-up")


if __name__ == "__main__":
    main()
