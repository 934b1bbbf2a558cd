======================================================
M3: Mutant run after the start-order and refill probes
======================================================

After record M2 the testbench gained the three start orders of the
``workload`` run, the refill loop and held-start probes of the ``lone`` run,
held starts on every thread and every entry of the engine's return queue, and
the idle reset of the ``reset`` run (*pec_cluster specification*, section 12).
The mutant run below was made with ``signoff run signoff/pec_cluster.toml
--only bench,mutants`` on the RTL and testbench of commit ``6d39a18``, in 4
min 16 s.

============================  ======================
Item                          Result
============================  ======================
bench                         14 of 14 items passed
mutants over all modules      28 of 30 caught
mutants in control logic      20 of 20 caught
============================  ======================

Three mutants were set aside by the check's own rule and redrawn. The figure
over all modules lies two above the bar of 26.


1. What kills which
===================

The mutants that survived record M2, or the run on the testbench of commit
``842ba62`` that came before this one, are listed below. Besides the sign-off
run, each was made by hand in a copy of the RTL, in all four engines, and run
through every run of the testbench of commit ``97d0fbc`` (``make sim`` with
``SIM_RTL_FILES`` pointing at the copy). The table gives the runs that failed
and their first error.

====================================  ===============  ==========================================
Mutant                                Survived         Fails
====================================  ===============  ==========================================
``refill_outstanding``: the match of  M2, and the run  ``lone``: a held start took effect 2
a return-queue entry's thread stuck   on ``842ba62``   cycles before the refill pair in flight
at 0                                  (mutant 93)      had landed
``refill_outstanding``: the value     M2               ``lone``: the same
set by a return-queue entry stuck
at 0
``urgent_wins``: ``|plain_only``      the run on       ``local`` and ``lone``: watchdog, a
inverted, so a first pair goes first  ``842ba62``      thread starved of refills
twice in a row                        (mutant 23)
``refill_busy``: the return-queue     M2               none; not drawn in this run, and the
term stuck at 0                                        argument of M2 stands: any running
                                                       thread already holds the busy bit
``free_swap`` stuck at 0              M2, and here     none (mutant 2, section 2)
(mutant 2)
reset term of the root clock gate's   M2, and here     none (mutant 14, section 2)
enable inverted (mutant 14)
====================================  ===============  ==========================================

The held starts of the ``lone`` run catch both stuck terms in the refill
accounting: with either, a park completes while the thread's last pair is in
flight, and the held start issues before that pair could have landed. On the
testbench of ``842ba62`` the starts that give every thread its data base were
still queued when the first reset came, and their refills shifted the return
queue, so on the top with shared reads one thread met only three of the four
entries. Commit ``6d39a18`` waits for those beats and refills before each
reset, so every thread meets every entry.


2. Survivors
============

Two mutants survive, both in engine 2. Neither changes a request, its data or
the memory at the ports.

Mutant 2, ``free_swap`` in the issue stage with the compare ``swap_thread_q
== t`` stuck at 0. ``free_swap`` tells the refill pick that the swap
candidate pops an entry in the issue cycle, so that a thread issuing in the
cycle after a swap requests its next pair in the cycle in which its pop frees
one (*pec_cluster specification*, section 6.7). With the mutant the pick sees
that pop one cycle later, through the buffer count, and the request follows
one cycle later. The pair, its place in the return queue and the instructions
are the same. The pop matters only when all three pairs of the thread are held
or in flight, so the thread still holds or awaits two pairs, four
instructions, which it issues in the four cycles after the pop at the
earliest. A pair picked in the cycle after the pop can issue its first
instruction four cycles later (section 11), in the fifth cycle after the pop,
which is in time. The thread therefore loses an issue cycle only when refills
of other threads hold the request back, and then the difference is one of
timing alone. The interface gives no exact cycle for such a thread, only
earliest ones, and the testbench times issue exactly only where one thread
runs per engine (``lone``, the refill probes), where no swap candidate issues,
or measures throughput against its bar.

Mutant 14, the reset term of the root clock gate's enable inverted. The
counter that reset sets holds the gate open through reset and two cycles
after it, so the term adds nothing in reset. Outside reset the inverted term
holds the gate open, and the engine runs ungated, which changes its idle
power and no value at the ports. The argument is given with the clock gates
in *pec_cluster specification*, section 6.10.

Hand-made copies of both mutants, in all four engines, pass every run of the
testbench of commit ``97d0fbc``.
