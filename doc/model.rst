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
RV32I assembler (``model/pec_asm.py``) builds test programs for both, and ``model/pec_thread0.py``
measures the pick of the thread-0 ECO (section 5). All of them use the Python 3.11 standard library
only.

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

============================================ ======== ==================================================
Step                                         Cycles   Notes
============================================ ======== ==================================================
Issue to request slot                        2        RF and EX
Slot to engine request register              1        round robin over the eight slots
Engine register to cluster request register  1        merge, round robin over engines, one per cycle
Acceptance to response                       40       memory accepts one request per cycle
Response to next issue of the thread         2        delivery to the engine, write and wake
Refill request register to bank grant        1        one request per engine, round robin per bank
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
of warm-up). MIPS is the mean over engines times four engines at 133.33 MHz. The gate is 0.92
instructions per cycle per engine (491 MIPS), the requirement 480 MIPS.

=========================== ===== ============================= ===== ===== ====
Case                        Depth IPC of engines 0 to 3         Mean  Worst MIPS
=========================== ===== ============================= ===== ===== ====
Bench, engine-order start   2     0.921 0.916 0.924 0.924       0.921 0.916 491
Bench, 8 random phases      2     0.919 0.916 0.918 0.918       0.918 0.910 489
Bench, thread-order start   2     0.873 0.873 0.873 0.873       0.873 0.873 466
Bench, engine-order start   4     0.958 0.952 0.966 0.956       0.958 0.952 511
Bench, 8 random phases      4     0.965 0.965 0.963 0.963       0.964 0.940 514
Bench, thread-order start   4     0.806 0.806 0.806 0.806       0.806 0.806 430
Bench, engine-order start   6     0.930 0.945 0.931 0.937       0.936 0.930 499
Bench, 8 random phases      6     0.935 0.937 0.937 0.939       0.937 0.926 500
Bench, thread-order start   6     0.822 0.822 0.822 0.822       0.822 0.822 438
Bench as RV32I code         6     0.940 0.934 0.947 0.936       0.939 0.934 501
One thread, straight line   2     0.400 0.400 0.400 0.400       0.400 0.400 213
One thread, straight line   4     0.667 0.667 0.667 0.667       0.667 0.667 356
One thread, straight line   6     1.000 1.000 1.000 1.000       1.000 1.000 533
=========================== ===== ============================= ===== ===== ====

At the chosen depth of 6 the bench workload passes the gate with engine-order and random starts,
and a lone ready thread per engine issues every cycle, which depth 4 cannot do. Depth 4 gives more
on the bench workload, because depth 6 prefetches up to three pairs past each taken jump and
loads the banks more. Thread-order start fails the requirement at every depth. In that order the
four engines run the same code one cycle apart, request the same bank sequence and stay locked in
that pattern under round-robin arbitration. The testbench must therefore start its workload
threads in engine order, and a throughput figure from another order is not comparable with this
table.

5. Thread-0 priority
--------------------

``Scheduler(..., thread0_priority=True)`` applies the pick of the thread-0 ECO
(*pec_cluster interface*, section 6.3). Thread 0 is picked in every cycle in which it is ready,
except in the cycle after its own swap, and the round robin over threads 1 to 7 resumes from the
thread that thread 0 displaced. The option is off by default, which is the frozen RTL.

The table below was produced by ``python3 model/pec_thread0.py`` (depth 6, shared bank reads,
20,000 cycles after 2,000 cycles of warm-up). Thread 0 is the share of thread 0 in the
instructions issued. The waits are the longest runs of cycles in which a thread was ready and not
picked, the largest over the four engines (and over the eight phase sets), for threads 1 to 7 and
for thread 0. In the last two cases thread 0 runs its own code and threads 1 to 7 the bench loop.
Its code is a 32-word loop that ends in a taken jump and makes no external reference, or
straight-line ALU code.

=========================== ==== ============================= ===== ==== ======== ====== ======
Case                        Rule IPC of engines 0 to 3         Mean  MIPS Thread 0 Wait   Wait
                                                                                   1 to 7 0
=========================== ==== ============================= ===== ==== ======== ====== ======
Bench, engine-order start   off  0.945 0.948 0.948 0.947       0.947 505  0.125    56     56
Bench, engine-order start   on   0.948 0.956 0.958 0.954       0.954 509  0.152    64     1
Bench, thread-order start   off  0.948 0.945 0.951 0.953       0.949 506  0.125    52     54
Bench, thread-order start   on   0.948 0.950 0.949 0.955       0.950 507  0.153    58     1
Bench, 8 random phases      off  0.947 0.946 0.945 0.944       0.946 504  0.125    56     56
Bench, 8 random phases      on   0.951 0.954 0.952 0.953       0.952 508  0.152    63     1
Bench as RV32I code         off  0.953 0.940 0.943 0.945       0.945 504  0.124    56     56
Bench as RV32I code         on   0.953 0.952 0.951 0.951       0.952 508  0.153    59     1
Thread 0 loop, no loads     off  0.994 0.994 0.995 0.995       0.994 530  0.364    80     56
Thread 0 loop, no loads     on   1.000 1.000 1.000 1.000       1.000 533  0.770    272    1
Thread 0 straight line      off  1.000 1.000 1.000 1.000       1.000 533  1.000    21,724 0
Thread 0 straight line      on   1.000 1.000 1.000 1.000       1.000 533  1.000    21,975 0
=========================== ==== ============================= ===== ==== ======== ====== ======

On the bench workload the rule raises the throughput slightly in every start order and keeps it
above the gate. Thread 0 takes about 15% of the issue slots instead of 12.5%, because it no
longer waits for a pick, and its longest wait falls to the one cycle after its own swap. The
longest wait of threads 1 to 7 grows from 56 to at most 64 cycles. A thread 0 that loops without
external references takes 77% of the issue slots, and threads 1 to 7 then wait up to 272 cycles.
A thread 0 in straight-line code keeps the pick with or without the rule, because it never
reaches a swap point, and threads 1 to 7 wait for the whole run. The bounds in terms of thread
0's own code are derived in *pec_cluster interface*, section 6.3.


6. Assumptions and omissions
----------------------------

The model leaves out the following:

* reset timing, the drain window and responses dropped in it (``reset`` only parks the threads
  and returns the decoder to idle),
* the configuration handshake, ``cfg_ready`` and the bank cycles taken by control-store writes
  (the scheduler has no configuration traffic),
* memory back-pressure in the results (the scheduler accepts a ``memory_ready`` function, which
  the results do not use),
* responses out of order across threads (the scheduler's memory answers in acceptance order),
* scan and clock gating.

The split of the 46-cycle round trip into four cycles before acceptance and two after the answer
is the model's own. The throughput depends only on the total, apart from where merge contention
falls.

7. Tests
--------

``python3 model/test_model.py`` runs the unit tests, and ``python3 -m pytest model -q`` runs the
same tests where pytest is installed. They cover every RV32I instruction, sign extension, lanes,
``x0``, target wrap, misaligned and illegal parks, the local-memory window, error status, the
configuration packet cases of the specification, command ordering, the scheduler's latencies,
the lone-thread rates and the gate at depth 6 with engine-order start.

Two tests cover the thread-0 option. With seven threads running ALU loops, thread 0 issues after
a start, a load return, a taken jump and a taken and a not-taken branch at the same latencies as
when it runs alone, which it does not without the option. With thread 0 interrupting them,
threads 1 to 7 take their turns strictly in rotation. Each was seen to fail once on a copy of the
scheduler, the first with the option ignored and the second with a pick that restarts the
rotation at thread 1 after thread 0.
