===========================
pec_cluster reference model
===========================

1. Design
---------

The reference model describes the cluster at two levels. The architectural model
(``model/pec_model.py``) holds the control store, the configuration decoder, four engines of
eight threads with their registers and local memories, and the external memory. It executes one
instruction at a time and records every external request of every thread in program order. The
testbench compares the cluster's memory requests and the final memory contents against it. The
scheduler (``model/pec_sched.py``) adds the timing of one engine and of the shared top at cycle
level, and gives the instructions per cycle that the throughput target is checked against. A small
RV32I assembler (``model/pec_asm.py``) builds test programs for both, ``model/pec_thread0.py``
measures the pick of the thread-0 ECO (section 5), and ``model/pec_bench.py`` replays the
testbench's case files on the scheduler (section 6). All of them use the Python 3.11 standard
library only.

2. Architectural model
----------------------

2.1 Interface
~~~~~~~~~~~~~

The testbench builds on the interface below, which is kept stable.

================================================ =====================================================
Name                                             Use
================================================ =====================================================
``assemble(text, origin_word=0)``                32-bit words, labels resolve to ``origin_word*4`` plus offset
``beats_load(start_word, words)``                beats ``(first, last, word)`` of one load packet
``beats_start(engine, thread, pc_word)``         one start beat
``beats_park(engine, thread)``                   one park beat
``Cluster(memory=None, status=None)``            ``memory``: word address to value, ``status``: request to status
``Cluster.config(beats)``                        applies beats in order (tuples or 34-bit integers)
``Cluster.run(max_instructions=10**6)``          runs every started thread until it parks, returns the count
``Cluster.step(engine, thread)``                 one instruction of one thread, returns its outcome
``Cluster.park(engine, thread)``                 park command at an instruction boundary
``Cluster.start(engine, thread, pc_word)``       start command at an instruction boundary
``Cluster.reset()``                              parks every thread and resets the decoder
``Cluster.requests[(engine, thread)]``           ``Request(write, size, addr, wdata)`` in program order
``Cluster.memory``                               external memory after the run
``Cluster.retired``, ``parked``, ``pc``          per thread, keyed by ``(engine, thread)``
``Cluster.registers``, ``local``                 register files and local memories
================================================ =====================================================

2.2 Execution
~~~~~~~~~~~~~

``run`` interleaves the started threads in a fixed round robin, one instruction each, engine 0
thread 0 first. Test programs keep the data of their threads apart, so the interleaving does not
change the result. An external reference is complete within its instruction: the request is
recorded, the status function is called with it, and load data is taken from the aligned word
that holds the address. Lane selection, sign extension, store replication and the local-memory
rule follow the specification.

The model assigns values to a few quantities that the ports never show. They are listed below so
that the testbench does not compare them by mistake.

========================= ==================================================================
Quantity                  Model value
========================= ==================================================================
Load request ``wdata``    0 (compare ``wdata`` only when ``write`` is 1)
``pc`` after a park       the parking instruction for ECALL, EBREAK, an illegal instruction
                          or a misaligned target, the next instruction after an error
                          status or a park command
``retired``               every issued instruction, including the one that parks its thread
Registers, local memory   0 after construction, kept by ``start`` and ``reset``
========================= ==================================================================

2.3 Memory conventions
~~~~~~~~~~~~~~~~~~~~~~

The memory that answers the cluster is outside the specification, so the model fixes its
behaviour. A store that receives status 0 writes its lanes (byte: ``addr[1:0]``, half:
``addr[1]``, word: all four). A store that receives a nonzero status leaves memory unchanged. A
load that receives a nonzero status returns the memory word as it is. The testbench memory must
behave the same way wherever the final memory contents are compared.

2.4 Commands
~~~~~~~~~~~~

``park`` and ``start`` act at an instruction boundary, where no reference or refill is
outstanding. A park therefore completes at once, and a start to a running thread only sets its PC.
Commands that arrive in the cluster while a reference is outstanding are applied to the model in
arrival order after the instruction that made the reference (``step``). Park, start and park then
leave the thread parked, and of two starts the later one wins, as the specification requires.

3. Scheduler
------------

3.1 Timing
~~~~~~~~~~

The scheduler moves instructions through the engine and the top with the latencies below. They
reproduce the plan's 46-cycle round trip, three-cycle refill loop and six-cycle taken transfer.
Section 6.3 lists the points at which the RTL's timing differs.

============================================ ======== ==================================================
Step                                         Cycles   Notes
============================================ ======== ==================================================
Issue to request slot                        2        RF and EX
Slot to engine request register              1        round robin over the eight slots
Engine register to cluster request register  1        merge, round robin over engines, one per cycle
Acceptance to response                       40       memory accepts one request per cycle
Response to next issue of the thread         2        delivery to the engine, write and wake
Refill request register to bank grant        1        one request per engine, round robin per bank,
                                                      shared reads (section 3.2)
Grant to pair in the prefetch buffer         2        bank read, return multiplexer
Issue of a transfer to its resolution        2        not taken: thread ready in the next cycle
============================================ ======== ==================================================

3.2 Issue and refill rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

The current thread keeps issuing until it reaches a swap point. The next thread is then the first
ready thread in round robin after it, taken from state one cycle ahead, so a swap costs no cycle.
In the cycle after a swap the swapping thread is excluded even if it is ready again. A thread
requests the next aligned pair whenever its buffer has two free entries counting pairs in flight,
which is the plan's rule in the issue cycle that frees them. A thread whose taken transfer or start
waits for its first pair is served first. A taken transfer flushes the buffer at resolution, and
pairs still in flight for it are dropped when they land. A request in the engine's refill register
is not withdrawn. A local load is held while a local store is in RF or EX.

Each bank grants the first requesting engine in round robin after the engine it granted last. The
engines that follow it in the rotation and ask for the same pair are granted with it and take the
one read, up to the first engine that asks the bank for another pair. The scheduler's
``bank_policy`` selects this rule (``"shared"``, the RTL) or one of the rules compared in
section 4.2.

3.3 Workloads
~~~~~~~~~~~~~

The bench workload runs all 32 threads in one 32-word loop at control-store word 0, with an
external load at loop words 3, 11, 19 and 27 and a jump back at word 31. Thread ``t`` enters at
loop word ``4t``. Because the workload is periodic, the result depends on the cycles in which the
threads start. Three start orders are measured: engine order (one start packet per cycle, engine
0 threads 0 to 7 first), thread order (thread 0 of engines 0 to 3 first) and eight sets of random
start cycles spread over 300 cycles. The same loop is also run as RV32I code through the
architectural model. The lone-thread case runs thread 0 of every engine through ALU instructions.

4. Results
----------

The table below was produced by ``python3 model/pec_sched.py`` (20,000 cycles after 2,000 cycles
of warm-up) with shared bank reads. MIPS is the mean over engines times four engines at 133.33
MHz. The gate is 0.92 instructions per cycle per engine (491 MIPS), the requirement 480 MIPS.

=========================== ===== ============================= ===== ===== ====
Case                        Depth IPC of engines 0 to 3         Mean  Worst MIPS
=========================== ===== ============================= ===== ===== ====
Bench, engine-order start   2     0.932 0.938 0.932 0.929       0.933 0.929 497
Bench, 8 random phases      2     0.924 0.924 0.923 0.923       0.923 0.919 492
Bench, thread-order start   2     0.924 0.928 0.937 0.928       0.929 0.924 495
Bench, engine-order start   4     0.980 0.964 0.977 0.975       0.974 0.964 519
Bench, 8 random phases      4     0.973 0.976 0.976 0.976       0.975 0.952 520
Bench, thread-order start   4     0.979 0.977 0.975 0.976       0.977 0.975 521
Bench, engine-order start   6     0.948 0.939 0.944 0.943       0.944 0.939 503
Bench, 8 random phases      6     0.946 0.947 0.945 0.947       0.946 0.936 505
Bench, thread-order start   6     0.941 0.946 0.938 0.949       0.944 0.938 503
Bench as RV32I code         6     0.943 0.949 0.946 0.948       0.946 0.943 505
One thread, straight line   2     0.400 0.400 0.400 0.400       0.400 0.400 213
One thread, straight line   4     0.667 0.667 0.667 0.667       0.667 0.667 356
One thread, straight line   6     1.000 1.000 1.000 1.000       1.000 1.000 533
=========================== ===== ============================= ===== ===== ====

At the chosen depth of 6 the bench workload passes the gate in every start order, and a lone ready
thread per engine issues every cycle, which depth 4 cannot do. Depth 4 gives more on the bench
workload, because depth 6 prefetches up to three pairs past each taken jump and loads the banks
more. At depth 2 one engine of the random phase sets falls to 0.919.

4.1 Start-order lock-in
~~~~~~~~~~~~~~~~~~~~~~~

With round-robin grants alone, thread-order start gave 0.822 instructions per cycle on every
engine at depth 6 (438 MIPS), and 0.873 and 0.806 at depths 2 and 4. In that order the start
packets reach engine *e* thread *t* in cycle 4\ *t* + *e*, so every engine runs the same threads
through the same loop words one cycle after the engine before it. The excerpt below comes from
``python3 model/pec_sched.py trace "round robin" thread 3001 8``. Each entry is the engine's refill
request (thread, pair, bank), and a star marks a grant.

====== ================ ================ ================ ================
Cycle  Engine 0         Engine 1         Engine 2         Engine 3
====== ================ ================ ================ ================
3001   t1 p14 b2        t0 p6 b2 \*      t7 p4 b0 \*      t6 p15 b3 \*
3002   t1 p14 b2        t1 p14 b2        t0 p6 b2 \*      t7 p4 b0 \*
3003   t1 p14 b2        t1 p14 b2        t1 p14 b2        t0 p6 b2 \*
3004   t1 p14 b2 \*     t1 p14 b2        t1 p14 b2        t1 p14 b2
3005   t2 p14 b2        t1 p14 b2 \*     t1 p14 b2        t1 p14 b2
3006   t2 p14 b2        t2 p14 b2        t1 p14 b2 \*     t1 p14 b2
3007   t2 p14 b2        t2 p14 b2        t2 p14 b2        t1 p14 b2 \*
3008   t2 p14 b2 \*     t2 p14 b2        t2 p14 b2        t2 p14 b2
====== ================ ================ ================ ================

All four engines ask bank 2 for pair 14 at once, the bank grants one engine a cycle, and the
round robin serves them in the order 0, 1, 2, 3. Each engine is therefore served one cycle after
the engine before it, which restores the one-cycle spacing that caused the collision, and its
next request, for the next thread at the same pair, meets the same queue. Threads of one engine
that wait behind the queue reach the same loop word and request the same pairs as well, so the
four banks are used in turn rather than together. The pattern does not break. Over the first
3,000 cycles the scheduler's test finds every engine issuing exactly what the engine before it
issued one cycle earlier, and the four engines read the same 0.822. The trace command also
counts the requests that wait in each cycle, as listed below (means per cycle).

=================  ================  ==================  ===========================
Start order        Policy            Requests waiting    Of them for the granted pair
=================  ================  ==================  ===========================
engine order       round robin       0.605               0.125
thread order       round robin       2.027               1.433
engine order       shared            0.450               0.009
thread order       shared            0.428               0.009
=================  ================  ==================  ===========================

Engine-order and random starts place the engines at different loop words, so their requests
spread over the banks and meet on one pair only rarely. With shared reads a request waits for the
granted pair only when an engine that asks for another row of the bank lies between it and the
winner in the rotation.

4.2 Bank policies
~~~~~~~~~~~~~~~~~

The policies below were compared at depth 6 by ``python3 model/pec_sched.py policies`` (eight
random phase sets) and ``python3 model/pec_sched.py policies 20000 32`` (the worst engine over 32
sets), both 20,000 cycles after 2,000 of warm-up. The figures are the mean and the worst engine.

================  ==============  ==============  ===============  ===========  ==========================
Policy            Engine order    Thread order    8 random sets    32 sets,     Logic in the top
                                                                   worst
================  ==============  ==============  ===============  ===========  ==========================
round robin       0.936 / 0.930   0.822 / 0.822   0.937 / 0.926    0.926        as before the change
shared            0.944 / 0.939   0.944 / 0.938   0.946 / 0.936    0.933        row compares, shared
                                                                                grants beside the round
                                                                                robin, per-engine return
shared by all     0.947 / 0.945   0.949 / 0.945   0.946 / 0.923    0.923        as shared, with a stage
                                                                                after the round robin
reuse             0.940 / 0.935   0.965 / 0.960   0.946 / 0.932    0.932        a second 64-bit register
                                                                                per bank, eight-way return
                                                                                select, write invalidation
shared and reuse  0.949 / 0.943   0.951 / 0.948   0.951 / 0.940    0.940        shared by all, and reuse
random priority   0.937 / 0.932   0.938 / 0.935   0.938 / 0.927    0.915        an LFSR in place of the
                                                                                round-robin pointers
================  ==============  ==============  ===============  ===========  ==========================

Reuse grants, besides the bank's own winner, one engine that asks for the pair the bank read in
the previous cycle. Returns have a fixed latency, so that engine needs the read a cycle longer
than the read-data register holds it, hence the second register, and a control-store write must
clear it. Random priority starts each bank's rotation where an eight-bit LFSR points. It breaks
the lock with almost no logic, but it serves engines less evenly than round robin, and its worst
engine over the 32 random sets falls below the gate. Shared reads are the simplest policy that
holds the gate in every start order measured. Sharing with every engine that asks for the
winner's pair needs the winner first and adds a stage to the grant path, which takes the top's
part of that path over its share (*pec_cluster specification*, section 8.4). Sharing only with
the engines right behind the winner is decided beside the round robin, gives the same throughput
within the spread of the random sets, and is the rule of the RTL (*pec_cluster specification*,
section 7.2). Shared reads and reuse together give the most margin, at the cost of a 64-bit
register per bank.

5. Thread-0 priority
--------------------

``Scheduler(..., thread0_priority=True)`` applies the pick of the thread-0 ECO
(*pec_cluster interface*, section 6.3). Thread 0 is picked in every cycle in which it is ready,
except in the cycle after its own swap, and the round robin over threads 1 to 7 resumes from the
thread that thread 0 displaced. ``thread0_refill=True`` adds the refill ECO of section 6. Both
options are off by default, which is the closed design.

The table below was produced by ``python3 model/pec_thread0.py`` (depth 6, shared bank reads,
plan timing, 20,000 cycles after 2,000 cycles of warm-up). The rule is ``off`` for the closed
design, ``pick`` for the thread-0 ECO alone and ``refill`` for both ECOs. Thread 0 is the share of
thread 0 in the instructions issued. The waits are the longest runs of cycles in which a thread
was ready and not picked, the largest over the four engines (and over the eight phase sets), for
threads 1 to 7 and for thread 0. In the last two cases thread 0 runs its own code and threads 1 to
7 the bench loop. Its code is a 32-word loop that ends in a taken jump and makes no external
reference, or straight-line ALU code.

=========================== ====== ============================= ===== ==== ======== ====== ======
Case                        Rule   IPC of engines 0 to 3         Mean  MIPS Thread 0 Wait   Wait
                                                                                     1 to 7 0
=========================== ====== ============================= ===== ==== ======== ====== ======
Bench, engine-order start   off    0.948 0.939 0.944 0.943       0.944 503  0.124    56     54
Bench, engine-order start   pick   0.951 0.953 0.954 0.951       0.952 508  0.152    56     1
Bench, engine-order start   refill 0.949 0.949 0.946 0.956       0.950 507  0.155    56     1
Bench, thread-order start   off    0.941 0.946 0.938 0.949       0.944 503  0.125    54     53
Bench, thread-order start   pick   0.952 0.949 0.956 0.947       0.951 507  0.153    64     1
Bench, thread-order start   refill 0.954 0.952 0.956 0.948       0.952 508  0.155    62     0
Bench, 8 random phases      off    0.946 0.947 0.945 0.947       0.946 505  0.125    56     57
Bench, 8 random phases      pick   0.952 0.951 0.953 0.952       0.952 508  0.152    62     1
Bench, 8 random phases      refill 0.948 0.949 0.950 0.951       0.949 506  0.155    65     1
Bench as RV32I code         off    0.943 0.949 0.946 0.948       0.946 505  0.125    57     56
Bench as RV32I code         pick   0.951 0.947 0.956 0.947       0.950 507  0.153    62     1
Bench as RV32I code         refill 0.950 0.945 0.946 0.952       0.948 506  0.155    58     1
Thread 0 loop, no loads     off    0.995 0.995 0.996 0.995       0.995 531  0.362    80     55
Thread 0 loop, no loads     pick   1.000 1.000 1.000 1.000       1.000 533  0.765    270    1
Thread 0 loop, no loads     refill 1.000 1.000 1.000 1.000       1.000 533  0.865    358    0
Thread 0 straight line      off    1.000 1.000 1.000 1.000       1.000 533  1.000    21,724 0
Thread 0 straight line      pick   1.000 1.000 1.000 1.000       1.000 533  1.000    21,984 0
Thread 0 straight line      refill 1.000 1.000 1.000 1.000       1.000 533  1.000    21,990 0
=========================== ====== ============================= ===== ==== ======== ====== ======

On the bench workload the pick raises the throughput slightly in every start order and keeps it
above the gate, and the refill ECO changes it by less than the spread between start orders.
Thread 0 takes about 15% of the issue slots instead of 12.5%, because it no longer waits for a
pick, and its longest wait falls to the one cycle after its own swap. The longest wait of threads
1 to 7 grows from 57 to at most 65 cycles. A thread 0 that loops without external references
takes 77% of the issue slots with the pick alone and 87% with both ECOs, and threads 1 to 7 then
wait up to 270 and 358 cycles. With both ECOs its pairs no longer wait behind other refills, so
it reaches *n* of every *n* + 5 cycles for the loop of *n* = 32 words, the bound of *pec_cluster
interface*, section 6.3, with the six-cycle taken transfer of plan timing in place of seven. A
thread 0 in straight-line code keeps the pick with or without the ECOs, because it never reaches
a swap point, and threads 1 to 7 wait for the whole run.


6. Refill priority of thread 0
------------------------------

6.1 Refill rules
~~~~~~~~~~~~~~~~

``Scheduler(..., thread0_refill=True)`` applies the refill ECO (*pec_cluster interface*, section
6.3, rules 5 to 9) with shared bank reads. Each engine holds thread 0's request in a register of
its own, which the banks see ahead of the register of threads 1 to 7. The register of threads 1 to
7 is shown instead for one cycle (a turn) after it was hidden in three cycles in a row and thread
0's register was granted and reloaded. Both registers and the pairs in flight share four places,
and the register of threads 1 to 7 leaves the last place to thread 0 while thread 0 wants a pair.
A taken transfer of thread 0 withdraws a request in its register that is not yet granted, and a
park withdraws nothing.

At a bank, requests of thread 0 win over requests of threads 1 to 7 of every engine, and each
class has a rotation of its own that moves only when the class wins. An engine is granted when no
engine that asks the bank for another pair has a request of a higher class, or of the same class
ahead of it in that class's rotation. A request of threads 1 to 7 that a bank refused keeps that
place while its engine shows thread 0, so it blocks the requests of its class behind it.

6.2 Control-store writes
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler takes the writes and commands of a configuration decoder in the order of their
beats (``queue_item``). A write takes its bank for one cycle, and no refill of that bank is
granted in it. With the refill ECO a write yields its bank to a request of thread 0 for that bank,
unless it yielded in the cycle before or a request of thread 0 asks for the pair that it writes.
The bank then grants as if no write were waiting, except a refill of the written pair. The write
and every beat accepted after it move one cycle later, and the decoder is not ready in the next
cycle. Reset entry is not modelled, so neither is the rule that no write yields in it.

6.3 RTL timing
~~~~~~~~~~~~~~

The scheduler keeps the plan's timing of section 3 by default, so that the figures of sections 4
and 5 stay as they are. ``rtl_timing=True`` takes the behaviour of the RTL at the points listed
below, which the replay of section 6.4 located against issue and refill traces of the RTL.

========================== ====================================== ======================================
Point                      Plan timing                            RTL timing
========================== ====================================== ======================================
taken transfer             6 cycles from issue to next issue      7 cycles, the first refill is granted
                                                                  4 cycles after the issue
first pairs                always ahead of other pairs            not twice in a row while another pair
                                                                  is wanted
pop under a local store    frees its place at once                frees none while a local store is in
                                                                  RF or EX
thread that parks itself   requests nothing in that cycle         can still load a pair in it
start of a thread          applied at once                        applied once the thread waits for
                                                                  nothing and owes no pair, which a
                                                                  pair does up to the cycle after it
                                                                  lands, and so after a park for a
                                                                  running thread
round robin under thread 0 resumes at the displaced thread,       stays on its thread while that thread
                           which is skipped if it swapped         is ready, and otherwise passes to the
                                                                  next ready thread
places of the refill ECO   counted after the grants and landings  counted at the start of the cycle, one
                           of the cycle, thread 0's load included count for both registers
thread 0's withdrawal      in the cycle that flushes the buffer   one cycle earlier, and thread 0's
                                                                  register loads nothing in it
========================== ====================================== ======================================

6.4 Replay of the bench's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/pec_bench.py CASE.hex [DESIGN [TIMING]]`` plays the script of one of the
testbench's case files on the scheduler and the architectural model and prints the figures that
the bench prints for it. The designs are ``closed``, ``pick`` (the thread-0 ECO alone) and ``eco``
(both ECOs), and the timing is ``rtl`` (default) or ``plan``. The replay follows the bench cycle by
cycle, as listed below. Model cycle *c* ends at port edge *c*\ +1.

============================ ===========================================================
Bench                        Replay
============================ ===========================================================
beats                        one a cycle while the decoder is ready, from the cycle after
                             the script queued them
load packet data             its write takes the bank 2 cycles after its beat
start and park               reach the engine 4 cycles after their beat
memory latency *L*           *L* + 1 cycles from acceptance to delivery, which puts the
                             response at edge *t* = transfer edge + *L*
waits and syncs              requests counted at acceptance, a response no longer owed
                             from the cycle before its edge
``FIGURE mips_*``            requests times 8 over the window, at 7.5 ns
``FIGURE thread0_missed``    load edge against *k*\ +12, *t*\ +7, *t*\ +10 and *t*\ +14
                             (*t*\ +13 in plan timing)
============================ ===========================================================

Script steps that the replay does not know (ready patterns, resets, holds and the probes of
other runs) stop it with an error, so only the ``workload``, ``thread0`` and ``thread0_busy`` cases
are replayed. ``lone_ipc`` and ``refill_loop_cycles`` come from runs of the scheduler of their own
(one thread of straight-line code per engine, and a thread that jumps to itself). ``python3
model/pec_bench.py table CASES`` prints every figure for every design in both timings, from the
case files in the folder ``CASES``.

6.5 Results
~~~~~~~~~~~

The figures below were printed by ``python3 model/pec_bench.py table`` on the case files of the
patched bench of *Engine ECO patches*, section 5, at commit ``0ab7f81``. The bench's figures come
from runs at the same commit with that bench: ``make sim`` on ``rtl/`` (closed), ``make sim`` on
the copy with ``engine_thread0.patch`` alone (thread-0 ECO) and ``make eco-sim`` (both ECOs). They
equal those of *Engine ECO patches*, sections 5.2, 5.3 and 6.3. Each cell gives plan timing, RTL
timing and the bench.

============================== ============== ======================= ======================= =======================
``FIGURE``                     Run            Closed                  Thread-0 ECO            Both ECOs
============================== ============== ======================= ======================= =======================
``mips_engine_order``          workload       502.4 / 511.1 / 511.1   503.5 / 514.1 / 514.1   504.1 / 510.5 / 510.5
``mips_thread_order``          workload       503.2 / 514.7 / 514.7   504.5 / 513.3 / 513.3   501.9 / 513.3 / 513.3
``mips_random_phase``          workload       501.1 / 512.3 / 512.3   502.4 / 512.3 / 512.3   502.7 / 512.3 / 512.3
``mips``                       workload       501.1 / 511.1 / 511.1   502.4 / 512.3 / 512.3   501.9 / 510.5 / 510.5
``lone_ipc`` of each engine    lone           1.000 / 1.000 / 1.000   1.000 / 1.000 / 1.000   1.000 / 1.000 / 1.000
``refill_loop_cycles``         lone           3 / 3 / 3               3 / 3 / 3               3 / 3 / 3
``thread0_missed``             thread0        11,356 / 11,894 /       0 / 0 / 0               0 / 0 / 0
                                              11,894
``thread0_missed``             thread0_busy   2,812 / 2,439 / 2,439   124 / 137 / 137         0 / 0 / 0
============================== ============== ======================= ======================= =======================

The ``thread0_busy`` run is broken down below for RTL timing and the bench. The bench's cycle
count includes the 78 cycles from reset to its first beat, which are added to the replay's.

=============================== ================= ================= =================
Figure                          Closed            Thread-0 ECO      Both ECOs
                                model / bench     model / bench     model / bench
=============================== ================= ================= =================
late of engines 0 to 3          718 543 618 560 / 38 34 43 22 /     0 0 0 0 /
                                718 543 618 560   38 34 43 22       0 0 0 0
after a start                   280 / 280         32 / 32           0 / 0
after a response                285 / 285         20 / 20           0 / 0
after a branch not taken        921 / 921         0 / 0             0 / 0
after a taken jump              953 / 953         85 / 85           0 / 0
late loads of 168               165 / 165         53 / 53           0 / 0
cycles of the run               10,310 / 10,310   7,996 / 7,996     7,985 / 7,985
=============================== ================= ================= =================

In RTL timing every figure equals the bench's. The issue of every engine and the request that
each engine showed the banks were also compared cycle by cycle with traces of the RTL, printed by
a copy of the bench that is not kept. They were equal in every cycle of the ``workload`` and
``thread0_busy`` runs of all three designs and of the ``thread0`` run of the closed design, except
that the ``workload`` run of the closed design was traced for engine 0 alone. With both ECOs the
replay of ``thread0_busy`` counts 27 cycles in which a write yielded its bank, the count that
*Engine ECO patches*, section 6.3, gives from a monitor on an earlier version of the patches.

6.6 Differences
~~~~~~~~~~~~~~~

In plan timing the replay gives 1.5 to 2.4% less throughput than the bench on the ``workload``
run, in every design and start order. Its ``thread0_missed`` figures have the right size in every
design, 0 with both ECOs, about a hundred cycles with the pick alone and thousands without an ECO,
but differ from the bench's by 4 to 15%, and the closed design's ``thread0_busy`` figure comes out
higher than the bench's where the ``thread0`` figure comes out lower. The causes are the points of
section 6.3, each of which moves the issue of some thread by a cycle and, through the banks, the
threads after it. The taken transfer is the main one for throughput. With the scheduler's
``transfer_cycles`` alone set to 7 in plan timing, the closed design's ``workload`` figures become
514.8, 515.2 and 512.0 MIPS, and with it alone set to 6 in RTL timing they become 503.2, 498.4 and
502.1 MIPS. The other points were not measured one by one. With RTL timing no difference is left
in the runs compared. The figures of
sections 4 and 5 are in plan timing, and the synthetic workloads of section 3.3 were not run in
RTL timing.


7. Assumptions and omissions
----------------------------

The model leaves out the following:

* reset timing, the drain window and responses dropped in it (``reset`` only parks the threads
  and returns the decoder to idle),
* configuration traffic in the results of sections 4 and 5 (control-store writes and the hold
  of the refill ECO are modelled only as section 6.2 gives them, and only the replay of section
  6.4 sends them),
* the turn of threads 1 to 7 against the RTL (the replayed runs take no turn, so rule 5 rests on
  its unit test),
* memory back-pressure in the results (the scheduler accepts a ``memory_ready`` function, which
  the results do not use),
* responses out of order across threads (the scheduler's memory answers in acceptance order),
* scan and clock gating.

The split of the 46-cycle round trip into four cycles before acceptance and two after the answer
is the model's own. The throughput depends only on the total, apart from where merge contention
falls. The bench's memory with a latency of 40 gives the RTL a round trip of 47 cycles, which the
replay reproduces with 41 cycles from acceptance to delivery (section 6.4).

8. Tests
--------

``python3 model/test_model.py`` runs the unit tests, and ``python3 -m pytest model -q`` runs the
same tests where pytest is installed. They cover every RV32I instruction, sign extension, lanes,
``x0``, target wrap, misaligned and illegal parks, the local-memory window, error status, the
configuration packet cases of the specification, command ordering, the scheduler's latencies,
the lone-thread rates and the gate at depth 6 in every start order of section 4.

Four tests cover the bank policies. Under round robin the thread-order start locks as section 4.1
describes and stays below the gate, and with shared reads it passes. Under shared reads a bank
grants the winner and the engines behind it up to one that asks for another pair, under shared by
all every engine that asks for the winner's pair, and under round robin one engine a cycle. On
copies of the scheduler, the gate test of every start order and the lock test failed with round
robin in place of shared reads, and the shared-read test failed with the rule of shared by all.

Two tests cover the thread-0 option. With seven threads running ALU loops, thread 0 issues after
a start, a load return, a taken jump and a taken and a not-taken branch at the same latencies as
when it runs alone, which it does not without the option. With thread 0 interrupting them,
threads 1 to 7 take their turns strictly in rotation. Each was seen to fail once on a copy of the
scheduler, the first with the option ignored and the second with a pick that restarts the
rotation at thread 1 after thread 0.

Four tests cover the refill ECO. A bank grants thread 0 of the engine first in its class's
rotation ahead of every request of threads 1 to 7, and a request of threads 1 to 7 shares the read
of thread 0's pair only when no request of its class for another pair is ahead of it. A refused
request of threads 1 to 7 keeps its place while hidden. A write yields once and never to a request
of the pair that it writes, and without the ECO it always takes its bank. A turn follows three
hidden cycles and not two, in both timings. The register of threads 1 to 7 leaves the last place
to thread 0 while thread 0 wants a pair, counted after thread 0's new request in plan timing and
on the count of the start of the cycle in RTL timing, and takes it otherwise. Two tests cover RTL timing: the taken transfer takes seven cycles instead of
six, and a thread started a cycle after another gets its first pair only after the other's second
pair. One test replays the bench's ``workload`` case file (``tests/cases/workload.hex``) in RTL
timing and expects the bench's MIPS figures of section 6.5 for each design.

Each of these tests was seen to fail once on a copy of the model: with the class rule removed at
the banks, without the place of a hidden request, with a write free to yield twice in a row, with
a turn after nine cycles, without the last place kept for thread 0 in either timing, with
thread 0's new request counted in RTL timing, with a six-cycle transfer in RTL timing, with first pairs always ahead in RTL timing, with the plan's pick in RTL timing (the
replay of the thread-0 ECO gave 513.7, 511.2 and 510.1 MIPS) and with the memory latency taken
as the bench's *L* (the closed design gave 515.3, 517.1 and 512.0 MIPS).

``python3 model/pec_bench.py compare CASES LOGS DESIGN [TIMING]`` replays the three cases from the
folder ``CASES`` and compares the figures of section 6.5 with the ``FIGURE`` lines of the bench's
logs in ``LOGS``. It allows only the rounding of the printed figures, and it fails on a missing
log or figure. It passed for all three designs in RTL timing, and it failed on a copy of the logs
of both ECOs with ``thread0_missed`` of ``thread0_busy`` changed from 0 to 137, and on a copy
without ``lone.log``.
