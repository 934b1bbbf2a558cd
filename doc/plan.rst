=========================
pec_cluster specification
=========================

1. Design
=========

``pec_cluster`` is the packet-engine cluster of a four-port industrial
Ethernet communications processor. It runs the frame-processing firmware
(redundancy, time-sync and filtering handlers) on four identical engines,
``pec_engine``, placed around a shared top. Each engine executes RV32I for
eight hardware threads and issues one instruction per cycle from one thread at
a time. It changes thread on an external load or store without losing a cycle.

The top holds the 8 KB control store as four interleaved banks and a 4x4
crossbar that refills the engines' prefetch buffers two instructions at a time.
It also merges the engines' external references onto the chip's memory port,
returns the responses by tag, and decodes the in-band configuration packets
that load the control store and start and park threads.

The cluster is built in IHP SG13G2 for one clock of 133.33 MHz (7.5 ns). At
first synthesis it contains about 55,000 cells and 16 SRAMs, listed below.

=================  ===================================  ================  =====
Use                Macro                                Size (um)         Count
=================  ===================================  ================  =====
Register file      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97   8
Local memory       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78   4
Control store      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78   4
=================  ===================================  ================  =====

SRAMs, clock gates and synchronizers are instantiated through their wrappers
(``pec_sram_rf``, ``pec_sram_local``, ``pec_sram_bank``, ``pec_clock_gate``,
``pec_sync``).


2. Levels, clock and modes
==========================

The design has two levels. Their names are fixed because the limits, the flow
and sign-off use them. The table gives their sizes at first synthesis, which
replace the estimates of the customer requirement (section 13).

=========  ===============  ================================  ===============================
Level      Module           Instances                         Size
=========  ===============  ================================  ===============================
Partition  ``pec_engine``   ``u_engine_0`` to ``u_engine_3``  13,123 cells each
Top        ``pec_cluster``  one                               2,413 own cells, 15,536 unique
=========  ===============  ================================  ===============================

There is one clock, ``clk``, created on port ``clk`` under that name in all
constraint files. It is taken from the packet SDRAM clock, so the memory
controller needs no crossing. There are no other clocks and no generated
clocks. The two modes are listed below.

======  ==========  ===========================================
Mode    Period      Use
======  ==========  ===========================================
func    7.5 ns      operation at 133.33 MHz
shift   40 ns       scan shift at 25 MHz, ``rst_n`` held high
======  ==========  ===========================================

Both modes are closed for setup and hold at the slow corner (1.08 V, 125 C)
with 5% OCV, and for hold at the fast corner (1.32 V) as well. The clock
uncertainty is 225 ps for setup and 50 ps for hold.

Each engine's clock passes one root gate beside its ports, and finer gates
below it serve the prefetch buffers, the request slots and the pipeline
registers. In the top, the datapath registers of the spine are gated, and the
control registers and the clock trunk run freely. The root gates add insertion
delay that the ungated spine does not see. The top's clock tree is therefore
balanced against the engine's clock-pin latency taken from the engine's timing
views, and hold between spine and engines is closed at both corners.


3. Reset
========

``rst_n`` is the only reset. It is active low and enters the cluster as an
asynchronous input. The cluster synchronizes it in both directions with two
flops without reset (``pec_sync``), so both assertion and release act on clock
edges. From the second synchronizer stage the reset proceeds in three steps.

1. At the next edge the handshake registers that face outside
   (``cfg_ready`` and ``mem_req_valid``) drop by synchronous reset, together
   with the register ``rst_hold``.
2. Two edges later the core reset register drops, after ``rst_settle``. It
   resets the spine logic asynchronously and feeds one reset register per
   engine, placed beside that engine's ports. The extra edge lets a beat that
   was accepted on the last open edge reach the control store or its engine
   before the decoder is cleared.
3. One edge later each engine's ``rst_n`` drops and resets the engine.

A port therefore stops accepting before the logic behind it is reset. On
release the same registers rise in the same order. The drain window then keeps
``cfg_ready`` low and drops responses for ``RESPONSE_DRAIN`` cycles, so that a
response owed to a request from before the reset cannot reach a restarted
thread. The port behaviour in each cycle around reset is given in
*pec_cluster interface*, section 9.

Inside the engine, ``rst_n`` goes straight to the asynchronous reset pins and
is never captured by a register, so an engine resets even while its root gate
is closed. The root gate is forced open while reset is low and for two cycles
after release, counted by a two-bit counter reset by ``rst_n``.

The synchronizer flops, ``rst_hold``, the core reset register and the
per-engine reset registers are not scan flops. ``rst_n`` must be low for at
least four cycles with the clock running.


4. Scan
=======

The cluster has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
with ``scan_en`` as the shift enable. Both levels declare these ports, and the
RTL ties the outputs low until scan insertion. Chain *i* runs from
``scan_in[i]`` through chain *i* of each engine in the order ``u_engine_0``,
``u_engine_1``, ``u_engine_2``, ``u_engine_3``, as the RTL wires them, and
then through a segment of the top's scan flops to ``scan_out[i]``. Each engine
ends its chain *i* with a lockup latch, which holds the chain's last bit
through the high phase for the next engine or the top's segment. The latch
sits inside the engine so that one engine view serves all four instances.
(An earlier text of this section gave a top segment first and the order 0, 1,
3, 2; the RTL, the layout's stitching and the routed netlist have the order
given here.)

The flops of each level are spread evenly over its eight chains. ``scan_en``
reaches the scan flops and the test enables of all clock gates without passing
a register, so an idle engine shifts although its root-gate enable is low. Shift runs at
25 MHz with ``rst_n`` held high. The chain lengths come from scan insertion and
are recorded with the run that inserts them in ``runs/``.


5. Interfaces
=============

The cluster has three interfaces and the scan ports, summarized below. Ports,
fields, formats and ordering rules are given in *pec_cluster interface*.

==================  ===============================  =====================================
Interface           Ports                            Partner
==================  ===============================  =====================================
Memory request      ``mem_req_*``, 72 bits           packet memory controller, alongside
Memory response     ``mem_rsp_*``, 40 bits           packet memory controller
Configuration       ``cfg_*``, 34 bits               host bridge, across the die
Scan                ``scan_en``, ``scan_in``,        test access
                    ``scan_out``
==================  ===============================  =====================================

Valid and data outputs of a level leave registers, with one exception. The
top's ``fill_rsp_data`` leaves the return multiplexer behind the read-data
registers. With the refill ECO the engine's ``fill_req_*`` leave port
registers that hold, in every cycle, what the multiplexer between its two
request registers shows (section 6.7, *Engine ECO patches*, section 6.4). A
``ready`` input is never registered by its receiver. It drives the load enable
of the sender's output register in the same cycle, so a transfer happens on
the edge where valid and ready are both high.


6. Engine
=========

6.1 Pipeline
------------

Each engine is a four-stage in-order pipeline of issue (IS), register read
(RF), execute (EX) and write-back (WB). One instruction issues per cycle, from
one of eight threads. Each thread has a program counter, prefetch
buffer, request slot and 32 registers.

6.2 Pipeline cycles
-------------------

Cycle *k* runs from rising edge *k* to edge *k*\+1, and a register loaded at
edge *k* holds its value in cycle *k*. An instruction that issues in cycle *k*
passes the stages listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - *k*
     - IS
     - The registered swap bit of the previous issue selects the thread from
       the two candidate registers. The head multiplexer follows and drives
       the register-file read addresses and the local-memory address
       (``imm[9:2]``). The head is decoded for a swap and for the local-load
       hold. The buffer entry is popped, the wait and park flags are set and
       the candidates for the next cycle are prepared. A refill request can
       be loaded in the same cycle.
   * - *k*\+1
     - RF
     - Both register-file outputs and the local-memory output are captured
       straight into registers. The instruction is decoded into the execute
       controls, the immediate, the AUIPC, LUI or link value and the target
       bits of a branch or JAL. The forwarding compares run, and a
       pre-forwarded value and a late-select bit are registered.
   * - *k*\+2
     - EX
     - The operand multiplexer, the ALU and branch resolution. A taken
       transfer flushes the thread's buffer and discards its pairs in flight,
       and a misaligned target parks the thread. An external request goes to
       the request output register if it is free, otherwise to the thread's
       request slot. A local store writes at the end of EX.
   * - *k*\+3
     - WB
     - The result is written through register-file port A, or into the write
       buffer if a returning load takes the port.

The latencies that follow for one thread are listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Timing
   * - Branch issued in cycle *k*, not taken
     - next issue in cycle *k*\+3
   * - Taken transfer issued in cycle *k*
     - next issue in cycle *k*\+7, after six waiting cycles
   * - Start command, ``thr_cmd_valid`` high in cycle *a*
     - first issue in cycle *a*\+6
   * - Park command, ``thr_cmd_valid`` high in cycle *a*
     - last possible issue in cycle *a*\+1
   * - External load issued in cycle *k*
     - ``mem_req_valid`` at the engine port from cycle *k*\+3 at the earliest
   * - Response at the engine port in cycle *r*
     - written through port A in cycle *r*\+1, also with an error status.
       The thread can issue in cycle *r*\+2, or parks on an error

6.3 Register file and forwarding
--------------------------------

The 256 registers (eight threads of 32) are held in two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs addressed by thread and register
number. Port A of both is written together and port B of each gives one read
port, ``rs1`` from the first and ``rs2`` from the second. Register ``x0`` reads
as zero in logic.

Port A takes a returning load first, then the write-back result, then a write
drained from the write buffer. The SRAM write enable must come from a
register, so it is set for every cycle in which a write may happen. A cycle
without a write writes ``x0`` of thread 0, which is never read.

The SRAMs do not resolve a read and a write of one address in one cycle. The
forwarding compares therefore run in RF on thread and register number, and
take the first match among the sources listed below.

========  =====================  ==========================================================
Priority  Source                 Content
========  =====================  ==========================================================
1         zero                   ``x0``
2         write-back register    the youngest result
3         write buffer           displaced results, at most one entry per thread and register
4         retire register        the port-A write of the read cycle
5         SRAM output            the register file
========  =====================  ==========================================================

The instruction that is in EX during the compare has no result yet. Its match
is registered, and its result is taken one cycle later from the write-back
register. Because the compares sit in RF, one retire register is enough. It
holds the port-A write of cycle *k*, which lands on the same edge as the read
of an instruction issued in cycle *k* and is missed by that read.

6.4 Write buffer
----------------

A returning load takes port A in the cycle after it reaches the engine. A
write-back result displaced by it waits in the write buffer, which is forwarded
in RF and drains when port A is free, so returns cost no issue slot. The
buffer has eight entries and never holds two writes to one thread and
register, by the rules below.

- A returning load cancels any buffered write to the same thread and register,
  so the load data remains. Such a write is always older in program order,
  because the thread issues nothing while it waits for the load.
- Every direct port-A write cancels the buffered entries of its thread and
  register.
- A displaced result overwrites an older entry of its own thread and register
  instead of taking a new one.

Eight entries are enough. An entry is created only when a returning load takes
the port, and that return ends one outstanding load. A load also leaves
write-back without writing, which lets one entry drain. The buffered results
and the loads past write-back therefore stay at eight or fewer, because each
thread has at most one load outstanding.

6.5 Local memory
----------------

The local memory is one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (1 KB) shared by
the engine's eight threads. A load or store is local when its base register is
``x0`` and its sign-extended immediate lies in 0x000 to 0x3FF. Any other load
or store is external, even when its computed address falls in that window. The
rule uses instruction bits only, so IS can decide a swap without waiting for an
address.

A local load presents its address from IS, and its data is captured on the
local memory's pin edge at the end of RF. A local store writes at the end of EX
with byte masks. A local load waits in IS while a local store is in RF or EX,
and its thread stays current, so local accesses take effect in issue order.

6.6 Thread swap and pick
------------------------

A swap costs no cycle. It happens when the issuing instruction is an external
load or store, a JAL, JALR or branch, an ECALL, EBREAK or illegal instruction,
or the last buffered instruction of its thread (registered count of 1). After
an external reference the thread waits for its response. After a control
transfer it waits for resolution in EX, and after a taken transfer also for
its first refill.

Readiness is taken one cycle ahead. A thread is ready in the next cycle when
all of the conditions below hold.

- It is running, not park pending, and no command for it arrives in this
  cycle.
- It waits for no response, or its response with status 0 is processed in
  this cycle.
- It waits for no branch, or that branch resolves not taken in this cycle.
- It holds at least one buffered instruction, or a pair for it that is not
  stale lands in this cycle.

Each cycle prepares the two candidates listed below. The swap decode of the
instruction issued in this cycle is registered and selects between them in the
next cycle.

=========  ===================================================================
Candidate  Thread
=========  ===================================================================
keep       the current thread while it stays ready, otherwise the next ready
           thread in round robin after it, and the current thread only if no
           other is ready
swap       the next ready thread after the current one, excluding it
=========  ===================================================================

A thread that swaps therefore cannot issue in the following cycle. A lone
thread that issues its last buffered instruction while a pair for it lands
loses one cycle.

The issue cycle only selects the candidate, passes the head multiplexer and
drives the SRAM addresses. This swap path must keep 0.5 ns of setup slack at
the slow corner after routing, because the thread-0 priority ECO adds a third
candidate to it (section 8.2).

6.7 Prefetch and refill
-----------------------

Each thread has a prefetch buffer of ``PREFETCH_DEPTH`` entries, held as
pairs. It requests the next aligned pair while a pair of its buffer is free,
counting pairs in flight, so a running thread requests in the same cycle in
which an issue frees the second entry of a pair. The engine sends at most one
refill request per cycle from its refill request register. Threads that wait
for their first pair after a flush go first, but never twice in a row while
another thread wants a pair. Within each group the threads take turns,
starting after the thread served last. Threads that keep branching therefore
cannot starve straight-line code of refills, which a fixed order did when four
threads spun on a local flag that a fifth thread was to set.

At most four pairs are outstanding per engine, counting the request register.
Refill pairs return in request order, so a four-entry return queue in the
engine names the thread of each returning pair, and ``fill_rsp_thread`` is not
used. The pairs are written straight into the prefetch buffer, which is the
engine's input register for ``fill_rsp_data``.

A taken transfer and a start flush the thread's buffer. A park does not
flush it, and the buffer is flushed by the start that follows. A request
already in the refill request register is not withdrawn. Pairs still in
flight for the thread at a flush are marked in the return queue and discarded
when they land.

The refill ECO (*pec_cluster interface*, section 6.3, rules 5 to 7) adds a
request register for thread 0, listed below, and takes thread 0 out of the
choice of the existing register, which then serves threads 1 to 7 with its
order unchanged.

=============================  ====  ===============================================
Register                       Bits  Content
=============================  ====  ===============================================
thread-0 request valid         1     loaded whenever thread 0 wants a pair and fewer
                                     than four places are taken
thread-0 request pair          10    thread 0's fetch pair
thread-0 first-word drop       1     the even word of an odd start is dropped
=============================  ====  ===============================================

Thread 0's register is presented whenever it is full, except in a turn of
threads 1 to 7, through a multiplexer after both registers whose select is
its valid bit and not the turn bit. The grant therefore only loads the
register that is presented, and the load enables gain one AND with register
outputs, so the boundary path from the request registers through the top's
arbiter back to the load enables grows by that gate and by the select and
multiplexer on ``fill_req_*``. A waiting request of threads 1 to 7 is not
replaced, because taking it back would need its thread's fetch pair, pair
count and first-pair flag restored. A second register needs no such undo and
no change of the round-robin state.

Because it keeps its request, the register of threads 1 to 7 can wait
behind thread 0's register for as long as that register is reloaded on every
grant. Four engines' thread 0 that meet at one bank every four cycles keep
the last of them reloaded in every cycle. A counter of two bits therefore
counts the cycles in a row in which the register of threads 1 to 7 is full
and hidden, and a turn bit, set when the third or a later such cycle ends
with a grant that reloads thread 0's register, presents the register of
threads 1 to 7 for the next cycle instead. The turn comes after a grant, so no
request of thread 0 that a bank already ranks is taken away, and thread 0's
new pair waits one cycle. The count of three is the longest run of thread 0's
register without contention (*pec_cluster interface*, section 6.3).

Both registers count toward the four places of the return queue. Thread 0's
register loads while fewer than four places are taken, and the register of
threads 1 to 7 also leaves one place free while thread 0 wants a pair. The count
does not include the pair that lands in the same cycle, because
``fill_rsp_valid`` arrives late, so thread 0's register reloads one cycle later
when the other register and two returning pairs hold three places. The pick
ECO offers thread 0's pop to both candidates alike, so thread 0's want needs no
late select. A flush of thread 0, which a taken transfer or a start causes,
empties its register unless the pair is granted in that cycle, in which case
the return queue marks it stale. The register does not load in a cycle of a
flush of thread 0, so it needs no discard bit. A park of any cause is not a
flush and does not touch the register (section 6.9). A start to parked
thread 0 and the start held behind a park find the register empty, because
the park completed only after its pairs had landed, so in practice only a
taken transfer withdraws a pair. The flush resets thread 0's fetch state
anyway, so the withdrawal needs no undo, and the first pair after a start or a
taken transfer never waits behind a stale one.

6.8 Request slots
-----------------

External requests wait in one request slot per thread. A slot cannot overflow
because a thread has at most one reference outstanding, so back-pressure on the
memory port never stalls the pipeline. A request from EX goes straight to the
request output register when that register is free and no slot waits.
Otherwise the waiting slots are served by round robin, starting after the
thread that last entered the output register, so a waiting request leaves after
at most seven other requests of its engine.

The slot keeps the address bits [1:0] and the load type, from which the engine
extracts and extends the returned lane. A response is taken only for a request
that has transferred at the memory port. The top keeps one outstanding bit per
tag. It registers the request register's valid bit and tag at each edge, and a
request counts as transferred at an edge after which the register no longer
shows it, because a tag is not presented again before its response. A
response sampled after that edge finds the tag outstanding until it is taken,
and the response register drops every other response. The edge at which the
port reset clears the request register counts as no transfer. The engine
keeps one owed bit per thread, set when the request leaves the engine, and
drops a response that no thread is owed.

The frozen RTL, which the closed configurations sign off, picks the lowest
waiting thread first and has no outstanding bits in the top. The request-path
patches of *Engine ECO patches*, section 9, bring both rules into the hand-off
design.

6.9 Thread control
------------------

Thread commands arrive as strobes on ``thr_cmd_*``. Each thread has one pending
start with its address, which holds a start that arrives while the thread is
not yet parked. A park of any kind completes when the thread has no response,
no unresolved control transfer and no refill outstanding, and a held start is
applied in the same cycle. The rules, in the order in which they apply, are
given in *pec_cluster interface*, section 6.

A park of any cause sets park pending at the edge after it arrives, so in
the cycle in which it arrives the thread still requests refill pairs as a
running thread. This holds for a command, a start to a running thread among
them, and for an ECALL, EBREAK, illegal instruction, misaligned target or
error status in the cycle in which it is issued, resolved or received. A pair
requested in that cycle is outstanding, and the park completes, and a held
start is applied, only once that pair has landed. With the refill ECO this
includes a pair of thread 0 that waits in thread 0's own register, which the
park does not withdraw, so the held start may wait for that pair's bank as
well. The testbench's held-start check in the ``lone`` run relies on this
rule.

6.10 Clock gates
----------------

The engine clock passes one root gate (``pec_clock_gate``, test enable from
``scan_en``). Its enable is the OR of reset, a two-cycle counter, an internal
busy register and the three input strobes (``mem_rsp_valid``,
``fill_rsp_valid``, ``thr_cmd_valid``). Reset sets the counter
asynchronously, and it counts down after release, so the gate stays open
through reset and for two cycles after it. The busy register resets to zero,
is set by any captured strobe and stays set while a thread runs or anything is
in flight. With all threads parked and nothing in flight the whole engine
stops. The kit marks its clock-gate cells as not for synthesis, so all gates,
including the finer ones on the prefetch buffers, the request slots and the
pipeline registers, are instantiated through the wrapper in the RTL.

A fault in the reset term cannot be told apart at the ports, which is why
mutant 14 of record M3 in ``runs/``, the term inverted, survives the
testbench. In reset the counter, set by reset itself, holds the enable high,
so the clock runs through reset with or without the term. Outside reset an
inverted term holds the gate open, and the engine runs ungated. The gate is
meant to close only in cycles in which no thread runs, nothing is in flight
and no engine register changes, so the ungated engine makes the same requests
at the same edges. Only its idle power rises, and the testbench does not
measure power. The idle run with each engine's gated clock counted
(``make gate-idle``, *Own checks*, section 9) sees it: every root gate must
stay closed in the idle window, and with the term inverted each engine's
clock rises in every cycle of it.


7. Top
======

7.1 Control store
-----------------

The control store holds 2048 words of 32 bits in four
``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks. Instruction pair *p* lies in bank
*p*\[1:0], row *p*\[9:2], so consecutive pairs fall in different banks. The
layout is tabulated in *pec_cluster interface*, section 4.2.

The memory enable of each bank is tied high, and the bank's clock passes a
clock gate that opens for any refill request to the bank or a configuration
write. An enable decoded from the arbiter cannot come from a register without
adding a cycle to the refill loop. A bank left enabled would read on every
edge, at about 50 pJ per read or roughly 26 mW for four idle banks.

7.2 Refill crossbar and arbiters
--------------------------------

Each bank has one arbiter over the four engines' refill request registers and
the configuration writer. It grants straight from those registers through
``fill_req_ready``. A configuration write wins its bank for one cycle, and the
engines rotate by round robin. An engine is granted when no engine ahead of it
in the rotation asks the bank for another row. The winner and the engines
behind it that ask for its pair are therefore granted together and take the
same read, so one bank read can serve up to four engines. The crossbar
compares the rows of every two engines for the arbiters, and each arbiter
decides the shared grants beside its round robin, not after it, which keeps
the top's part of the grant path within its share before wires (section 8.4,
record T1 in ``runs/``).

Shared reads prevent a lock between engines that run the same code a few
cycles apart. In a thread-order start the four engines begin the same threads
one cycle apart and request the same pairs. Under round robin alone each
engine waits for the other three on every such pair, and the grants keep the
one-cycle spacing, so the pattern repeats for as long as the threads run
(*pec_cluster reference model*, section 4.1).

Without contention the refill loop is three cycles, within the six that the
customer requirement allows. The cycles for a request register loaded at edge
*k* are listed below.

==============  ===================================================================
Cycle or edge   Event
==============  ===================================================================
cycle *k*       arbitration and shared grants, ``fill_req_ready`` from the grant,
                bank address multiplexer to the SRAM address, bank clock enabled
edge *k*\+1     request transferred, bank read, read-valid of the bank, grant,
                bank and thread registers of each granted engine loaded
edge *k*\+2     read-data register loaded, return select, ``fill_rsp_valid`` and
                ``fill_rsp_thread`` registers loaded
cycle *k*\+2    ``fill_rsp_data`` leaves the return multiplexer
edge *k*\+3     pair written into the engine's prefetch buffer
cycle *k*\+3    first instruction of the pair issues
==============  ===================================================================

A request valid in cycle *k* and granted in it therefore issues its first
instruction in cycle *k*\+3, three cycles from ``fill_req_valid`` to issue, or
four from the issue that frees the pair (section 11).

Under contention each cycle in which the bank grants other engines and not the
request adds one cycle. There are at most three such cycles, because each of
them grants the winner, which stands ahead of the request in the rotation, and
the rotation then starts after the winner, so the request moves at least one
place forward. One engine that asks for another pair can cost two of them.
With engines 0 to 3 asking one bank for pairs 5, 9, 5 and 5 and the rotation
starting at engine 0, engine 1 cuts the read of pair 5 off after engine 0, so
engine 0 is granted alone. Engine 1 takes the next cycle, and engines 2 and 3
are granted together in the third, two cycles late. Each write cycle of the
bank adds one cycle more, because a configuration write blocks every grant of
its bank in its cycle. A load packet whose beats come in consecutive cycles
writes the two words of a pair into one bank on consecutive edges and so holds
the bank two cycles, and a host that keeps loading one bank delays its refills
in every write cycle. Three grants of other engines and one packet's two
writes make the loop eight cycles.
Every engine receives its returns two edges after its grants, so they stay in
request order.

The refill ECO (*pec_cluster interface*, section 6.3, rules 8 and 9) ranks the
requests of each bank in two classes, thread 0 above threads 1 to 7. The
crossbar decodes a thread of 0 from each engine's ``fill_req_thread`` once for
all four arbiters, beside the row compares. Each arbiter keeps a second
rotation for thread 0 and picks two round-robin winners, one per class, and
the class of thread 0 wins when it has a request. The shared grants stay in
parallel: an engine is blocked by an engine that asks for another row and has
a request of a higher class, or of its class and ahead in that class's
rotation. The class terms come from registers and a three-input decode, so
they are ready before the row compares, and the grant path gains one gate.
Each class's rotation moves only when that class wins, so grants to thread 0
do not reorder threads 1 to 7 of the engines. The ECO also takes out the
crossbar's 24 flops of ``granted_thread`` and ``fill_rsp_thread``, which
served only the engines' ``fill_rsp_thread`` input that no engine reads
(section 6.7), and ties that input to 0 at the top.

An engine presents its request of threads 1 to 7 only in cycles in which its
thread-0 register is empty and in its turns (section 6.7), so that request
can be absent exactly when its turn in the rotation comes. Engines that spin in step then pass it over for
good. In the spin phase of the testbench's ``local`` run, four engines' thread
0 spinning in bank 0 kept engine 3's request hidden at each of its turns, and
the run stopped at its watchdog. The crossbar therefore keeps, for each
engine, one waiting bit and the bank of a request of threads 1 to 7 that was
presented and not granted. While that engine presents thread 0 instead, the
bank's arbiter counts the hidden request as one of threads 1 to 7 for another
row, so the engines behind it in the rotation wait until it is presented
again. The bit clears when the request is granted or the engine presents
nothing.

A write yields its bank when the class of thread 0 has a request there, the
write did not yield in the cycle before and the ports are not in reset entry
(``port_rst_n`` high, which is low from the cycle that ends at edge A+2). It
does not yield while a request of thread 0 asks for the row that it writes,
so that refill, as without the ECO, transfers after the write and returns the
new word, which the refill probe of the testbench's ``lone`` run measures.
Only one write is at the decoder output, so the crossbar decides the hold once
for all banks, from a row compare and a bank match per engine. The arbiter
then grants as without a write and drives the bank address from the winner,
and the decoder holds the write for one cycle (section 7.4). The bank's
write enable and the decoder's hold are therefore decoded from the engines'
request registers in the cycle of the write. The paths that this adds are
derived in section 8.1.

With the ECO a request of thread 0 waits at a bank for at most three grants of
thread 0 of other engines and at most four write cycles, one ahead of the
first of those grants and one after each, because a write that yields takes
the bank in the next cycle and a write that has not yielded always yields to
it. A request of threads 1 to 7 waits as described above, plus one cycle for
each request of thread 0 for another row of the bank, plus the cycles in which
it or a request ahead of it in the rotation is hidden behind its engine's
thread 0.
A write waits at most one cycle.

7.3 Memory merge and response routing
-------------------------------------

The merge selects by round robin among the four engines' request output
registers into the cluster's request output register beside the pins. It uses
``mem_req_ready`` in the same cycle and adds the engine number to the tag. An
engine request register loaded at edge *k* is granted in cycle *k* if the
output register is empty or ``mem_req_ready`` is high. The output register
loads at edge *k*\+1, so the earliest transfer at the port is at edge *k*\+2.
The merge passes one request per cycle while ``mem_req_ready`` stays high.

A response sampled at the pins at edge *t* sets the valid register of the
engine named by its tag, which is high in cycle *t*, and the engine captures it
at edge *t*\+1. The thread, data and status of the response go to all four
engines, and only the engine with its valid high uses them. Responses sampled
from edge A+4 through the end of the drain window are dropped (edges as in
*pec_cluster interface*, section 9).

7.4 Configuration decoder
-------------------------

The decoder accepts one beat per cycle, so ``cfg_ready`` is low only in reset
and in the drain window, and with the refill ECO also in the cycle after a
hold, as described below. The beat is captured beside the west-edge pins. The
decoder writes each control-store word into half a bank row with byte masks and
sends thread commands to the engines. The command fields ``thr_cmd_thread``
and ``thr_cmd_pc`` are bit fields of the decoder's store-word register, and the
engines use them only while ``thr_cmd_valid`` is high. The timing of a beat
accepted at edge *k* is listed below.

==============  ===================================================================
Edge            Event
==============  ===================================================================
*k*\+1          store write or ``thr_cmd_valid`` registered at the decoder output
*k*\+2          word written into the bank, or command captured by its engine
==============  ===================================================================

Refills of that bank transferred at edges up to *k*\+1 read the old word. The
write holds the bank in the cycle before edge *k*\+2, so the next refill
transfers at edge *k*\+3 or later and reads the new word. Control-store writes
do not update prefetch buffers, so firmware parks the threads that run from a
region before it reloads that region.

With the refill ECO a write at the decoder output can yield its bank for one
cycle (section 7.2). In that cycle, the hold, the whole decoder stands still:
the output registers keep the write, the beat register keeps the next beat and
the packet state (word address, count, packet flag) does not advance. A beat
accepted at the end of the hold cycle goes into a skid register beside the
west pins, and ``cfg_ready``, still from a register, is low in the cycle after
the hold. The write takes its bank in that cycle, the skid register passes its
beat to the beat register at its end, and ``cfg_ready`` rises again. The skid
register has a clock gate of its own, enabled by a beat accepted in a hold
cycle. The word address and count of the load are also clocked through a gate
of their own, so the hold reaches them at one enable and not at 23 data
inputs. The registered ``cfg_ready`` is kept, because the hold is decided late
in its cycle and the host bridge sits across the die (section 8.3). A register
of one bit notes that the write at the output has yielded, so it does not yield
again in the next cycle.

The decoder keeps its order, so writes and thread commands take effect in the
order of their beats, and every write of a packet is done before a command of
a later packet reaches its engine. Each hold delays the beats behind it by one
cycle. A beat accepted at edge *k* can meet at most three holds, that of the
write ahead of it, its own and, when it was taken into the skid register, that
of the write two ahead, so its word is written at edge *k*\+2 to *k*\+5 and a
command reaches its engine at edge *k*\+2 to *k*\+4. The rule of the
interface's section 8 on reads around a write applies with that edge. A write
yields only while ``port_rst_n`` is high, so the decoder does not hold in a
cycle that ends at edge A+2 or later, and every beat accepted up to edge A+2 is
written or sent by edge A+4, before the core reset clears the decoder. The
cases are listed below, for a write at the output whose hold cycle ends at
edge *h*.

==========================  ===================================================================
Hold cycle ends at edge     Effect on the beats accepted up to A+2
==========================  ===================================================================
*h* < A+1                   delays them by one cycle, the last is written by A+4
*h* = A+1                   ``cfg_ready`` is low at A+2, so no beat transfers there, and the
                            beats accepted up to A+1 are written by A+4
*h* >= A+2                  no hold, ``port_rst_n`` is low
==========================  ===================================================================

7.5 Drain window
----------------

After the core reset is released, a counter holds ``cfg_ready`` low and drops
all responses for ``RESPONSE_DRAIN`` cycles. The 5-bit tag cannot tell a
response owed to a request from before the reset from one owed to a restarted
thread, so the window covers the responses owed at reset entry. The memory
controller must answer within the window or be reset with the cluster.

7.6 Clock gates
---------------

The top has twelve clock gates, listed below. They gate 442 of its 567 flops,
and the other 125 are control and reset registers that run freely.

========================  =====  ===============================================
Register                  Gates  Enable
========================  =====  ===============================================
bank clock                4      refill request to the bank or configuration write
read-data register        4      the bank's read-valid register
merge output data         1      merge load
response data             1      ``mem_rsp_valid`` after the drain window
configuration beat        1      beat accepted
decoder output            1      store write or command
========================  =====  ===============================================

The refill ECO adds two gates, one for the decoder's skid register, enabled by
a beat accepted in a hold cycle, and one for the word address and count of a
load, enabled by a header or a write that is not held. It also closes the
gates of the beat register and the decoder output during a hold.


8. Timing budgets
=================

8.1 SRAM paths
--------------

The SRAMs have a clock-to-output of 5.06 to 5.57 ns at the slow corner. With
5% OCV the worst output arrives at 1.05 x 5.57 = 5.85 ns. The period less the
0.225 ns uncertainty leaves 7.275 - 5.85 = 1.43 ns, and about 1.3 ns after the
capture flop's setup. Each SRAM output is therefore captured by a register
placed along the SRAM's pin edge, with no logic in between.

The address setup of the SRAMs is negative (down to -0.78 ns), while the enable
setup is 0.32 ns. SRAM enables therefore come from registers or are tied.
Address, data and mask hold is 0.85 to 1.05 ns at the slow corner and 0.34 to
0.41 ns at the fast corner, so the SRAM inputs need delay cells, which the
flow adds by hold repair.

The refill ECO makes one exception. A write yields its bank in the cycle in
which a request of thread 0 asks for it, so each control-store bank's write
enable (``A_WEN``) is decoded in that cycle from the engines' request
registers, through the crossbar's class decode and row compare and the hold of
the write (section 7.2). The same decode drives ``cfg_ready``'s register and
the enables of the decoder's clock gates. These are registered boundary paths,
which the flow's constraints split as 2.625 ns for the engine to its port and
4.875 ns for the top (section 8.4). The write-enable setup is 0.45 to 0.97 ns
at the slow corner, which leaves the top 4.875 - 0.225 - 0.97 = 3.68 ns. The
address has a negative setup but passes the row select, and the hold reaches
the clock-gate enables, whose clocks arrive ahead of the flops behind them.

A timing run of the synthesized ECO'd top (``sta`` with the cluster's
constraints, ideal clocks and no wires, the slow and fast cell and SRAM
libraries and the ECO'd engine's timing views) gives the figures below for
paths through the engines' ``fill_req_*``. The top's part is the arrival at
the endpoint less the arrival at the engine's port in the engine's view
(0.70 to 0.96 ns at the slow corner).

=================================  ===================  ==================  ==================
Endpoint                           Top's part, slow     Setup slack, slow   Hold slack, fast
=================================  ===================  ==================  ==================
bank write enable (``A_WEN``)      1.82 ns              3.89 ns             0.39 ns
bank address (``A_ADDR``)          3.04 ns              3.94 ns             -0.01 ns
decoder clock-gate enables         1.93 ns              4.18 ns             0.53 ns
``cfg_ready`` register             1.94 ns              4.18 ns             0.61 ns
=================================  ===================  ==================  ==================

Against the budget the write enable leaves 3.68 - 1.82 = 1.86 ns for wires to
the four banks and for the slew of the row decode, and the top's part of the
write enable is shorter than that of the address by 1.2 ns. The
setup of 0.60 ns that the run took for the worst write enable lies within the
range above. A clock gate's clock arrives early by at most the delay of the
gate and of the gated tree, well under the setup slack of 4.18 ns, and the
early clock only adds to its hold slack. The write enable needs no hold
repair, with 0.39 ns from the engines and 0.03 ns from the decoder's own write
register at the fast corner. The address hold is short by 0.01 ns as without
the ECO and is mended by the delay cells above. The routed top's flat timing
decides these paths. ``A_DLY`` and ``B_DLY`` are tied high, the BIST
inputs are tied inactive and the register-file write masks are tied high.

8.2 Swap path
-------------

The swap path starts at the registered swap bit and the two candidate
registers, selects the current thread, passes the head multiplexer and drives
the addresses of both register-file SRAMs and of the local memory. The swap
decode of the head ends in a register and is not part of it. The path must
fit in one cycle including the SRAM address setup and keep 0.5 ns of slack
for the ECO. That leaves 7.5 - 0.225 - 0.5 = 6.775 ns from the clock to the SRAM
address pins, plus the negative address setup of the SRAM. With 5% OCV on the
data path about 6.45 ns remain for cell and wire delay. The path crosses from
the issue logic to three SRAM pin edges, so issue sits between the two
register-file pin edges (section 9.2). The slack of this path is recorded in
every placed run's record in ``runs/``.

8.3 Cluster ports
-----------------

The memory ports have 3.0 ns of outside delay each way, because the controller
sits alongside. The configuration stream has 3.75 ns, because the host bridge
is across the die. The time left inside the cluster at the slow corner,
after the 0.225 ns uncertainty, is listed below.

==============================  =============  ===========  ============================================
Port                            Outside delay  Left inside  Path inside the cluster
==============================  =============  ===========  ============================================
``mem_req_*`` out               3.0 ns         4.275 ns     output register beside the east pins
``mem_rsp_*`` in                3.0 ns         4.275 ns     capture register beside the east pins
``mem_req_ready`` in            3.0 ns         4.275 ns     merge and load enable of the output register
``cfg_ready`` out               3.75 ns        3.525 ns     register beside the west pins
``cfg_valid``, ``cfg_data`` in  3.75 ns        3.525 ns     capture register beside the west pins
==============================  =============  ===========  ============================================

``mem_req_ready`` also reaches the granted engine in the same cycle. The
4.275 ns are split between top and engine in section 8.4.

8.4 Engine boundary
-------------------

On each registered boundary path the engine takes at most 35% of the period
(2.625 ns) and the top the remaining 4.875 ns. The grants, the strobes and the
engine reset cross the boundary and then pass logic in the same cycle, so they
are split from the top side instead. The split is listed below. Each level's
check includes the clock uncertainty, and the engine delay is the input or
output delay that the engine's constraints and sign-off configuration use.

=================  ===========  ========  ============  ===========================================
Path               Engine side  Top side  Engine delay  Engine ports
=================  ===========  ========  ============  ===========================================
registered output  2.625 ns     4.875 ns  4.875 ns out  ``fill_req_*`` and ``mem_req_*`` outputs
registered input   2.625 ns     4.875 ns  4.875 ns in   ``fill_rsp_*``, ``mem_rsp_*`` and
                                                        ``thr_cmd_*`` except the strobes
grant              3.0 ns       4.5 ns    4.5 ns in     ``fill_req_ready``, ``mem_req_ready``
strobe             4.5 ns       3.0 ns    3.0 ns in     ``mem_rsp_valid``, ``fill_rsp_valid``,
                                                        ``thr_cmd_valid``
reset              6.0 ns       1.5 ns    1.5 ns in     ``rst_n``
=================  ===========  ========  ============  ===========================================

The grant budgets are derived as follows.

- ``mem_req_ready`` arrives at the cluster port at 3.0 ns. The top takes
  1.5 ns for the port buffer, about 1 mm to the merge and the grant, so the
  grant reaches the engine pin at 4.5 ns. The engine keeps 2.775 ns after the
  uncertainty for the load enable of its request register.
- ``fill_req_ready`` is computed from the engines' request registers. The
  engine's 35% to its port and 25% for bank select, row compare, round robin
  and the wires back give the same 4.5 ns.

The flow's engine constraints keep these budgets with the refill ECO. In the
engine, ``fill_req_*`` leave port registers that take what the multiplexer
after the two request registers will show (*Engine ECO patches*, section 6.4),
and ``fill_req_ready`` gains one AND before the load enable of the register of
threads 1 to 7 within the engine's 3.0 ns. In the top, the class decode runs
beside the row compare, and the hold of a write is a registered boundary path
from the engines' request registers to the bank's write enable, to
``cfg_ready`` and to the decoder's clock-gate enables, within the top's
4.875 ns (section 8.1). The select of the engine's multiplexer is an AND of
thread 0's valid bit and the inverted turn bit, both registers. The top's paths
behind the request outputs (the grant, the bank address and the memory merge)
take more than the top side of the table, in the closed top as well, so the
engine's sign-off constraints of each assembly give the request outputs the
shares that its top takes (*pec_cluster integration notes*, section 4.2).

The strobes reach the root gate, whose clock arrives earlier than the engine's
flops by the latency of the engine's tree. The top needs at most 1.6 ns for
them (a register and the refill return wires of about 2.1 mm). An arrival at
3.0 ns leaves the engine 4.275 ns after the uncertainty, or about 3.3 ns after
the gate's early clock, for the OR in front of the gate and its enable setup.
``fill_rsp_data`` leaves the return multiplexer after about 1.6 ns, within the
4.875 ns of a registered input. ``rst_n`` leaves the reset register beside the
engine's ports and spreads to the asynchronous reset pins inside the engine.

The lockup latch at ``scan_out`` opens on the falling edge, so the engine
takes half a period for ``scan_out`` and the top keeps 25%. These budgets are
written into the engine's sign-off configuration and handed over.

8.5 Placement gate
------------------

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in, must be within 5% of the period (WNS of -0.375 ns or better)
before detailed routing starts.


9. Floorplan
============

9.1 Macro area and engine core
------------------------------

Each engine holds two register-file SRAMs and one local memory, so its macro
area is 2 x (702.83 x 136.97) + 416.64 x 118.78 = 2 x 96,266.6 + 49,488.5 =
242,022 um2. The engine core is sized at 52% starting utilization, defined as
the synthesized standard-cell area with scan flops plus the macro area over the
core area. This is the quantity that OpenROAD's ``initialize_floorplan
-utilization`` uses. With the estimate of 300,000 um2 of standard cells, the
core area is (300,000 + 242,022) / 0.52 = 1,042,350 um2. As a 1.5:1 rectangle
with the wide side horizontal this is about 1,250 by 835 um. The final size
follows from the synthesized area in the same way. The first synthesis at the
default depth gives 260,607 um2 of standard cells before scan insertion,
below the estimate.

9.2 Engine macros and pins
--------------------------

In the engine's orientation the port edge is the south edge. The macros
are placed as listed below.

========================  =============  ===========  ===================  ==================
Macro                     Edge           Orientation  Pins face            x range (um)
========================  =============  ===========  ===================  ==================
register file, ``rs1``    north, west    R0           south, into rows     0 to 702.83
local memory              north, east    R0           south, into rows     742.83 to 1,159.47
register file, ``rs2``    south, west    MX           north, into rows     0 to 702.83
========================  =============  ===========  ===================  ==================

The north edge holds 702.83 + 40 + 416.64 = 1,159.47 um of macros, which fits
the 1,250 um width. If the measured width leaves less than 1,200 um, the local
memory moves inside the core at the east side with its pins facing south. The
band between the two register-file pin edges is 835 - 2 x 136.97 = 561 um tall.
Issue and execute sit in it, between the two register-file pin edges. The
prefetch buffers, the fetch logic and the root gate sit beside the ports.

The engine has 229 signal pins (93 outputs and 136 inputs). They stand on the
south edge from about 760 um to the east corner, east of the second
register-file SRAM, which gives about 490 um of edge on the vertical layers
Metal2 and Metal4. Placement density beside the thread-pick logic is kept low
enough for the cells of the thread-0 ECO.

9.3 Cluster
-----------

The engines are placed 2x2 around a horizontal spine, as listed below. All four
port regions face the middle of the spine.

================  ==========  ===========
Instance          Position    Orientation
================  ==========  ===========
``u_engine_0``    north-west  R0
``u_engine_1``    north-east  MY
``u_engine_2``    south-west  MX
``u_engine_3``    south-east  R180
================  ==========  ===========

The spine holds banks 0 and 2 at its west end and banks 1 and 3 at its east
end. The upper bank of each pair is placed in R0 and the lower in MX, so their
pin edges face each other across the band that holds the read-data registers.
The crossbar arbiters and return multiplexers, the merge and the configuration
decoder fill the middle of the spine, between the banks.

The main sizes of the cluster are derived as follows.

- Width. Two engines and the 40 um channel between them take
  2 x 1,250 + 40 = 2,540 um, and a 10 um margin at each side gives 2,560 um.
- Spine. Two stacked banks take 2 x 118.78 = 238 um, and a band of about
  192 um between them holds the read-data registers and the routing between
  their pin edges, so the spine is 430 um tall. The middle of the spine is
  2,540 - 2 x 784.48 = 971 um wide, or about 418,000 um2. At the engine's
  measured density (260,607 um2 for 13,123 cells) the top's 2,413 cells take
  about 48,000 um2, which is about 11% of the middle.
- Height. Two engines and the spine take 2 x 835 + 430 = 2,100 um, and the
  margins give 2,120 um.

The die is therefore about 2,560 by 2,120 um. The channel between west and east
engines is the only plain channel and is 40 um at most. The memory ports and
``clk`` (116 pins) leave on the east edge in the band between banks 1 and 3.
The configuration, scan and reset ports (54 pins) leave on the west edge in the
band between banks 0 and 2. Both bands are about 192 um tall, and the pins use
the horizontal layers Metal3 and Metal5. The outline joins the limits as a goal
on die area at RTL freeze.

9.4 Layers
----------

The layer use of each level is listed below.

===========  =================  ==========================================================
Level        Signals            Power grid
===========  =================  ==========================================================
Engine       Metal1 to Metal5   Metal1 rails, Metal5 straps over the SRAMs' Metal4 power
                                pins, TopMetal1 straps, which are the engine's supply pins
Top          Metal1 to Metal5   the same in the spine, and TopMetal2 straps that join the
                                engines' TopMetal1 pins and are the cluster's supply pins
===========  =================  ==========================================================


10. Power
=========

The supplies are ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!``
pins both connect to ``VDD`` and ``VSS!`` to ``VSS``. The grid of each level
uses the layers of section 9.4, with strap widths and pitches set in the
power-grid script of the level.

The static IR-drop limit of 3% per rail is shared out as 1.5% inside the engine
and 1.5% in the top grid, because the drops of the two levels add. Each level
is checked against its share at sign-off.

Standard-cell idle power, with all threads parked and no traffic, must be at
most 15% of sustained full-load power, because the enclosure is fanless. At
idle the engine root gates are closed, so idle power is the spine's clock tree
and registers plus the four root gates. The clock power of an ungated
register does not fall at idle, so the spine's datapath registers (read-data
registers, merge and response registers, decoder registers) are gated too, and
the bank clocks are gated as well (section 7.6). Only the 125 control and reset
registers and the clock trunk toggle at idle.


11. Throughput
==============

480 MIPS at 133.33 MHz is 0.9 instructions per cycle per engine. In the bench
workload each thread makes one external reference at every eighth instruction
and one taken branch at every 32nd, and memory answers 40 cycles after it
accepts a request.

The round trip from the issue of an external reference to the next issue of
its thread is 46 cycles, made up as listed below.

=======  ===============================================
Cycles   Step
=======  ===============================================
2        leaving the pipeline
2        engine and cluster request registers
40       memory
1        response register to the engine
1        register-file write and wake-up
46       total
=======  ===============================================

A taken transfer keeps its thread waiting six cycles. With a depth of 4, and
pairs requested in the issue cycle that frees them, a buffer runs dry for
about one cycle in each run of eight instructions. Eight instructions of one
thread then take 7 issue cycles, the 46-cycle round trip, a quarter of a
taken-transfer wait (1.5 cycles) and the empty buffer (1 cycle), which is 55.5
cycles. Eight threads therefore offer 8 x 8 / 55.5 = 1.15 issues per cycle.
A scheduling estimate with these latencies gives 0.92 to 0.93 instructions per cycle at a depth of 4 and about 0.97 at 6.
The first plan's registered handshakes and return bubbles gave 0.85 in the same
estimate. The reference model, with bank, merge and port contention, must show
at least 0.92 per engine (490 MIPS). Its results are given in *pec_cluster
reference model*.

The customer requirement also asks for four instructions per cycle from the
cluster with one ready thread per engine. This holds without bank contention;
each cycle in which a bank grants another engine's pair can cost the lone
thread one issue cycle. A lone thread in straight-line code
requests a pair in the issue cycle that frees two entries, and the first
instruction of that pair can issue four cycles later. With a depth of *D* the
thread holds *D* - 2 instructions for the three cycles in between, so it issues
every cycle only if *D* - 2 >= 3. The smallest even depth is 6, which sets
``PREFETCH_DEPTH`` (section 13).


12. Verification
================

The specification and the reference model come before the RTL. The
self-checking testbench is written from this specification and from
*pec_cluster interface* by someone other than the RTL author. It drives the
cluster ports only, compares every memory request and the final state reported
through memory against the model, and tests each engine where it stands. Its
runs are listed below.

================  ==========================================================================
Run               Covers
================  ==========================================================================
``isa``           every instruction, illegal encodings, lane extraction, target wrap and
                  misaligned targets
``workload``      the sustained workload in three start orders (engine by engine, thread by
                  thread across the engines, each thread at a random cycle within 300),
                  prints the lowest as ``FIGURE mips`` and gives the activity for
                  full-load power from the engine order
``idle``          all threads parked and no traffic, gives the activity for idle power
``swap``          back-to-back swaps with two and one ready threads, a thread waking in the
                  swap cycle, loads returning into registers with buffered writes
``backpressure``  random and long ``mem_req_ready`` stalls and four engines on one bank, one
                  response per request, no repeated or missing instruction
``reset``         reset alone, in mid-traffic with responses owed, in mid-packet, and an
                  access in the first cycle allowed after reset; reset with every engine
                  idle and its root gate closed, then starts in the first ready cycle
``commands``      park, reload and start with a reference outstanding, start to a running
                  thread, park after a held start, also under long back-pressure
``config``        short, long, unknown and interrupted packets, a write against a refill of
                  the same pair, writes to a bank one cycle before, during and one cycle
                  after refill reads shared by two to four engines
``errors``        error status on loads and stores, misaligned external accesses, responses
                  that no thread is owed
``local``         local loads and stores across threads, aliasing with external accesses
``lone``          one ready thread per engine in straight-line code, four instructions per
                  cycle; the refill loop, printed as ``FIGURE refill_loop_cycles``, and a
                  start held behind a refill pair in flight, on every thread and every
                  entry of the return queue; the port edges of a store after a branch not
                  taken (t+10) and after a taken jump decided in the cycle after a swap
                  (t+14)
``store_shared``  two one-pair packets rewrite two rows of a bank while thread 0 of all four
                  engines shares a read of a third pair of that bank, over 12 offsets in
                  both release orders, and every engine must run the third pair's words
================  ==========================================================================

The testbench patches of the ECOs add the ``thread0`` and ``thread0_busy``
runs, which time thread 0's issue against the thread-0 priority rule, and
the runs of the refill rules (*Engine ECO patches*, sections 5 and 7).

Scripts of the project cover what sign-off does not measure, as listed
below.

=====================  ==================================================================
Check                  Method
=====================  ==================================================================
Scan shift             ``make scan-sim`` shifts a pattern through every chain, engines idle
Four-state run         ``make xcheck`` (no control output unknown after reset)
Flat timing            ``make flat-timing``, both levels with extracted parasitics, every
                       engine port against the engine's sign-off constraints
Idle power             idle activity against the workload's full-load power, 15% at most
Floorplan check        placed design and flow settings against utilization, keep-outs, pin
                       sides, macro orientation, chains and routing layers
=====================  ==================================================================


13. Parameters
==============

The parameters of the RTL are listed below.

==================  ==========  =======  ============================================
Parameter           Level       Default  Range and use
==================  ==========  =======  ============================================
``PREFETCH_DEPTH``  engine      6        even values 2 to 6, entries per thread buffer
``RESPONSE_DRAIN``  cluster     64       2 or more, cycles of the drain window
==================  ==========  =======  ============================================

``PREFETCH_DEPTH`` is 6 because it is the only even depth at which a lone
ready thread issues every cycle (section 11). The RTL issues 96 instructions
of a lone thread in 96 cycles at a depth of 6, against 142 cycles at 4 and 237
at 2. At 6 the prefetch buffers hold 8 x 6 x 32 = 1,536 bits per engine,
against 1,024 at a depth of 4. The reference model still reports depths 2, 4
and 6.

The first synthesis was area-driven and counted the engine at both depths, as
listed below. The cell counts and areas include the three SRAMs.

=====  ======  =========  ===========  ===========
Depth  Cells   Registers  Clock gates  Area (um2)
=====  ======  =========  ===========  ===========
4      11,996  2,907      41           470,719
6      13,123  3,435      49           502,629
=====  ======  =========  ===========  ===========

Both areas include 242,022 um2 of macros. The engine at depth 6 lies below the
17,000 cells estimated in the customer requirement. The top, synthesized with
the engine as a black box, has 2,413 cells and 562 registers against its
estimate of 12,000 cells. The top holds all of its specified function, so
the planned sizes of section 2 are corrected to these figures.


14. RTL freeze
==============

The RTL is frozen from commit ``8d58e7f``, the last change of its function
(fair refill order). After the freeze an RTL change needs a reason from a
report, a review or a failing test, given in its commit and in ``runs/``. The
outlines of the signed-off layouts, derived from the measured areas, are
listed below, so that they can join the limits.

===========  ======================  ======================  ==============  ===============
Level        Die (um)                Core (um)               Die area (um2)  Core area (um2)
===========  ======================  ======================  ==============  ===============
pec_engine   1271.04 x 846.72        1261.44 x 839.16        1,076,215.0     1,058,550.0
pec_cluster  2571.84 x 2131.92       2562.24 x 2124.36       5,482,957.1     5,443,120.2
===========  ======================  ======================  ==============  ===============

The engine's core follows from its synthesized cell area with scan flops
(309,560 um2) and the macro area (242,022 um2), 551,582 um2 in all, at 52%
starting utilization (52.11% after the core is snapped to the site and row
grid) and a 1.503:1 aspect ratio. The core is 1,261.44 um wide, so the local
memory stays on the north edge. The cluster's core holds two engine outlines
side by side with a 20.16 um channel, and two engine outlines above and below
the 430.92 um spine, with a margin of 4.80 um and 3.78 um to the die edge.
The cluster's rows cover the spine alone (2562.24 x 408.24 um).

The changes made after the freeze are listed below.

===========  ===========  ===================================  ========================================  ======
Commit       Level        Change                               Reason                                    Record
===========  ===========  ===================================  ========================================  ======
``98b4a38``  pec_cluster  shared bank reads in the refill      thread-order start at 0.822 instructions  T1
                          crossbar                             per cycle per engine in the reference
                                                               model, below the 0.92 gate
``eb0ecff``  pec_cluster  shared grants decided beside the     the first form took the top's part of     T1
                          round robin (section 7.2)            the grant path over its share
===========  ===========  ===================================  ========================================  ======

The engine is not changed, so its database and views stand. The top's layout
and sign-off runs listed in ``runs/`` up to this change were made from the RTL
before it, and the top is to be synthesized and laid out again from the
changed RTL.
