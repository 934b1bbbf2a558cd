==========================================
M4: Engine mutant draw of the sign-off run
==========================================

The sign-off run of the engine at commit ``35626dd`` (``signoff run
signoff/pec_engine.toml``, the engine's step of ``make signoff``) ran the
testbench against mutants of ``pec_engine``, with a draw of its own that is
not the cluster's draw of record M3. A mutant of the engine module is present
in all four engines. The mutant check took 519 s of that run.

============================  ==================================================
Item                          Result
============================  ==================================================
mutants over all modules      28 of 30 caught (93.3%, bar 85%); mutant 8 was set
                              aside by the check's own rule and redrawn
mutants in control logic      18 of 20 caught and 1 proved equivalent (90%,
                              bar 70%)
============================  ==================================================

Four mutants survived, listed below with the outcome of this record.

======  =======  ============================================  ===========================
Number  Draw     Change                                        Outcome
======  =======  ============================================  ===========================
9       all      root gate enable of the engine: the           no port effect (section 2)
                 ``mem_rsp_valid`` term stuck at 1
24      all      refill pick: bit 0 of ``urgent[c] &           fails the ``lone`` run
                 after_last_q`` inverted at the input of its   (section 1)
                 OR
96      control  ``branch_not_taken``: ``execute_valid_q``     fails the ``lone`` run
                 stuck at 0                                    (section 1)
99      control  root gate enable of the engine: the counter   no port effect (section 2)
                 term ``reset_count_q != 2'd0`` inverted
======  =======  ============================================  ===========================

Each survivor was made by hand in a copy of ``rtl/`` under ``build/`` and run
through every run of the testbench with ``make sim`` and ``SIM_RTL_FILES``
pointing at the copy. On the testbench of commit ``35626dd`` all four copies
pass all eleven runs, as in the sign-off run.


1. Issue-timing probes
======================

Mutants 24 and 96 only make a thread issue one cycle later. No run of the
testbench of commit ``35626dd`` timed an issue after a branch not taken, or
after a jump behind another thread's swap, to the cycle. Its refill loop and
held starts are checked against bounds. Commit ``1e8b3b2`` adds issue-timing
probes as the last phase of the ``lone`` run, one engine at a time, with
``mem_req_ready`` high and no other engine running. Thread 0 of the engine is
answered on a held load, and the bench times its next store against the edge
*t* of that response, by the timing of *pec_cluster interface*, section 6.3.

- After a branch not taken, the store must transfer at edge *t*\+10: issue in
  cycle *t*\+2, the next issue three cycles later, and five cycles from issue
  to the port.
- After a taken jump, the store must transfer at *t*\+14, seven cycles after
  the jump. In this probe thread 7 of the engine is answered one edge after
  thread 0. It issues one instruction in the cycle after the jump and then a
  store, which is a swap. The jump's first refill request is therefore decided
  in the cycle after a swap, with thread 7 served last and no waiting thread
  after it in the turn. Thread 0 waits for its first pair, so it goes first
  (*pec_cluster specification*, section 6.7). The bench checks this set-up from
  thread 7's responses, one edge apart, and from thread 7's store at its own
  *t*\+8.

The results of ``make sim`` with the testbench of commit ``1e8b3b2`` are
listed below.

==========================  ===========  ===============================================
RTL                         Runs passed  First error
==========================  ===========  ===============================================
``rtl/`` (commit            11 of 11     none; every probe transfers at its edge
``35626dd``)
copy with mutant 24         10 of 11     ``lone``, issue-timing probes: ``engine 0
                                         thread 0: store after a taken jump
                                         transferred at edge t+15 of the load's
                                         response, not t+14``
copy with mutant 96         10 of 11     ``lone``, issue-timing probes: ``engine 0
                                         thread 0: store after a branch not taken
                                         transferred at edge t+11 of the load's
                                         response, not t+10``
copies with mutants 9, 99   11 of 11     none
==========================  ===========  ===============================================

Both mutants fail the same probe on all four engines. The set-up check was
seen to fail once. A copy of the ``lone`` case with thread 7's response three
edges after thread 0's, written to a folder under ``build/`` and not kept,
fails on the RTL with ``swap probe not set up`` on every engine. The ``lone``
run of the testbench of commit ``1e8b3b2`` also passes in the four-state
simulator on ``rtl/``.

Mutant 96 clears ``branch_not_taken``, the late readiness of a thread whose
branch resolves not taken in EX. The thread then becomes ready only from the
cleared wait bit one cycle later, and it issues in cycle *c*\+4 instead of
*c*\+3.

Mutant 24 sits in the refill pick that the engine prepares for the swap
candidate (``c = 1``, used in the cycle after a swap issue), as the mutant
netlist of the sign-off run shows. ``after_last_q[0]`` is always 0, because no
thread comes before thread 0, so the inverted bit makes the OR always 1. The
pick then never wraps around to the waiting threads at or before the thread
served last. In such a cycle no request is made, and the waiting thread asks
in a later cycle, one cycle later in the probe. The probe meets this case with
thread 0 waiting for its first pair and thread 7 served last.


2. Survivors without a port effect
==================================

Mutants 9 and 99 change only the cycles in which the engine's root gate
passes the clock. Neither changes, in any cycle, the value of an engine
register other than the gate's own counter, so the values and timing at every
port are unchanged. Only the engine's idle clock power
changes, which the testbench does not measure. Mutant 99 is the counter-term
counterpart of mutant 14 of record M3. Both arguments rest on the property
below.

**Idle cycles.** Call a cycle idle when ``rst_n`` is high, the busy register
is low and none of the strobes ``mem_rsp_valid``, ``fill_rsp_valid`` and
``thr_cmd_valid`` is high. The root gate of the RTL closes exactly in the idle
cycles in which the counter is 0. If the clock runs in an idle cycle, no engine
register other than the counter changes, and no SRAM is accessed.

The busy register loads the OR of the running bits, the captured command, the
three strobes and the activity terms: refill request or return queue, an
instruction in RF, EX or WB, the write buffer or a pending register-file write,
and the request slots, output register, owed bits or response register. It is
therefore low only when all of these were clear in the last clocked cycle, or
the engine is in its reset state, in which all of them are clear. If the clock
ran in the cycle before, each valid and enable register reloaded 0 at the edge
from those clear terms: ``rf_valid_q``, ``rf_swap_q``, the candidates' valid
bits, the read enable, ``execute_valid_q``, ``wb_write_q``, ``port_enable_q``,
``retire_valid_q``, the local memory's enables, ``out_valid_q``,
``response_valid_q`` and ``command_valid_q``. For ``rf_valid_q`` and
``rf_swap_q`` this needs that no instruction issued in that cycle either. A
valid candidate is prepared one cycle ahead from a thread that is running and
not park pending, and such a thread would still have been running, because a
thread stops running only when its park completes. The candidate registers
also name the same thread. If the gate was closed, the state is
still that of the idle cycle before, and the argument goes back to it.

In the idle cycle no thread runs, so no thread is ready or wants a pair. No
command, issue, resolution, response, landing pair or flush occurs. Every
register then loads its own value:

- the thread states and waits, which change only on those events;
- the held start word, which changes only on a held start;
- the prefetch pointers, counts, fetch and PC registers;
- the refill request register, which loads no request and keeps the turn
  registers ``after_last_q`` and ``urgent_last_q``;
- both candidate registers, which reload the current thread;
- all valid and enable bits, which reload 0.

The enables of the finer clock gates (request slots, response capture, pairs,
RF, EX and WB registers, write-buffer entries, retire register, command
capture) are all low, so the registers behind them are not clocked. The
register-file SRAMs see write and read enables of 0 and the local memory an
enable of 0. In shift mode ``scan_en`` opens every gate in both RTLs alike.

**Mutant 9.** The ``mem_rsp_valid`` term of ``gate_enable`` is stuck at 1, so
the root gate never closes. (The mutant list names the term by the net
``u_request_slots.u_response_gate.enable``, which is ``mem_rsp_valid``. The
response gate itself is not changed.) The mutant clocks the engine in every
cycle in which the RTL's gate is closed. These are idle cycles, in which a
clock changes no register. By induction over the cycles from reset, the
mutant's engine holds the same register values as the RTL's in every cycle.
Its outputs leave registers, so every port shows the same values at the same
edges.

**Mutant 99.** The counter term is inverted, so the enable is ``!rst_n ||
reset_count_q == 2'd0 || busy`` or a strobe. The two enables differ only in
cycles with ``rst_n`` high, busy low and no strobe, which are idle cycles. In
the two cycles after release the RTL's counter holds the gate open, while the
mutant's counter holds 2 and its gate stays closed unless a strobe comes. The
counter runs on the gated clock, so in the mutant it counts down on the first
two clocked edges. After that the term holds the mutant's gate open until the
next reset. In every cycle in which one engine is clocked and the other is
not, the cycle is idle, and the clock changes nothing but the counter. The
counter drives only the gate enable. The two engines therefore hold the same
registers in every cycle and show the same ports.

The same was seen in simulation. A copy of the testbench that wrote, every
cycle, the cluster ports and the ports of all four engines (``fill_req_*``,
``mem_req_*``, ``scan_out``) was run on ``rtl/`` and on the copies with
mutants 9 and 99. It was kept under ``build/`` and not in the project. In all
eleven runs, with the testbench of commit ``35626dd`` and with that of commit
``1e8b3b2``, the traces of both copies equal those of ``rtl/`` in every
cycle. The same comparison on the testbench of commit ``35626dd`` finds the
copy with mutant 24 different in 9 of the 11 runs and the copy with mutant 96
different in 7, although both pass all of them.


3. Run notes
============

The sign-off run's ``report.json`` lists a digest of ``tb/pec_cluster_tb.sv``
that matches no commit. The report was written at 21:17 UTC, while the
testbench in the working tree was being changed for commit ``1e8b3b2``. The
bench and mutant checks of the run had ended by 21:03 UTC, by the times of
their logs, before the first change, and the testbench was then that of commit
``35626dd``, which is also that of commit ``a91c9fd``. The RTL digests of the
report match ``rtl/`` of commit ``35626dd``, which is unchanged since.
