.. ------------------------------------------------------------------
.. README.rst  RTL patches of the engine and top ECOs
..
.. Applied to a copy of rtl/ under build/, never to rtl/ itself:
..   rm -rf build/eco && mkdir -p build/eco && cp -r rtl build/eco/rtl
..   for p in engine_thread0 engine_refill0 cluster_refill0; do
..     patch -p1 -d build/eco < eco/$p.patch; done
.. ------------------------------------------------------------------

==================
Engine ECO patches
==================

1. Design
=========

The engine (``pec_engine``) and the cluster (``pec_cluster``) are signed off
and their RTL is frozen, so ``make`` rebuilds the closed databases from
``rtl/`` as it stands. The thread-0 priority ECO and the refill ECO that
follows it (*pec_cluster integration notes*, section 8) change the function of
the engine and of the top. Their RTL changes are kept here as patches, which
the build applies in order to a copy of ``rtl/`` under ``build/``, never to
``rtl/``. The patched copy is the reference of the ECOs on the routed
databases.

The patches are listed below in the order in which they apply.

=========================  ================================  ==============================================
Patch                      Files changed                     Change
=========================  ================================  ==============================================
``engine_thread0.patch``   ``rtl/pec_issue.sv``              thread 0 wins the thread pick whenever it is
                                                             ready
``engine_refill0.patch``   ``rtl/pec_prefetch.sv``           a refill request register of thread 0's own,
                                                             presented ahead of threads 1 to 7
``cluster_refill0.patch``  ``rtl/pec_bank_arbiter.sv``,      thread 0 first at the banks, hidden requests
                           ``rtl/pec_refill_crossbar.sv``,   keep their place, a write yields its bank
                           ``rtl/pec_config_decoder.sv``,    once, the decoder holds behind a skid
                           ``rtl/pec_cluster.sv``            register
=========================  ================================  ==============================================

Each patch is a unified diff with the paths ``a/rtl/FILE`` and ``b/rtl/FILE``.
It applies with ``patch -p1`` in the folder that holds the copy of ``rtl/``,
by the commands in the banner of this file. ``engine_thread0.patch`` was made
with ``diff -u`` of an edited copy against ``rtl/`` of commit ``0f45adc``,
whose engine files are those of the frozen RTL. The two refill patches were
made the same way against the copy that the patches before them leave.
``make eco-rtl`` (``flow/pec_engine/eco.mk``) applies every patch of
``ECO_PATCH`` in this order to ``build/eco/rtl`` and stops if one of them does
not apply or applies only with a rejected hunk, an offset or a fuzz. The
offset check was seen to stop the target on a copy of ``engine_refill0.patch``
with every hunk moved by three lines, and the apply check on
``cluster_refill0.patch`` given twice.


2. Thread-0 priority
====================

The rule is specified in *pec_cluster interface*, section 6.3. Thread 0 issues
in every cycle in which it is ready, except in the cycle after its own swap, and
threads 1 to 7 keep their round-robin order among themselves. The frozen engine
prepares two candidates, keep and swap, one cycle ahead, and the registered
swap decode of the previous issue selects between them (*pec_cluster
specification*, section 6.6). The patch adds thread 0 as a third candidate ahead
of both, for which that section keeps 0.5 ns of the swap path. The changes are
listed below.

==================================  ==========================================================
Logic                               Change
==================================  ==========================================================
``thread0_q``                       new register, set when thread 0 is ready in the next
                                    cycle, except after an issue of a swap point by thread 0
current thread and valid            ``thread0_q`` selects thread 0 ahead of the keep and swap
                                    candidates, one gate more on the swap path
round-robin readiness               bit 0 cleared in the four readiness vectors, so both
                                    candidates turn over threads 1 to 7 only
candidate update                    follows the round-robin candidate, which does not issue
                                    while thread 0 is selected and so keeps its place
registered swap bit                 not set by an issue of thread 0, so the keep candidate
                                    resumes when thread 0 leaves
pop offered to the refill           the bit of thread 0 while it is selected and no bit of a
(``free_keep``, ``free_swap``)      candidate, because a pop counted for a candidate that does
                                    not issue would let a full buffer request one pair too many
read enable                         also set when thread 0 is selected
==================================  ==========================================================

``pec_thread_pick`` is not changed. With request bit 0 cleared in front of it,
it makes the same round-robin pick over threads 1 to 7.

A smaller change gives thread 0 priority inside ``pec_thread_pick`` and lets it
displace the current thread, with no new register. The rotation then restarts
at thread 1 each time thread 0 leaves, so threads 1 to 7 lose their order and
the low-numbered ones can starve the others. It was simulated in the
``workload``, ``swap`` and ``local`` runs and not kept.


3. Checks
=========

The checks below were run on an export of commit ``f30a4d3``, with the patch
applied by the commands in the banner to a copy of its ``rtl/`` in a folder
under ``build/``, called ``COPY`` in the table. Synthesis was run at commit
``0f45adc``, which has the same engine files.

=================================  ==========================================  ===========================
Check                              Command                                     Result
=================================  ==========================================  ===========================
patch on a clean copy              ``patch -p1 -d COPY``, then ``-R``          applies and reverses
                                   ``--dry-run`` on the result
lint of the engine                 ``verilator --lint-only -Wall -Wno-fatal``  no error, the same
                                   ``--top-module pec_engine``, the engine's   warnings as the frozen
                                   files from ``COPY/rtl``, the kit's models   RTL
testbench                          ``make sim SIM_RTL_FILES="COPY/rtl/*.sv"``  10 of 11 runs pass,
                                                                               ``local`` fails (section 4)
testbench, four-state simulator    the four-state target of ``tools/sim.mk``,  the same results
                                   same files
four-state run after reset         ``make xcheck XCHECK_LEVELS=rtl``           PASS
                                   ``CHECK_RTL="COPY/rtl/*.sv"``
model tests                        ``python3 model/test_model.py``             48 passed
synthesis of the engine            ``make synth ENGINE_RTL=...`` with the      12,876 cells and 3,447
                                   engine's files from ``COPY/rtl``            registers, against 12,864
                                                                               and 3,446 frozen
=================================  ==========================================  ===========================

The ``FIGURE`` lines of the testbench runs are listed below, from ``make sim``
on the frozen RTL and on the patched copy. The ``workload`` run measures three
start orders and reports the lowest as ``FIGURE mips``.

=============================  ==========  =======
FIGURE                         Frozen RTL  Patched
=============================  ==========  =======
``mips_engine_order``          511.6       514.7
``mips_thread_order``          517.9       515.2
``mips_random_phase``          512.0       513.1
``mips``                       511.6       513.1
``workload_start_ns``          7327.5      7672.5
``workload_end_ns``            67327.5     67672.5
``idle_start_ns``              1567.5      1567.5
``idle_end_ns``                24067.5     24067.5
``lone_ipc`` of each engine    1.000       1.000
``refill_loop_cycles``         3           3
=============================  ==========  =======

A directed run written for this check and not kept started thread 0 of engine
0 with twelve external loads in a row while threads 1 to 7 ran ALU loops, with
memory answering after 40 cycles. With the patch the loads were transferred 47
cycles apart, at edge *t*\+7 after each response, against 108 to 138 cycles
with the frozen RTL. A load as the first instruction of a start was transferred
at edge *k*\+12 after the start packet. Both agree with *pec_cluster
interface*, section 6.3.

The synthesis estimate of the patched engine has a worst slack of -0.429 ns,
from ``fill_rsp_valid`` to the keep candidate register, against -0.410 ns on a
request-slot path for the frozen RTL. Synthesis rebuilt the fan-out of
``fill_rsp_valid`` as a chain of six inverters there. The logic behind the
strobe grew by about one gate. The swap path to the register-file addresses
kept its slack in a timing run of both netlists without wires (4.28 ns patched,
4.26 ns frozen). The timing that decides is that of the routed engine after
the ECO, which has not been run.

The checks of the refill patches, with all three patches applied, are listed
in section 6.2.


4. Open items
=============

- The ``local`` run stops at its watchdog of 60,000 cycles. In its third phase
  thread 0 of each engine loops in 34 instructions of ALU code per taken jump
  while threads 1 to 7 wait for returns. Under the rule thread 0 takes about 34
  of every 40 cycles, and the run needs 64,525 cycles instead of 28,789. With
  the watchdog raised to 400,000 in a copy of the case file that is not kept,
  the run passes with 1,951 requests and 355 memory words compared. The case
  file belongs to the testbench and is not changed here. The bench patch
  raises the watchdog to 130,000, under which the run passes with the
  thread-0 patch alone (64,529 cycles) and with the refill patches (73,687
  cycles on commit ``3149c42``, section 6.3).
- With the thread-0 patch alone, the ``thread0_busy`` run of the bench patch
  fails, with 137 cycles late over 53 of 168 loads (section 5.3). Thread 0 was
  picked in the first cycle in which it held its instruction in every late
  event. Its pairs came late because the engine's refill request served
  threads 1 to 7, because other engines held the bank, or because a
  configuration write held it. The refill patches give thread 0's pairs that
  place (section 6), and the run passes with them.
- ``make eco`` synthesizes the engine from ``build/eco/rtl`` and so now
  takes the refill change into the routed engine, while the cluster flow
  reassembles the closed top, which has no ECO step yet. That pairing is the
  first copy of section 6.3, which stopped the ``local`` run at its watchdog.
  The ECO'd design of ``make signoff`` is therefore not the patched RTL that
  ``make eco-sim`` runs until the top's ECO exists, or until ``ECO_PATCH``
  is set to ``eco/engine_thread0.patch`` alone for that flow.
- Not done: the testbench's directed thread-0 run, the ECOs on the routed
  engine and on the routed top, equivalence of their netlists with the
  patched copy, scan stitching of the new registers, timing after placement,
  and the sign-off of both ECOs. The unit bench of the refill crossbar
  (``make sim-units``) drives the crossbar's frozen ports and was not run on
  the patched copy, whose crossbar has three ports more.


5. Testbench patch
==================

The testbench is signed off with the frozen RTL and stays as it is for it. Its
changes for the ECO are kept in ``bench_thread0.patch``, a unified diff with
the paths ``a/tb/...``, ``a/tests/cases/...`` and ``b/...``, made with ``diff
-u`` against ``tb/`` and ``tests/`` of the commit that holds it. It must apply
to them with no offset and no fuzz, so it is remade whenever either folder
changes. ``make eco-bench`` applies it to a copy of both folders in
``build/eco_bench``, never to the folders themselves, and stops if ``patch``
reports a rejected hunk, an offset or a fuzz. ``make eco-sim`` runs the copy
with the patched RTL of section 1 in ``build/eco/rtl``. By hand, the same runs
are made by the commands below::

   rm -rf build/eco_bench && mkdir -p build/eco_bench && cp -r tb tests build/eco_bench
   patch -p1 -d build/eco_bench < eco/bench_thread0.patch
   make sim SIM_DIR=build/eco_sim SIM_RTL_FILES="$(echo build/eco/rtl/*.sv)" \
     SIM_BENCH_FILES=build/eco_bench/tb/pec_cluster_tb.sv \
     SIM_TESTS="isa workload idle swap backpressure reset commands config errors local lone thread0 thread0_busy"

The patch changes the files listed below.

================================  ================================================================
File                              Change
================================  ================================================================
``tb/pec_cluster_tb.sv``          timing of thread 0 at the ports, ``FIGURE thread0_missed`` and
                                  its share per engine, a note for each late load;
                                  the case files are read from ``tests/cases`` of the tree whose
                                  ``tb/`` holds the bench, so the copy reads its own cases, or
                                  from the folder given as ``+cases=FOLDER/``
``tests/cases/gen_cases.py``      the ``thread0`` and ``thread0_busy`` cases, and the ``local``
                                  watchdog raised from 60,000 to 130,000 cycles
``tests/cases/thread0.hex``       new, written by the generator
``tests/cases/thread0_busy.hex``  new, written by the generator
``tests/cases/local.hex``         the watchdog record only
================================  ================================================================

Each run prints the case file that it reads, which shows that the copy's
cases were taken. ``make eco-bench`` also runs the patched generator in the
copy for the three case files of the patch, and stops if any differs from the
one that the patch carries.

5.1 The ``thread0`` run
-----------------------

The run is timed at the cluster ports only, so it runs unchanged on a
netlist. Thread 0 of each engine becomes ready after each event of the table
in *pec_cluster interface*, section 6.3, and every event is followed by an
external load, while threads 1 to 7 of the engine run straight-line ALU code
that swaps at a branch never taken every eighth instruction. The bench times
each load against the edge at which it must transfer, listed below, and adds
up the cycles by which it is late as ``FIGURE thread0_missed``. The run fails
if that figure is not 0.

=======================================  ======================  ====================
Event of thread 0                        Port edge of the event  Load transferred at
=======================================  ======================  ====================
start packet to the parked thread        beat accepted, *k*      *k*\+12
response to its previous load            response sampled, *t*   *t*\+7
the same, then a branch not taken        *t*                     *t*\+10
the same, then a taken jump              *t*                     *t*\+14
=======================================  ======================  ====================

These edges hold only when no other request competes for the port and thread
0's first pair after a start or a jump is not held back by other refills,
which the rule does not cover. The case makes sure of both, as listed below.

- One engine is timed at a time and no other engine runs, so no other engine
  asks for a bank or presents a request.
- ``mem_req_ready`` stays high, and the bench fails the run if any other
  request transfers between an event and its load.
- The busy threads make no external request and wait for no first pair until
  the end of their straight-line code. With one engine running and no
  control-store write, each refill request is granted in the cycle in which it
  is decided, so at most three pairs are outstanding, and a first pair goes
  ahead of the pairs of straight-line code. The bench fails the run if a busy
  thread's first store transfers before thread 0's last timed load.

Each engine gets six starts of a program that makes seven loads: one after the
start, then twice one after a response, one after a branch not taken and one
after a taken jump. That is 42 events per engine and 168 in the run. The
response latency steps through 16 to 23 cycles, one value per load, so thread
0 becomes ready at varying points of the busy threads' runs of eight
instructions.

5.2 Results
-----------

The runs below were made with the commands above from commit ``97d0fbc`` and
this patch, with ``SIM_RTL_FILES`` pointing at the frozen RTL for the first
column.

=============================  ==========  ============
``FIGURE``                     Frozen RTL  Patched RTL
=============================  ==========  ============
``thread0_missed``             11,894      0
``mips_engine_order``          511.1       514.1
``mips_thread_order``          514.7       513.3
``mips_random_phase``          512.3       512.3
``mips``                       511.1       512.3
``workload_start_ns``          7222.5      7395.0
``workload_end_ns``            67222.5     67395.0
``idle_start_ns``              1567.5      1567.5
``idle_end_ns``                24067.5     24067.5
``lone_ipc`` of each engine    1.000       1.000
``refill_loop_cycles``         3           3
=============================  ==========  ============

All twelve runs pass on the patched RTL. On the frozen RTL the ``thread0``
run fails and the other eleven pass. The ``local`` run takes 64,529 cycles on
the patched RTL and 28,773 on the frozen RTL. On the frozen RTL the worst
single delays were 63 cycles after a start, 41 after a response and 102 after a
branch not taken, spread over every engine and event. On the patched RTL the
first busy thread left its straight-line code 8,119 cycles after thread 0's
last timed load, and 4,999 on the frozen RTL.

The run was also seen to fail on a copy of the patched RTL in which thread 0
is not selected in a cycle after any swap issue (``thread0_next`` also cleared
by ``issue && swap``), with 36 cycles missed over every engine and event
kind. Thread 0 therefore became ready in the cycle after a busy thread's swap
in a part of the events of each kind.

The ``thread0`` run alone was also run in the four-state simulator, by the
single-run four-state target of ``tools/sim.mk`` with the same file
variables, and gave 0 on the patched RTL and 11,894 on the frozen RTL.

Not covered by the run: an engine's thread 0 while other engines run (the
``thread0_busy`` run of section 5.3), the event "last buffered instruction",
which the interface gives as an earliest cycle only, the other runs of the
patched bench in the four-state simulator, and runs on a netlist.

5.3 The ``thread0_busy`` run
----------------------------

The run times the events of section 5.1 while every engine refills. Threads 1
to 7 of all four engines run from the start of the run to its end, each
engine's in a loop of its own in the control store. A pass of the loop sets
six registers and runs 60 instructions of straight-line ALU code in blocks of
ten, each block closed by a taken jump to the next instruction. Each thread
then wants a first pair about every eleven instructions and the next pair
about every two, so every engine's refill request is loaded in most cycles,
and the four engines' requests meet at the banks. The loop reads the engine's
flag in local memory, so the busy threads present no request at the port
until thread 0 sets the flag at the end.

Thread 0 of one engine at a time then gets the six starts and 42 events of
section 5.1, 168 in the run, with the same latencies. After every second event
a configuration packet writes 16 scratch words of the control store, which no
thread runs, so the write takes the banks in turn, two cycles each, twice.
After a start it follows the start beat, and after a response it is sent a few
cycles before the response is due, with the phase stepped by one cycle each
time.
The bench judges each load against the edges of section 5.1, with the same
checks of the port, and reports the sum over all four engines as ``FIGURE
thread0_missed`` and each engine's share as ``FIGURE
thread0_missed_engineN``. It prints a note for each late load and counts the
events in which a write held a bank between the event and the load. The run
fails if the sum is not 0.

The figures below were taken from ``make eco-sim`` for the patched RTL
(``build/eco_sim/thread0_busy.log``) and from ``make sim
SIM_DIR=build/eco_sim_frozen SIM_BENCH_FILES=build/eco_bench/tb/pec_cluster_tb.sv
SIM_TESTS=thread0_busy`` for the frozen RTL, both after ``make eco-bench``.

=====================================  ==========  ============  ==============
Cycles late                            Frozen RTL  Patched RTL   Refill patches
=====================================  ==========  ============  ==============
engine 0                               718         38            0
engine 1                               543         34            0
engine 2                               618         43            0
engine 3                               560         22            0
``thread0_missed``                     2,439       137           0
after a start                          280         32            0
after a response                       285         20            0
after a branch not taken               921         0             0
after a taken jump                     953         85            0
late loads of 168                      165         53            0
=====================================  ==========  ============  ==============

The third column was taken from ``make eco-sim`` with all three patches
(``build/eco_sim/thread0_busy.log``, section 6.3), where the run passes in
7,985 cycles. The bench again counted a write that held a bank between the
event and the load in 12 of the 24 starts and in 24 of the 48 events of each
other kind, and the busy threads made their first external request 155 cycles
after the last thread-0 event.

The run fails on both. It takes 7,996 cycles on the patched RTL and 10,310 on
the frozen RTL, under a second of the simulator each. On both, a write held a
bank between the event and the load in 12 of the 24 starts and in 24 of the
48 events of each other kind. The busy threads made their first external
request 172 cycles after thread 0's last timed load on the patched RTL and
167 on the frozen RTL.

On the patched RTL the cause of each late load was traced in a copy of the
bench, not kept, that printed thread 0's prefetch buffer, the engine's refill
request and the bank grants in every cycle. In all 53 late loads thread 0
issued in the first cycle in which its instruction was in its buffer, so no
cycle was lost to the pick. Each was late because a pair of thread 0 came late.
The cycles in which thread 0 had no instruction between the event and the
load's issue are counted below.

- In every late event the engine's one refill request register held pairs of
  threads 1 to 7, for 1 to 12 such cycles. It takes first pairs ahead of other
  pairs, but not twice in a row, and takes the threads in turn from the one
  after the thread served last, so thread 0 waits behind every wanting thread
  of a higher number.
- In 30 late events thread 0's own request waited 1 to 3 cycles while its bank
  was granted to another engine, and in 8 it waited 1 or 2 cycles while a
  configuration write held the bank.
- In 4 events after a response (engine 0 at edges 959 and 1779, engine 2 at
  4516 and 5615, 1 to 13 cycles late) the load was the second instruction
  after a taken jump to an odd word, so it lay in the pair after the first.
  That pair had not been requested when the response came. After the jump of
  engine 0 that flushed thread 0's buffer at edge 931, the register took pairs
  of threads 3, 4, 5, 6, 2, 4, 3, 4, 5, 7, 6 and 7 before thread 0's pair at
  edge 962, three cycles after the response.

*pec_cluster interface*, section 6.3, exempts the first pair after a start or
a taken jump from its edges, which covers the late loads after a start or a jump. It
states *t*\+7 for a load that follows a response "whatever else threads 1 to
7 of the engine execute", which the four late loads after a response show not
to hold when that load's pair is not yet in the buffer. The refill patches of
section 6 take thread 0's pairs out of all three causes, and the run passes
with them.


6. Refill priority of thread 0
==============================

The rules are specified in *pec_cluster interface*, section 6.3, rules 5 to 9,
with what can still delay a pair of thread 0 and the bounds that follow. In
short, thread 0's refill pair goes ahead of every pair of threads 1 to 7, in
its engine and at the banks, thread 0 of the four engines take turns at a
bank, and a configuration write yields its bank once to a pair of thread 0,
never in reset entry and never to a pair of the row that it writes. In the
engine, the request of threads 1 to 7 takes a turn for one cycle after it has
waited three cycles in a row behind thread 0's and thread 0's register has
been granted and reloaded, so it is presented at least once in every 13
cycles. A park withdraws no request of thread 0. The design and its reasons
are given in *pec_cluster specification*, sections 6.7, 7.2, 7.4 and 8.1.

6.1 Changes
-----------

``engine_refill0.patch`` changes ``pec_prefetch`` as listed below.

==================================  ==========================================================
Logic                               Change
==================================  ==========================================================
thread-0 request register           new, 12 bits (valid, pair, first-word drop), presented
                                    ahead of the request register of threads 1 to 7 through a
                                    multiplexer after both registers
request register of threads 1 to 7  thread 0 taken out of its choice, loaded by the grant only
                                    while thread 0's register is empty
credit                              counts both registers, and leaves the last place to
                                    thread 0 while it wants a pair
flush of thread 0                   withdraws a pair in thread 0's register that is not
                                    granted in that cycle. A park is no flush and leaves
                                    the register as it is
turn of threads 1 to 7              new, a two-bit count of the cycles in a row in which
                                    the register of threads 1 to 7 is hidden and a turn
                                    bit, set after the third such cycle by a grant that
                                    reloads thread 0's register. The turn bit moves the
                                    multiplexer's select and the grant to the register of
                                    threads 1 to 7 for one cycle
return queue entry                  chosen from the registers before the grant arrives
==================================  ==========================================================

``cluster_refill0.patch`` changes the top as listed below.

===========================  ===============================================================
Module                       Change
===========================  ===============================================================
``pec_refill_crossbar``      decode of thread 0 and a row compare against the write per
                             engine; the hold of a write, decided once for all banks; a
                             waiting bit and bank per engine for a request of threads 1 to
                             7 hidden behind its engine's thread 0; the banks' write
                             enables as new outputs
``pec_bank_arbiter``         a second rotation for thread 0, the class rule in the shared
                             grants, hidden requests held in their place, the write
                             enable and bank address from the hold
``pec_config_decoder``       the hold of the whole decoder, a skid register of 34 bits
                             with its clock gate, ``cfg_ready`` low after a hold, a
                             one-bit yield register, no yield from ``port_rst_n`` low on,
                             a clock gate for the word address and count
``pec_cluster``              the hold, the yield enable and the write enables wired
                             between the decoder, the crossbar and the control store
===========================  ===============================================================

Two rules were added after the first version of the patches failed runs of
the bench. Without the hidden request's place, the ``local`` run stopped at
its watchdog of 130,000 cycles in its spin phase, with engine 3's setter
thread at 45 requests seen: four engines' thread 0 spinning in bank 0
kept engine 3's request of threads 1 to 7 hidden whenever its turn in the
rotation came. Without the row exception, the ``lone`` run failed with "engine
0 thread 0: held start took effect 3 cycles before the refill pair in flight
had landed": its probe write yielded to thread 0's refill of the written row,
the refill returned the old word, and the bench's calibration of the refill
edge moved by one cycle.

A third rule, the turn of threads 1 to 7, comes from the bounds of the
interface and not from a run. When four engines' thread 0 meet at one bank
every four cycles, the engine granted last reloads its thread-0 register on
every grant, and its register of threads 1 to 7 was never presented. The
count of three is the longest run of a full thread-0 register without
contention, so no turn falls where thread 0 meets none. The ``thread0`` and
``thread0_busy`` runs take no turn (section 6.3).

6.2 Checks
----------

The checks below were run on the patches of commit ``3149c42``, which adds
the turn of threads 1 to 7, with the three patches applied by ``make eco-rtl``
to ``build/eco/rtl``. The lint runs were given the five SRAM models of the kit
and so count more warnings than those of section 3.

=================================  ==========================================  ===========================
Check                              Command                                     Result
=================================  ==========================================  ===========================
patches on a clean copy            ``make eco-rtl``                            all three apply, no
                                                                               offset, fuzz or rejected
                                                                               hunk
lint of the engine and of the      ``verilator --lint-only -Wall -Wno-fatal``  no error, the same
cluster                            ``+define+FUNCTIONAL --top-module TOP``,    warnings as the frozen
                                   files from ``build/eco/rtl``, the kit's     RTL (121 for the engine,
                                   SRAM and cell models                        122 for the cluster)
testbench                          ``make eco-sim``                            13 of 13 runs pass
testbench, four-state simulator    ``make sim-poppy`` with the file and test   13 of 13 pass, the same
                                   variables that ``make eco-sim`` passes      figures
four-state run after reset         ``make xcheck XCHECK_LEVELS=rtl``           PASS
                                   ``CHECK_RTL="build/eco/rtl/*.sv"``
model tests                        ``python3 model/test_model.py``             49 passed
synthesis of the engine            ``make eco-synth``                          13,080 cells, 3,460
                                                                               registers
synthesis of the top               ``tools/synth.tcl`` with the cluster's      3,228 cells, 623
                                   files from ``build/eco/rtl`` and the        registers
                                   ECO'd engine's views, as
                                   ``make cluster-synth`` sets it up
timing of the synthesized top      ``sta`` with the cluster's constraints at   *pec_cluster
                                   the slow and fast corners, ideal clocks,    specification*, section
                                   no wires                                    8.1
=================================  ==========================================  ===========================

A random run of the decoder, the crossbar and the reset control, written for
this check and not kept, was run on the patches of commit ``129e74f``, whose
top patch is unchanged since. It drove load packets of one to eight words and start
commands against four engine models, each with a thread-0 request presented
ahead of a request of threads 1 to 7, and entered reset 400 times at random
points. It compared every write and command with its beat in order and checked
in every cycle that no write yields twice in a row or with ``port_rst_n`` low,
that no refill of the written row is granted in a hold, that a request of
thread 0 at a bank without a write is granted, that every beat accepted up to
edge A+2 has taken effect at edge A+4, and that each write takes effect at
most five edges and each command at most four edges after its beat. With
four seeds it found no error, over about 140,000 cycles each with about
74,000 writes, 17,000 holds and 84,000 cycles of a hidden request. A request
of thread 0 was granted at most 7 edges after the edge that loaded it, so it
waited at most 6 cycles, within the 7 of *pec_cluster interface*, section
6.3, and a request of threads 1 to 7 at most 36 edges after. With the yield
enable not cleared by ``port_rst_n`` in a copy of the decoder, it reported
holds in reset entry and beats not written by A+4. Its engine models take
no turns, so it says nothing of rule 5.

A unit run of ``pec_prefetch``, written for this check and not kept, started
all eight threads and granted thread 0's requests only in every fourth cycle,
as a bank does that four engines' thread 0 reach together, and the requests
of threads 1 to 7 at once. Thread 0 issued two instructions in every four
cycles and threads 1 to 7 the other two. Over 4,000 cycles, the patch of
commit ``3149c42`` granted 1,000 requests of thread 0 and 1,000 of threads 1
to 7, whose register waited at most 6 cycles in a row behind thread 0's, the
2 + 1 + 3 of *pec_cluster interface*, section 6.3, with a bank wait of 3. The
patch of commit ``129e74f`` granted the same 1,000 requests of thread 0 and
one of threads 1 to 7, whose register then waited 3,999 cycles.

The synthesis estimates are compared below. Each pair of columns came from the
same synthesis script and libraries. The top was synthesized from ``rtl/``
and from the patched copy against the views of the engine after the thread-0
ECO, in folders of ``build/`` of its own.

==========================  ===============  ==============  ============  ==============
Figure                      Engine, thread-  Engine, all     Top, frozen   Top, refill
                            0 patch          three patches                 patch
==========================  ===============  ==============  ============  ==============
cells                       12,876           13,080          2,419         3,228
registers                   3,447            3,460           567           623
worst slack                 -0.429 ns        -0.458 ns       0.664 ns      -0.070 ns
==========================  ===============  ==============  ============  ==============

The engine's worst path now runs from ``fill_req_ready`` to the fetch pair
of a thread of 1 to 7 through its load term, where the thread-0 patch alone
had -0.260 ns on that input, and the top's from ``fill_req_valid`` of engine 3 through the class and
shared-grant logic to ``fill_req_ready`` of engine 1. Both are the grant loop
of *pec_cluster specification*, section 8.4. Its engine side gained the AND
with thread 0's valid bit and the turn bit and the multiplexer on
``fill_req_*``, and its top side the class terms and the write hold. Before
the turn, the patches of commit ``129e74f`` gave the engine 13,067 cells,
3,457 registers and -0.510 ns, and four formulations of the engine's load
enables had given -0.510 to -0.869 ns, so the figure says little about the
routed result. In a timing run of the synthesized engine (``sta`` with
``constraints/pec_engine.sdc`` at the slow corner, ideal clock, no wires),
``fill_req_addr`` leaves the turn bit through the select and the multiplexer
at 1.64 ns, 0.76 ns inside the engine's 2.40 ns after the uncertainty. The top's 809 added cells are mostly the skid
register with its multiplexer, the four row compares against the write and
the class logic of four arbiters. Neither level has been placed with the
change, and the ECO on the routed databases may need a timing repair of the
grant loop.

6.3 Runs
--------

``make eco-sim`` ran every bench run on the three patches and the patched
bench, first on the patches of commit ``129e74f`` and again on those of commit
``3149c42``, which add the turn. All 13 passed both times, and the figures
are listed below against the thread-0 patch alone (section 5.2). The
four-state simulator (``make sim-poppy``, with the variables of ``make
eco-sim``) passed 13 of 13 on commit ``3149c42`` with the same figures.

=============================  ==============  ===============  ===============
``FIGURE``                     Thread-0 patch  Refill patches   With the turn
                                               (``129e74f``)    (``3149c42``)
=============================  ==============  ===============  ===============
``thread0_missed``             0               0                0
``thread0_missed`` (busy run)  137             0                0
``mips_engine_order``          514.1           510.3            510.5
``mips_thread_order``          513.3           515.7            513.3
``mips_random_phase``          512.3           514.7            512.3
``mips``                       512.3           510.3            510.5
``workload_start_ns``          7395.0          7657.5           7672.5
``workload_end_ns``            67395.0         67657.5          67672.5
``idle_start_ns``              1567.5          1567.5           1567.5
``idle_end_ns``                24067.5         24067.5          24067.5
``lone_ipc`` of each engine    1.000           1.000            1.000
``refill_loop_cycles``         3               3                3
=============================  ==============  ===============  ===============

The ``local`` run took 73,687 cycles with the turn, 73,760 before it and
64,529 with the thread-0 patch alone, and the ``thread0_busy`` run 7,985 with
and before the turn, against 7,996. In a copy of the patches of commit
``129e74f`` with a counting monitor, not kept, writes yielded their bank in
27 cycles of the ``thread0_busy`` run, 34 of ``backpressure``, 4 of
``commands`` and of ``errors``, and none elsewhere, and a hidden request held
its place in 173 bank cycles of ``thread0_busy`` and 9,180 of ``local``.

In a copy of the patches of commit ``3149c42`` with a monitor in each
engine's prefetch, not kept, the runs gave the turns and the longest wait of
a register of threads 1 to 7 behind thread 0's listed below, summed and
maximized over the four engines. No wait came near the bound of 12 cycles of
*pec_cluster interface*, section 6.3, and the two runs that time thread 0 took
no turn, so none of their loads shows a turn's delay.

================  =====  ====================
Run               Turns  Longest wait, cycles
================  =====  ====================
``backpressure``  48     5
``commands``      1      3
``config``        0      2
``errors``        2,358  4
``idle``          0      0
``isa``           1      4
``local``         12     4
``lone``          0      3
``reset``         4      4
``swap``          2      4
``thread0``       0      3
``thread0_busy``  0      3
``workload``      18     4
================  =====  ====================

Two copies, not kept, show which part the bench needs. With the engine patch
alone on the frozen top, ``thread0_busy`` failed with ``thread0_missed`` 15
and ``local`` stopped at its watchdog. With writes that never yield (the yield
enable tied low in the decoder), ``thread0_busy`` passed with 0. The bench
therefore does not show a load that a write's yield saved, and the yield rests
on the rule of *pec_cluster interface*, section 6.3.


7. Refill bench patch
=====================

The directed runs of the refill ECO are kept in ``bench_refill0.patch``, made
with ``diff -u`` against ``tb/`` and ``tests/`` as ``bench_thread0.patch``
leaves them. ``make eco-bench`` applies the two patches in that order, each
with the checks of section 5, and after each it runs the patched generator for
the case files of that patch. By hand, the copy is made by the commands below,
and ``make eco-sim`` then runs the six new runs with all others::

   rm -rf build/eco_bench && mkdir -p build/eco_bench && cp -r tb tests build/eco_bench
   patch -p1 -d build/eco_bench < eco/bench_thread0.patch
   patch -p1 -d build/eco_bench < eco/bench_refill0.patch

The patch adds the files and changes listed below.

=================================  ===========================================================
File                               Change
=================================  ===========================================================
``tb/pec_cluster_tb.sv``           the cycles in which ``cfg_ready`` is low, from which the
                                   decoder's holds follow, and nine script codes that judge
                                   the runs below at the cluster ports
``tests/cases/gen_cases.py``       the six cases below
``tests/cases/refill0_*.hex``      new, written by the generator
=================================  ===========================================================

7.1 Runs
--------

Five runs use the same stimulus: thread 0 of engines 0 to 2 runs pairs of an
ADDI and a branch never taken, started four cycles apart at pairs one bank
apart, and thread 0 of engine 3 joins after a lead-in in which it is granted
alone. The four thread-0 requests then meet at one bank every four cycles and
engine 3 is granted last, which was confirmed in a trace of the arbiters in a
copy of the bench, not kept. The runs are listed below with the rule of
*pec_cluster interface*, section 6.3, that each judges.

==================  =================================================================  ================================
Run                 Check                                                              Rule
==================  =================================================================  ================================
``refill0_starve``  thread 1 of engine 3, a store every eight instructions, makes no   rule 5, threads 1 to 7 presented
                    request for more than 215 cycles while the four threads 0 run      within 13 cycles
``refill0_pairs``   a store that opens the third pair after a jump of thread 0         per-pair bound and the
                    issues at most 32 cycles after the jump, from a jump whose cycle   rows under contention
                    follows from a response edge and from one granted last at each
                    bank
``refill0_held``    a start to running thread 0 whose register holds a pair waiting    rule 7, a park withdraws
                    at its bank: its first load at edge k+15 to k+31, in four phases   nothing
``refill0_skid``    a start behind two one-word writes that yield to first pairs of    rule 9 and section 10,
                    thread 0 of two engines: holds as the starts give them, the load   k+2 to k+4
                    at k+12 plus one per hold, k+14 with both
``refill0_config``  a write swept across the first pair of a start to the same pair:   rule 9, section 8
                    the load at k+12, or k+13 when the write of the row is at the
                    output, and old or new word as the write's edge gives; a start
                    behind a yielding write runs the new word; a 48-word packet
                    while four threads 0 run: ``cfg_ready`` never low twice in a row,
                    every write at k+2 to k+5, every word run afterwards
``refill0_reset``   reset entry while one-word writes yield to four threads 0          rule 9 and section 9
                    spinning in their bank, at 24 points: every beat accepted up to
                    A+2 written, and hold cycles ending at A-1, A and A+1 all met
==================  =================================================================  ================================

7.2 Results
-----------

The figures below came from ``make eco-sim`` at commit ``9954994`` and again
after the merge of the last refill patches (commit ``07bf78f``), where all 19
runs pass. The six new runs also passed in the four-state simulator
(``make sim-poppy`` with the variables of ``make eco-sim``) with the same
figures, with the patch of commit ``9954994`` and the RTL of commit ``07bf78f``.

=====================================  =======  ======================================
``FIGURE``                             Value    Bound
=====================================  =======  ======================================
``gap_longest`` (``refill0_starve``)   65       215
``pair_store_after_jump_sample0``      15       32, the jump's cycle exact
``pair_store_after_jump_sample1``      13       32, from the latest cycle of the jump
``held_start_edge_phase0`` to ``3``    19, 18,  15 to 31
                                       17, 16
``start_edge_worst``                   14       k+14 with two holds
``write_edge_worst``                   5        5
``cfg_ready_low_cycles``               39       not judged
=====================================  =======  ======================================

Each check was seen to fail on a bad input, as listed below. The RTL copies
were made from ``build/eco/rtl`` in folders of ``build/`` and are not kept.

======================================================  ===================================================
Input                                                   Runs that fail
======================================================  ===================================================
the engine's refill patch of commit ``129e74f``,        ``refill0_starve``, no request for 1,776 cycles
before the turn of threads 1 to 7
the thread-0 patch alone                                ``refill0_skid``, ``refill0_config`` and
                                                        ``refill0_reset``, no hold met
a write that may yield twice in a row                   ``refill0_config`` (``cfg_ready`` low twice in a
                                                        row), ``refill0_skid`` (watchdog) and
                                                        ``refill0_reset``
a write that may yield from A+2 on                      ``refill0_reset``, a word lost
a refill granted while a write holds its bank           ``refill0_config``, refill at the write's edge
a park that withdraws thread 0's pair                   ``refill0_held``, the load at k+14
a bench copy with the bound 12 after the jump, or a     ``refill0_pairs`` and ``refill0_config``
write edge of at most k+4
a bench copy that sends the start four beats ahead of   ``refill0_config``, the started thread runs the
the write instead of behind it                          old word
======================================================  ===================================================

7.3 Not covered
---------------

- The runs see only the ports, so the arbiters' rotation in the stimulus and
  the waits of each pair rest on the trace named in section 7.1. In sample 1 of
  ``refill0_pairs`` the three pairs after the jump waited 1, 3 and 3 cycles at
  their banks, and the store still issued only one cycle after its uncontended
  cycle, because the branches of the first two pairs cover the waits. Sample 0
  met no contention after its jump.
- The bound of ``refill0_starve`` adds the rule's maxima and is more than three
  times the longest gap measured. The lower edge k+15 of ``refill0_held``
  holds only while thread 0's register holds a pair, as the stimulus makes it.
- The write edges of ``refill0_config`` are computed from ``cfg_ready``, so
  their check restates the decoder's rules and failed only against a wrong
  bound.
- No run was made on a netlist.
