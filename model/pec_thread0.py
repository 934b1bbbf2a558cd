# ------------------------------------------------------------------
# pec_thread0.py  thread-0 priority, throughput and waits
# ------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pec_sched import (CLOCK_MHZ, ENGINES, THREADS, WARMUP, Scheduler, StraightLine,
                       SyntheticLoop, bench_program, engine_order, random_phases,
                       thread_order)

DEPTH = 6

# rule     design
# off      closed, round robin alone
# pick     thread-0 ECO, thread 0 picked when ready
# refill   both ECOs, thread 0's refill pairs ahead of other refills as well
RULES = {
    "off":    dict(thread0_priority=False, thread0_refill=False),
    "pick":   dict(thread0_priority=True, thread0_refill=False),
    "refill": dict(thread0_priority=True, thread0_refill=True),
}


# Thread 0 runs one workload, threads 1 to 7 another
class Split:
    def __init__(self, first, others):
        self.first = first
        self.others = others

    def part(self, thread):
        return self.first if thread == 0 else self.others

    def start_word(self, engine, thread):
        return self.part(thread).start_word(engine, thread)

    def kind(self, engine, thread, word):
        return self.part(thread).kind(engine, thread, word)

    def issue(self, engine, thread, word):
        return self.part(thread).issue(engine, thread, word)


# Counts, per thread, the cycles in a row in which it was ready and not picked
class WaitScheduler(Scheduler):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.streak = {}
        self.longest = {}

    def pick(self, engine, cycle):
        chosen = super().pick(engine, cycle)
        for thread in engine.threads:
            key = (engine.number, thread.number)
            if thread is not chosen and thread.ready(cycle):
                self.streak[key] = self.streak.get(key, 0) + 1
                self.longest[key] = max(self.longest.get(key, 0), self.streak[key])
            else:
                self.streak[key] = 0
        return chosen


def measure(workload, rule, start_cycle=None, cycles=20000):
    scheduler = WaitScheduler(workload, DEPTH, start_cycle=start_cycle, **RULES[rule])
    scheduler.run(WARMUP)
    before = scheduler.issued()
    first_before = sum(engine.threads[0].issued for engine in scheduler.engines)
    scheduler.longest = {}
    scheduler.run(cycles)
    after = scheduler.issued()
    rates = [(late - early) / cycles for early, late in zip(before, after)]
    first = sum(engine.threads[0].issued for engine in scheduler.engines) - first_before
    share = first / max(1, sum(after) - sum(before))
    others = max((scheduler.longest.get((engine, thread), 0)
                  for engine in range(ENGINES) for thread in range(1, THREADS)), default=0)
    own = max((scheduler.longest.get((engine, 0), 0) for engine in range(ENGINES)), default=0)
    return rates, share, others, own


def cases(cycles, seeds):
    plain = SyntheticLoop()
    no_loads = SyntheticLoop(reference_period=64, reference_position=63)
    yield "bench, engine-order start", lambda: (plain, engine_order), 1
    yield "bench, thread-order start", lambda: (plain, thread_order), 1
    yield f"bench, {seeds} random phases", None, seeds
    yield "bench as RV32I code", lambda: (bench_program(), engine_order), 1
    yield "thread 0 loop without loads", lambda: (Split(no_loads, plain), engine_order), 1
    yield "thread 0 straight line", lambda: (Split(StraightLine(), plain), engine_order), 1


def rows(cycles, seeds):
    for name, setup, runs in cases(cycles, seeds):
        for rule in RULES:
            results = []
            for seed in range(runs):
                if setup is None:
                    workload, start_cycle = SyntheticLoop(), random_phases(seed)
                else:
                    workload, start_cycle = setup()
                results.append(measure(workload, rule, start_cycle, cycles))
            rates = [sum(result[0][engine] for result in results) / runs for engine in range(ENGINES)]
            share = sum(result[1] for result in results) / runs
            others = max(result[2] for result in results)
            own = max(result[3] for result in results)
            yield name, rule, rates, share, others, own


def main():
    cycles = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    seeds = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    print(f"{'case':<30} {'rule':<6} {'IPC engine 0 to 3':<27} {'mean':>6} {'MIPS':>5} "
          f"{'t0 share':>8} {'wait 1-7':>8} {'wait t0':>7}")
    for name, rule, rates, share, others, own in rows(cycles, seeds):
        mean = sum(rates) / len(rates)
        engines = " ".join(f"{rate:.3f}" for rate in rates)
        print(f"{name:<30} {rule:<6} {engines:<27} {mean:>6.3f} "
              f"{mean * ENGINES * CLOCK_MHZ:>5.0f} {share:>8.3f} {others:>8} {own:>7}")
    print(f"depth {DEPTH}, {cycles} cycles measured after {WARMUP} cycles of warm-up, "
          f"waits in cycles while ready and not picked")


if __name__ == "__main__":
    main()
