=========================
pec_cluster design review
=========================

The architecture plan was reviewed before any design work, by reading the
customer requirement and the plan only. Each fault had to be shown by a
concrete case worked step by step through the plan: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans and the design's own hazards. The plan was then fixed. A second
review of the fixed plan found four more cases (R2-1 to R2-4), which are fixed
as well. The findings, their fixes and the runs that cover them are listed
below. A third review, of the shared refill reads added after the RTL freeze,
follows in its own section (R3-1 to R3-7), and a fourth, of the refill ECO, in
the last section (R4-1 to R4-6).

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 30 18

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With registered handshakes, a round trip of 50 cycles, a four-cycle
       refill loop and return bubbles, the workload reached 0.85 to 0.86
       instructions per cycle per engine (453 to 459 MIPS) against 0.90
     - serious
     - Unregistered ready, a 46-cycle round trip, a three-cycle refill loop into
       the prefetch buffer, returns through a write buffer, readiness one cycle
       ahead and a model gate of 0.92 per engine
     - reference model contention run (0.936 per engine at depth 6),
       ``workload``: passes at 496.1 MIPS on the RTL and on both netlists
   * - DR-2
     - With registered ready, a request accepted at one edge was presented
       again at the next, giving two responses for one tag and a store done
       twice. A third request pushed into a two-entry skid was lost and its
       thread hung
     - serious
     - Ready drives the sender's output-register load enable in the same cycle,
       one request slot per thread, refills granted from the engine's output
       register
     - ``backpressure``: passes on the RTL and on both netlists
   * - DR-3
     - Engine reset and scan enable passed the closed root gate. At power-up no
       engine flop was reset and ``mem_req_valid`` was unknown, and an idle
       engine did not shift
     - serious
     - The engine's ``rst_n`` goes straight to the asynchronous resets and holds
       the gate open during reset and two cycles after, busy resets to zero,
       ``scan_en`` drives the test enables, reset lasts at least four cycles
     - ``make xcheck``: passes on the RTL and the synthesized netlists.
       ``make scan-sim`` with idle engines: all eight chains pass on the
       routed netlists. ``reset``: passes
   * - DR-4
     - A start sent while a park waited for an outstanding load was ignored, and
       the thread stayed parked with no status to tell the host
     - serious
     - One held start per thread, applied when the park completes. Every park
       completes when the thread has no response, unresolved transfer or
       refill outstanding
     - ``commands``: passes, with park, reload and start under long
       back-pressure
   * - DR-5
     - With threads 0 and 1 ready, thread 0 swapped on a load and the prepared
       pick was thread 1 itself, so a fall-through issued before its branch
       resolved. A thread that became ready in the swap cycle lost its pick
     - serious
     - Two candidates prepared from registered state with readiness one cycle
       ahead, selected by the registered swap decode of the previous issue,
       with 0.5 ns of slack kept for the ECO
     - ``swap``: passes. Swap-path slack in the run records: +2.29 ns
       after routing of the engine (run E6), above the 0.5 ns kept for the
       ECO
   * - DR-6
     - A load accepted before a mid-traffic reset returned after the restarted
       thread had issued a new load and was taken as its data
     - serious
     - Drain window of ``RESPONSE_DRAIN`` cycles and a rule for the memory
       controller in *pec_cluster integration notes*
     - ``reset``: passes with responses still owed when reset ends
   * - DR-7
     - A load packet two words short had written two words before its fault
       showed, and a reset in mid-packet left the decoder reading instruction
       words as headers
     - serious
     - Words written as they arrive up to the count, commands only as
       single-beat packets, an idle decoder drops beats without the first-beat
       flag, a first-beat flag starts a new packet
     - ``config``, ``reset``: both pass, after the fix recorded in
       *B1: Bench: beat lost at reset entry*
   * - DR-8
     - Four engines and a configuration write on one bank make the refill loop
       eight cycles, against the six stated
     - minor
     - The six-cycle limit is stated for the loop without contention
     - ``lone``, ``backpressure``
   * - DR-9
     - The top dropped responses without thread state, and a duplicate could
       land in a full return slot
     - minor
     - The top passes each response outside the drain window to the engine
       named by its tag. The engine captures it in one register, without a
       slot that can fill, and drops it unless the thread's owed bit is set
     - ``errors``
   * - DR-10
     - Stale refill pairs after a taken branch, a park or a start could enter
       the buffer, because returns carry only the thread
     - minor
     - Returns in request order per engine, at most four pairs outstanding.
       A four-entry return queue names the thread of each pair and marks the
       pairs in flight at a flush, which are discarded when they land
     - ``commands``, ``swap``
   * - DR-11
     - The second register-file SRAM (0 to 703 um) overlapped the port span
       that began at 625 um
     - minor
     - Ports start east of the SRAM, at about 760 um
     - floorplan check
   * - DR-12
     - Asynchronous reset assertion changed ``mem_req_valid`` and ``cfg_ready``
       between edges toward partners that are not reset
     - minor
     - The handshake registers are reset synchronously
     - ``reset``, ``make xcheck``
   * - DR-13
     - Local-memory read data was registered beside the operands, about 450 um
       from a pin limited to 0.064 pF
     - minor
     - Captured on the local memory's pin edge
     - ``local``, SRAM output paths in the placed runs' records in ``runs/``
   * - DR-14
     - The kit marks its clock-gate cells as not for synthesis, so inferred
       gating would add none
     - minor
     - All clock gates are instantiated through the wrapper
     - ``idle``, idle-power check
   * - DR-15
     - An illegal instruction was not a swap, so the instructions behind it ran
       before the thread parked
     - minor
     - Illegal instructions and misaligned targets are swap conditions and park
       the thread
     - ``isa``, ``errors``
   * - DR-16
     - A register-based access to 0x000 to 0x3FF reads external memory while an
       ``x0``-based one reads local memory
     - minor
     - The aliasing is specified as a rule
     - ``local``
   * - DR-17
     - The strobes into the root gate cross the boundary and pass logic in one
       cycle, and the gate's clock arrives early by the engine's tree latency
     - minor
     - Separate strobe budget, root gate beside the ports
     - ``make flat-timing``, engine port budgets at sign-off
   * - DR-18
     - Spare cells placed for the ECO would not serve the design's function
     - minor
     - The ECO adds cells in free space beside the pick logic, where density is
       kept low
     - ECO sign-off run, ``make flat-timing`` on the ECO'd cluster
   * - R2-1
     - A write-back of thread T to ``x5``, displaced by returning loads, waited
       in the write buffer while T's load to ``x5`` returned and was written.
       The older buffered write then drained and overwrote the load data
     - serious
     - The write buffer has eight entries and holds at most one entry per
       thread and register. A returning load and every direct port-A write
       cancel the matching entries, and a displaced result overwrites an older
       entry of its register. An entry is created only when a return takes
       the port and ends one outstanding load, so buffered results and loads
       past write-back stay at eight or fewer
     - ``swap``, ``workload``
   * - R2-2
     - With a depth of 4, a lone thread in straight-line code issued 96
       instructions in 142 cycles, so one ready thread per engine gave about
       2.7 instructions per cycle instead of 4
     - serious
     - ``PREFETCH_DEPTH`` is 6
     - ``lone``
   * - R2-3
     - With asynchronous assertion, ``rst_n`` falling just before an edge reset
       the decoder's capture register while ``cfg_ready`` still signalled the
       transfer, so the host bridge saw a beat accepted that was never captured.
       The same fall reached the handshake registers unsynchronized
     - serious
     - Assertion is synchronized as well. The handshake registers drop first,
       the logic behind them two edges later and the engines one edge after
       that
     - ``reset``, ``make xcheck``
   * - R2-4
     - A start to a running thread was held with a park, and a park command
       followed. When the park completed the held start was applied, and the
       thread ran although the last command was a park
     - serious
     - Commands to one thread take effect in order, and a park clears a held
       start
     - ``commands``


Review of the shared refill reads
=================================

The refill crossbar was changed after the RTL freeze so that engines asking
one bank for one pair share a read (*pec_cluster specification*, sections 7.2
and 14, record T1 in ``runs/``). It was reviewed as a change of the
architecture, apart from the work that made it. The review read the arbiter
and crossbar RTL of commits ``98b4a38`` and ``eb0ecff``, the scheduler and its
tests of commits ``f8e6878`` and ``e43e20c``, the documents of commit
``001f255`` with record T1, *pec_cluster specification*, sections 7.2, 7.4,
7.6, 8.4, 10 and 14, *pec_cluster interface*, sections 8 and 10, *pec_cluster
integration notes*, section 4.2, *pec_cluster reference model*, sections 3 and
4, the constraints of both levels and the engine's prefetch unit. The runs
were made on the working tree at commit ``36942ea``, whose RTL is that of
``eb0ecff``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Run
     - Method
     - Result
   * - Testbench
     - ``make sim SIM_DIR=build/d_bench``
     - All eleven runs pass. ``mips_engine_order`` 511.1,
       ``mips_thread_order`` 514.7, ``mips_random_phase`` 512.3, ``lone_ipc``
       1.000 on every engine, ``refill_loop_cycles`` 3 (4 at most from the
       jump, on every engine)
   * - Scheduler tests
     - The five bank-policy tests of the reference model
       (``test_sched_thread_order_locks_without_shared_reads``,
       ``test_sched_bench_gate_every_start_order``,
       ``test_sched_shared_read_grants_the_engines_behind_the_winner``,
       ``test_sched_shared_by_all_grants_every_engine_of_the_pair``,
       ``test_sched_round_robin_grants_one_engine_a_bank``)
     - All five pass
   * - Start orders
     - The scheduler's ``measure`` at depth 6, 20,000 cycles after 2,000 of
       warm-up, for the nine start orders of R3-5 and the round robin, from a
       script that is not kept
     - Worst engine 0.935 or more with shared reads in every order
   * - Testbench, crossbar before the change
     - ``make sim SIM_DIR=build/d_bench_before`` with ``SIM_RTL_FILES`` naming
       the arbiter and crossbar of the parent of ``98b4a38``
     - All eleven runs pass. ``mips_thread_order`` 380.5,
       ``mips_engine_order`` 496.1
   * - Testbench, shared by all
     - The same with the arbiter and crossbar of ``98b4a38``, in
       ``build/d_bench_byall``
     - All eleven runs pass. ``mips_thread_order`` 517.9,
       ``mips_engine_order`` 511.6
   * - Top synthesis
     - ``make -o build/pec_engine/views/inputs.sum cluster-synth
       CLUSTER_BUILD=build/d_top``, with the engine views rebuilt after record
       T1
     - 2,489 cells, 567 registers, worst slack +0.612 ns at ``scan_out[1]``, a
       path that the change does not touch and that the synthesis estimate of
       the layout puts 0.029 ns short
   * - Top synthesis before the change
     - The same with the arbiter and crossbar of the parent of ``98b4a38``, in
       ``build/d_top_before``
     - 2,424 cells, 563 registers, worst slack +0.718 ns
   * - Grant timing
     - A static timing run of both netlists with the slow libraries, the top's
       constraints and ideal wires, from every engine's ``fill_req_valid`` and
       ``fill_req_addr`` pins to every ``fill_req_ready`` pin and to the bank
       address pins. The script is not kept
     - R3-4
   * - Four-state check
     - ``make xcheck CHECK_DIR=build/d_checks
       XCHECK_CLUSTER_NETLIST=build/d_top/synth/pec_cluster.v``
     - Passes on the RTL and on the netlist, no control output unknown
   * - Crossbar check
     - A testbench outside the project with the crossbar, the control store
       and the kit's SRAM models. Each engine holds its request until it is
       granted. Every ``fill_req_ready`` is compared with the rule of
       *pec_cluster interface*, section 8, and every return with its due cycle
       and with a copy of the banks. The case of R3-1 and the write cases
       listed below come first, then 200,000 cycles of random requests to two
       rows of each bank with a write in one cycle of eight. Not kept
     - 518,614 grants, 75,466 of them served by another engine's read, no
       mismatch. It failed on a copy whose arbiter ignores the row compare
       (72,452 mismatches) and on one that compares rows on bits [9:3]
       (141,171)

The review did not run placement, routing, flat timing or sign-off of the
changed top, equivalence of its netlist, scan insertion, ``make scan-sim``,
the idle-power check or the mutant runs.

The cases below were worked through the RTL and hold.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Case
     - Outcome in the RTL
     - Shown by
   * - Refill loop without contention
     - For a request register loaded at edge *k*, cycle *k* holds the bank
       decode, the row compares, the shared grant, ``fill_req_ready``, the
       bank address and the bank clock enable. Edge *k*\+1 transfers the
       request, reads the bank and loads ``read_valid``, ``granted``,
       ``granted_bank`` and ``granted_thread``. Edge *k*\+2 loads the
       read-data register, ``return_select`` and ``fill_rsp_valid``. In cycle
       *k*\+2 ``fill_rsp_data`` leaves the return multiplexer and the landing
       makes the thread ready for the next cycle. Edge *k*\+3 writes the pair
       into the prefetch buffer, and the instruction issues in cycle *k*\+3.
       The loop is three cycles from ``fill_req_valid`` to issue, and from the
       engine's output register to its input register, against six
     - ``lone``: ``refill_loop_cycles`` 3
   * - Returns out of order or two in one cycle
     - An engine has one request register and a request names one bank, so at
       most one arbiter grants it in a cycle. Each grant sets the engine's own
       ``granted`` register and returns exactly two edges later from the bank
       in ``granted_bank``. Returns therefore keep request order and come one
       per cycle at most, whether the read was shared or not
     - Crossbar check, every return at its due cycle. All bench runs
   * - Pair of a request cancelled by a taken transfer, park or start
     - The request register is not withdrawn (*pec_cluster specification*,
       section 6.7). The engine marks its entry in the return queue and drops
       the pair when it lands. A shared read gives each engine one return for
       each of its own grants and no other, so the marking works as for a
       single read
     - ``commands``, ``swap``. Crossbar check, no return without a grant.
       Whether these runs hold a shared grant to a marked entry was not
       counted
   * - Configuration write in the cycle of a shared grant, before it or after
       it
     - In its cycle the write holds the bank and blocks every grant, so the
       engines are granted together one cycle later and read the new word. A
       write in the cycle after a shared grant lands after the read, and every
       engine of the read gets the old word. After a write in the cycle
       before, every engine of the read gets the new word. The engines of one
       read always receive the same words, at the boundary of *pec_cluster
       interface*, section 8
     - Crossbar check, directed cases. The bench lacks the case (R3-2)
   * - Reset
     - The crossbar takes the core reset one edge before the engines. In that
       cycle the arbiters can still grant from the engines' registers, as
       before the change, and the engines reset at the next edge. ``granted``
       resets, so no return follows, and ``granted_bank`` and
       ``granted_thread`` need no reset
     - ``reset``, four-state check
   * - Ungated flops
     - The top's netlist has 125 of its 567 flops on the free clock, as
       *pec_cluster specification*, sections 7.6 and 10 state
     - Top synthesis

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 30 18

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - No test of the project checks the grant rule that *pec_cluster
       interface*, section 8, states. With engines 0 to 3 asking bank 1 for
       pairs 5, 9, 5 and 5 and the rotation starting at engine 0, the rule
       grants engine 0, then engine 1, then engines 2 and 3 together. The
       bench reports throughput without judging it, and all eleven runs pass
       with the round robin alone (380.5 MIPS in thread order) and with the
       form of ``98b4a38`` that shares with every engine of the pair. A
       crossbar without sharing or with another cut-off passes every run, and
       only the 480 MIPS goal at sign-off catches the loss of sharing. The
       crossbar checks of record T1 and of this review are not kept
     - minor
     - Addressed in commit ``244b9c4``. The unit bench
       ``pec_refill_crossbar_tb`` drives the crossbar and the control store
       with the kit's SRAM models, compares ``fill_req_ready`` in every cycle
       with the rule written in the bench, and checks each return two edges
       after its grant against its thread and a copy of the banks. It runs
       this case from both rotation starts, writes before, during and after a
       shared read, a load packet's two writes and 200,000 random cycles. It
       was built in Verilator with the cluster bench's options, outside make,
       and run on the RTL of ``eb0ecff``: seeds 1 to 3 pass, and seed 1 checks 368,291
       grants, 42,462 of them served by another engine's read. Seeds 1 and 2
       pass in the four-state simulator with the same figures. It failed on
       six altered copies: plain round robin, sharing with every engine of
       the pair, a write that does not block, the rotation moved past the last
       engine of a read, and, as in the crossbar check, the row compare
       ignored (every requester of the bank granted) and rows compared on bits
       [9:3]. The runs are listed in the bench's header. It has no make target
       yet
     - ``pec_refill_crossbar_tb``. The scheduler test
       ``test_sched_shared_read_grants_the_engines_behind_the_winner`` holds
       the case in the model
   * - R3-2
     - The ``config`` run has no shared grant (record T1 counted none among
       its 75 grants), so no bench run writes the control store against a
       shared read, although *pec_cluster interface*, section 8, promises that
       every engine of a shared read gets the words of that read
     - minor
     - Closed in release 1.2. The run ``store_shared`` has thread 0 of all
       four engines jump to one pair X, their responses one edge apart, while
       two one-pair packets rewrite two other rows of X's bank, swept over 12
       offsets in both release orders (24 samples). Every engine must run X's
       words, and its stores must come at the grant plus the refill loop and
       the issue to the port, one store per edge. No thread runs from the
       rewritten rows while they are written. On the RTL 16 shared reads meet
       12 writes held during a wait; on the patched RTL 12 shared reads meet
       32 writes that yield, 10 of them to a shared read (*Engine ECO
       patches*, section 7.6)
     - ``store_shared`` in ``make sim`` and ``make eco-sim``
   * - R3-3
     - *pec_cluster specification*, section 7.2, says that each engine ahead
       in the rotation that asks for another pair adds at most one cycle and
       that a configuration write adds one. In the case of R3-1 engine 3 is
       granted two cycles late while only engine 1 asks for another pair,
       because engine 1 cuts the first read off after engine 0 and then takes
       the next cycle itself. A load packet writes the two words of a pair
       into one bank on consecutive edges, so it holds the bank two cycles,
       and a host that keeps loading one bank delays its refills in every
       write cycle. The same paragraph also says that a request issues four
       cycles after the cycle in which it is decided, against cycle *k*\+3 for
       the arbitration cycle *k* of its table
     - minor
     - Addressed in commit ``9d6b334``. *pec_cluster specification*, section
       7.2, now counts the loop as three cycles from ``fill_req_valid`` to
       issue, or four from the issue that frees the pair, and adds one cycle
       for each cycle in which the bank grants other engines and not the
       request, at most three, with the case of R3-1, and one for each write
       cycle of the bank, two for a load packet's pair. Eight cycles hold for
       three grants and one packet's two writes. ``make docs`` passes
     - ``pec_refill_crossbar_tb`` runs the case and fails any grant later
       than three grant cycles of its bank and the bank's write cycles.
       ``lone`` shows the three cycles
   * - R3-4
     - The grant path meets its share only before wires. The top's part is at
       most 1.587 ns, from ``u_engine_0/fill_req_addr[7]`` through seven cells
       (inverter, AOI221, NAND4, AOI22, OAI21, OR2, NAND4) to
       ``u_engine_0/fill_req_ready``, which leaves 0.288 ns of the 1.875 ns
       share of *pec_cluster specification*, section 8.4, for the wires back.
       The latest arrival at an engine pin is 2.190 ns, from
       ``u_engine_3/fill_req_valid`` (1.046 ns in the engine), against the 4.5
       ns that the engine's constraints assume. Before the change the same run
       gives 2.014 ns, 0.139 ns over the share, and a bank address arrival of
       3.204 ns against 3.188 ns after it. Record T1's timing figures (1.643
       and 1.885 ns) were made with engine views that have since been rebuilt,
       so they no longer apply
     - minor
     - Closed in release 1.2 by a split re-derived from the layouts. The
       top's part of the grant is 3.46 ns in the closed top and 3.78 ns in
       release 1.1's hand-off top at sign-off (record X4, section 1), so
       neither top meets the 1.875 ns; the engine's sign-off of each
       assembly now carries the loads and shares that its top needs
       (*pec_cluster integration notes*, section 4.2), and ``make
       flat-timing`` holds every engine port of the assembly to them. Hold
       at the fast corner, ``granted_bank`` among it, passes at the top's
       sign-off and in flat timing; ``granted_thread`` is taken out (R3-7)
     - ``make flat-timing``, port budgets, on both assemblies (record X4,
       section 4)
   * - R3-5
     - The pointer moves only past the winner, so an engine granted with the
       winner keeps its place and can be granted again in the next cycle while
       an engine asking for another row waits. That engine is still granted
       within three grant cycles of its bank plus the write cycles, so no
       engine starves. The model holds the gate in nine start orders, with a
       worst engine of 0.935. They are thread order, thread order with the
       engines reversed, the engines two or three cycles apart in either
       direction, all engines in one cycle, engine order with the engines
       reversed, and threads and engines both reversed. Starting all engines
       in one cycle also locks the round robin (0.868 per engine)
     - note
     - None needed. Commit ``9eaa6d1`` adds thread order with the engines
       reversed, thread order with the threads reversed and the start of all
       engines in one cycle to ``test_sched_bench_gate_every_start_order``,
       and ``python3 model/test_model.py`` passes all 49 tests. The
       scheduler's ``measure`` at depth 6, 20,000 cycles after 2,000 of
       warm-up, from a script that is not kept, gives a worst engine of 0.942,
       0.931 and 0.943 in these orders with shared reads, and 0.926, 0.855 and
       0.868 under round robin alone. The threads-reversed order, not among
       the nine above, comes closest to the gate. The test failed with the
       round robin forced into it, at thread order (0.822)
     - ``test_sched_bench_gate_every_start_order``
   * - R3-6
     - The scheduler and the RTL apply the same rule. Both grant the winner
       and the following requesters of the bank up to the first that asks for
       another pair, and both move the rotation past the winner. After reset
       the model's rotation starts at engine 0 and the RTL's at engine 1
       (``last_engine`` resets to 0). That affects only the first grants after
       reset. The model also has no configuration writes, so it leaves out the
       write cycles of R3-3
     - note
     - None needed
     - Scheduler tests, crossbar check
   * - R3-7
     - The registers ``granted_thread`` and ``fill_rsp_thread``, 24 flops on
       the free clock loaded in every cycle, serve only the engines'
       ``fill_rsp_thread`` input, which no engine reads (*pec_cluster
       interface*, section 10). The change kept them in
       place of the arbiters' thread registers. They are 24 of the 125 ungated
       flops, and at idle they cost clock power only
     - note
     - Closed in release 1.2. ``cluster_rsp_thread.patch`` takes the 24
       flops out and ties the engines' ``fill_rsp_thread`` inputs low, in the
       top's ECO (*Engine ECO patches*, section 6.1)
     - ``make cluster-eco-equivalence`` against the patched top, ``make
       idle-power`` on the ECO'd cluster (record R5)


Review of the refill ECO
========================

The refill ECO gives thread 0's refill pairs the place that its pick has
(*pec_cluster interface*, section 6.3, rules 5 to 9). It changes the
architecture, so its rules were reviewed before the RTL, as the plan was. The
review read only the customer requirement and the changed documents of commit
``c344d32``: *pec_cluster specification*, *pec_cluster interface* and
*pec_cluster integration notes*, with the difference against the plan before
the change. It read no RTL and ran nothing, so each case below was worked by
hand through the documents' rules. Its cases were the starvation of threads 1
to 7 and of configuration writes, a write to the pair that thread 0 waits for,
a reset of one engine alone and of the top in the middle of a held write, the
throughput of the bench workload, the swap path, the refill loop's timing and
each bound that section 6.3 states. It found the six faults listed below.
The fixes are in the documents and patches of commits ``3149c42`` to
``053d79f``. The runs named in the last column are the ECO bench's directed
runs (*Engine ECO patches*, section 7), which were written from the corrected
documents and not from the RTL. ``make eco-sim`` runs them on the patched RTL
with the other 13 runs of the ECO bench.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 30 18

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Thread 0 of all four engines runs pairs of an ADDI and a branch not
       taken, the engines started four cycles apart at pairs one bank apart,
       so that every four cycles the four thread-0 registers ask one bank.
       Engine 3 is granted last at every bank, its thread 0 frees a pair in
       the cycle of each grant, and its thread-0 register reloads and stays
       full in every cycle. The register of threads 1 to 7 is never
       presented, and those threads stop, although thread 0 issues in only
       half of the cycles. Section 6.3 claimed that they are presented within
       24 cycles
     - serious
     - After the register of threads 1 to 7 has waited behind a full thread-0
       register for three cycles in a row, it is presented for one cycle
       when thread 0's register is next granted and reloaded. Three is the
       longest run of thread-0 pairs without contention (the three pairs
       after a start or a jump), so the turn never falls where the timings
       of the ``thread0`` runs hold. Threads 1 to 7 are presented at least
       once in every 13 cycles
     - ``refill0_starve``: the longest gap between the stores of thread 1 of
       engine 3 is 65 cycles, against a bound of 215 summed from the rules.
       It failed on the patch before the fix (no request for 1,776 cycles)
   * - R4-2
     - From the state of R4-1, a taken jump of engine 3's thread 0 withdraws
       its pending pair, and its three next pairs are each granted last, 9
       cycles after the grant without contention for the second pair. The
       bound of 8 cycles for a pair of thread 0 and the row of the last
       buffered instruction did not hold, because the delays of earlier
       pairs add up
     - minor
     - The bound is stated for each pair from a reference cycle, the later of
       the cycle after thread 0 wants the pair and the cycle after its
       predecessor's grant, and each row of the event table is derived from
       it
     - ``refill0_pairs``: a store that opens the third pair after a jump
       issues 15 and 13 cycles after the jump, against the bound of 32. It
       failed against a bound of 12 in a scratch copy of the bench
   * - R4-3
     - A park of a running thread 0, or a start to it, in the cycle in which
       thread 0's register loads a pair that then waits at a bank. The
       specification withdrew the pair at any flush, the interface only at a
       start or a taken transfer, and the held start applies about six
       cycles apart between the two readings
     - minor
     - Only a taken transfer withdraws a pair. A park of any cause leaves the
       request in place, and the park completes, and a held start applies,
       after that pair lands. The RTL already did so and was not changed
     - ``refill0_held``: first load at edges *k*\+16 to *k*\+19 after the
       start beat, within *k*\+15 to *k*\+31. It failed on a copy whose park
       withdraws the pair (*k*\+14)
   * - R4-4
     - A start beat behind two writes that yield reaches its engine at edge
       *k*\+4, where the table of engine ports still gave *k*\+2
     - minor
     - The engine-port section gives *k*\+2 to *k*\+4 with the ECO
     - ``refill0_skid``: load at *k*\+14 with both holds, *k*\+13 with one and
       *k*\+12 with none. ``refill0_config`` checks every write edge within
       *k*\+2 to *k*\+5 and that ``cfg_ready`` is never low two cycles in a
       row
   * - R4-5
     - The specification's interface rules still said that every valid and
       data output leaves a register and that SRAM enables come from
       registers, while ``fill_req_*`` now leave a multiplexer and the bank
       write enable is decoded from the engines' request registers. The write
       enable has 3.68 ns on the top's side, and no figure showed that it
       fits
     - minor
     - The rules name both exceptions, and the specification, section 8.1,
       derives the write-enable, ``cfg_ready`` and clock-gate enable paths
       from a timing run of the synthesized top (write enable 1.82 ns of the
       top's part at the slow corner, 3.89 ns of setup slack)
     - ``make flat-timing`` on the ECO'd cluster with both levels' extracted
       parasitics at both corners
   * - R4-6
     - The integration notes still described the top as unchanged, its
       netlist and GDS as the closed top's and its clock tree as built, so a
       hand-off made from them would have shipped the top without the ECO
     - minor
     - The introduction, section 5 and section 9 describe the ECO'd top, its
       netlist and GDS in the hand-off and the two new clock gates in its tree
     - ``make views``: the ECO'd top's netlist in the hand-off of
       ``pec_cluster_eco``

The review found these cases to hold: a write waits at most one cycle and
``cfg_ready`` is low at most every other cycle, a word is written by edge
*k*\+5 and a command reaches its engine by *k*\+4, a write to the pair that
thread 0 waits for gives the old words as section 8 states, writes stay ahead
of later commands, and every beat accepted up to edge A+2 is written by A+4
whichever cycle a write yields in. One engine cannot be reset alone, since the
cluster has one reset. The shared reads never grant two rows in one cycle, the
return queue's four places and its order hold, and the bench workload cannot
form the pattern of R4-1 because its threads 0 make an external reference
every eight instructions. ``refill0_config`` and ``refill0_reset`` run the
write and reset cases on the RTL (*Engine ECO patches*, section 7).


After the review, the layouts showed one fault in the refill ECO that its
cases, worked in cycles, could not show. The top's refill grant, from an
engine's request pins through the bank arbiters to ``fill_req_ready`` and
to the bank address, takes 3.6 to 3.9 ns at the slow corner after the
ECO, where *pec_cluster integration notes* give the top 1.875 ns of it,
and the ECO'd engine drove its request pins about 1 ns later than the
closed one. The ECO'd top missed setup by 0.469 to 0.591 ns at sign-off
(record X2, sections 6 and 7).

The fix keeps the grant's cycles and moves the engine's side of it: the
refill patch drives the request pins from port registers that take, each
cycle, the request that the multiplexer after both request registers will
show in the next one (*Engine ECO patches*, section 6.4). The port behaves
cycle for cycle as before, which ``make eco-port-proof`` proves by
k-induction and ``make eco-sim`` shows with unchanged figures, so no rule
of the interface and no case of this review changes, and no new review
was made. The pins come about 0.85 ns earlier, and the ECO'd cluster
meets setup at sign-off (record X3).

Release 1.2 keeps the grant's cycles and the refill rules. Its ECOs take
spare hold delays off the banks' shared address nets, size up the
engine's request port buffers and take out the top's 24 unread thread
flops (R3-7), and the split of the refill port between the levels is
re-derived from the layouts (record X4). No rule of the interface and no
case of this review changes, so no new review was made. Five of the six
mutants that survived release 1.1's draw on the ECO'd cluster are caught
by new bench runs when applied by hand. With those runs in the sign-off run
``local_refill0``, sign-off's own draw catches four of them; mutant 94 as
sign-off draws it (the flush term for ``fill_req_ready`` high only) still
survives, with no test that sees it and no proof. The sixth, an enable of
engine 2's root clock gate held open after reset, changes no port in any
run; the root gate check ``make eco-gate-idle`` sees it (*Engine ECO
patches*, sections 7.6 and 7.7).
