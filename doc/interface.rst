=====================
pec_cluster interface
=====================

``pec_cluster`` connects to the chip through a memory port toward the packet
memory controller, a configuration stream from the host bridge and the scan
ports. It has one clock, ``clk``, and one reset, ``rst_n``. It has no register
that can be addressed from outside. Firmware is loaded and threads are started
and parked through configuration packets, and the work of the firmware is seen
in the memory requests it makes. All transfers happen on the rising edge of
``clk``.


1. Cluster ports
================

The ports are listed below in their order of declaration.

==================  ===  =====  ===============================================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================================
``clk``             in   1      clock, 7.5 ns in operation
``rst_n``           in   1      reset, active low, asynchronous input (section 9)
``mem_req_valid``   out  1      request valid, from a register
``mem_req_ready``   in   1      request ready, used without a register
``mem_req_addr``    out  32     byte address
``mem_req_wdata``   out  32     store data, replicated into every lane (section 3.2)
``mem_req_size``    out  2      0 byte, 1 half, 2 word, 3 never sent
``mem_req_write``   out  1      1 store, 0 load
``mem_req_tag``     out  5      [4:3] engine, [2:0] thread
``mem_rsp_valid``   in   1      response strobe, no back-pressure
``mem_rsp_rdata``   in   32     aligned word that holds the load address, ignored for stores
``mem_rsp_tag``     in   5      the tag of the request answered
``mem_rsp_status``  in   3      0 ok, any other value an error (section 3.4)
``cfg_valid``       in   1      configuration beat valid
``cfg_ready``       out  1      configuration ready, from a register
``cfg_data``        in   34     [33] first-beat flag, [32] last-beat flag, [31:0] word
``scan_en``         in   1      scan shift enable, low in operation
``scan_in``         in   8      scan chain inputs
``scan_out``        out  8      scan chain outputs
==================  ===  =====  ===============================================================

A request carries 72 bits (32 address, 32 data, 2 size, 1 write, 5 tag) and a
response 40 bits (32 data, 5 tag, 3 status).


2. Handshakes
=============

2.1 Request and configuration streams
-------------------------------------

The request stream (``mem_req_*``) and the configuration stream (``cfg_*``)
use valid and ready. A request or beat transfers on the rising edge at which
valid and ready are both high. Any number of transfers can follow one another
on consecutive edges.

The cluster uses ``mem_req_ready`` without a register. It drives the load
enable of the cluster's request output register in the same cycle. Once
``mem_req_valid`` is high, it and the request fields hold until the transfer.
The one exception is reset entry, where ``mem_req_valid`` drops without a
transfer (section 9). The fields carry no meaning while ``mem_req_valid`` is
low.

``cfg_ready`` leaves a register. Without the refill ECO of section 6.3 it is
high in all cycles outside reset and the drain window, so the cluster takes
one beat per cycle. With that ECO it is also low in the cycle after a
control-store write yields its bank to a refill of thread 0 (section 7.2), so
the cluster takes at least one beat in every two cycles. ``cfg_data`` is
sampled only at a transfer.

2.2 Response strobe
-------------------

A response is presented for one cycle with ``mem_rsp_valid`` high and is
sampled on the next rising edge. There is no back-pressure, and the memory
controller can present one response in each cycle. ``mem_rsp_rdata``,
``mem_rsp_tag`` and ``mem_rsp_status`` are sampled only with
``mem_rsp_valid`` high.


3. Memory requests and responses
================================

3.1 Requests
------------

Each external load or store of a thread becomes one request. The tag names the
engine and thread. A thread has at most one request outstanding, so a tag is
not presented again until the response to its previous request has been
sampled. Every request, load or store, receives exactly one response.

3.2 Store data
--------------

``mem_req_addr`` holds the byte address as computed (``rs1`` + immediate).
The store data is replicated into every lane, as listed below, and the memory
writes the lanes selected by the address and the size. For a load,
``mem_req_wdata`` carries no meaning and is not compared by the testbench.

=========  ================  ========================================
Store      ``mem_req_size``  ``mem_req_wdata``
=========  ================  ========================================
SB         0                 ``{4{rs2[7:0]}}``
SH         1                 ``{2{rs2[15:0]}}``
SW         2                 ``rs2``
=========  ================  ========================================

3.3 Load data
-------------

The memory returns the whole aligned word that holds the address, with its
lanes as in memory (byte *k* of the word in bits [8k+7:8k]). The engine
extracts and extends the value as listed below, with the address bits [1:0] of
the request.

=========  ================  ===============================================
Load       ``mem_req_size``  Value written to ``rd``
=========  ================  ===============================================
LB         0                 byte at ``addr[1:0]``, sign-extended
LBU        0                 byte at ``addr[1:0]``, zero-extended
LH         1                 half at ``addr[1]``, sign-extended
LHU        1                 half at ``addr[1]``, zero-extended
LW         2                 the whole word, ``addr[1:0]`` ignored
=========  ================  ===============================================

A load to ``x0`` is sent and answered as usual, and its data is dropped.

3.4 Status
----------

A status of 0 means the access was done. Any other value is an error. For a
load the data is extracted and written as usual, and the thread then parks. For
a store the thread parks. ``mem_rsp_rdata`` is ignored for stores.

Responses can return in any order across threads. A response whose tag has no
request outstanding is dropped. A request is outstanding from its transfer until
its response is sampled, so a response sampled at or before the edge at which
its request transfers is dropped.

3.5 Misaligned external accesses
--------------------------------

A half at an odd address or a word at an address that is not a multiple of 4
is sent as computed, with the unaligned address and its size. The memory
answers as it chooses, and the testbench answers with a nonzero status. The
lane is selected as in section 3.3, so ``addr[0]`` is ignored for halves and
``addr[1:0]`` for words.


4. Address map
==============

4.1 Spaces
----------

A thread sees the three spaces listed below.

==============  ==================  ===================  ===============================================
Space           Size                Addresses            Reached by
==============  ==================  ===================  ===============================================
Control store   8 KB, 2048 words    0x0000 to 0x1FFF     instruction fetch, written only by load packets
Local memory    1 KB per engine     0x000 to 0x3FF       loads and stores with base ``x0`` (section 4.3)
External        4 GB                any byte address     every other load and store, on ``mem_req_*``
==============  ==================  ===================  ===============================================

Loads and stores cannot reach the control store.

4.2 Control store
-----------------

The control store is addressed by an 11-bit word address *w*. Instructions are
fetched in aligned pairs, and the pair index, bank, row and half follow from
*w* as listed below.

===========  ===============  ====================================================
Field        Bits             Use
===========  ===============  ====================================================
pair *p*     *w*\[10:1]       ``fill_req_addr`` of the refill
bank         *w*\[2:1]        *p*\[1:0], consecutive pairs in different banks
row          *w*\[10:3]       *p*\[9:2], row of the 256x64 bank
half         *w*\[0]          0 bank bits [31:0], 1 bank bits [63:32]
===========  ===============  ====================================================

For example, word 0x005 is pair 2, held in bank 2, row 0, bits [63:32]. Word
0x7FF is pair 0x3FF, held in bank 3, row 0xFF, bits [63:32].

The instruction byte address has 13 bits. The value of ``pc`` seen by AUIPC
and by link registers is the 32-bit number ``{19'b0, w, 2'b00}``. Sequential
fetch after word 2047 continues at word 0.

4.3 Local memory and aliasing
-----------------------------

A load or store is local when its ``rs1`` field is ``x0`` and its
sign-extended immediate lies in 0x000 to 0x3FF. Any other load or store is
external, even when its computed address is below 0x400. The rule reads the
instruction only, as the examples below show.

==========================  ============================  ==========================
Instruction                 Register state                Access
==========================  ============================  ==========================
``lw x5, 0x10(x0)``         any                           local word 4
``lw x5, 0x400(x0)``        any                           external, 0x00000400
``lw x5, -4(x0)``           any                           external, 0xFFFFFFFC
``lw x5, 0x10(x6)``         ``x6`` = 0                    external, 0x00000010
==========================  ============================  ==========================

The local word index is ``imm[9:2]``. A byte uses lane ``imm[1:0]``, a half
uses ``imm[1]`` and ignores ``imm[0]``, and a word ignores ``imm[1:0]``. A
misaligned local access is therefore aligned down and does not park the
thread. Stores write only their lanes. Loads extend as in section 3.3. Each
engine has a separate local memory, shared by its eight threads.


5. Instruction set
==================

The engines execute RV32I as listed below. All other encodings are illegal,
including the all-zero word, opcodes outside the table, SYSTEM with a nonzero
``funct3`` and any ``funct3`` or ``funct7`` that encodes none of the
instructions in the table.

================  ==================================================  ===================================
Group             Instructions                                        Notes
================  ==================================================  ===================================
Upper immediate   LUI, AUIPC                                          AUIPC adds to ``pc`` (section 4.2)
Jumps             JAL, JALR                                           link ``pc`` + 4 in 32 bits
Branches          BEQ, BNE, BLT, BGE, BLTU, BGEU                      target rules below
Loads             LB, LH, LW, LBU, LHU                                local or external (section 4.3)
Stores            SB, SH, SW                                          local or external (section 4.3)
Immediate ALU     ADDI, SLTI, SLTIU, XORI, ORI, ANDI, SLLI, SRLI,     result in ``rd``
                  SRAI
Register ALU      ADD, SUB, SLL, SLT, SLTU, XOR, SRL, SRA, OR, AND    result in ``rd``
MISC-MEM          FENCE and any other ``funct3``                      no operation
SYSTEM            ECALL, EBREAK                                       parks the thread
================  ==================================================  ===================================

``x0`` reads as zero and writes to it are dropped. Registers are not cleared by
reset or by a start, and their contents after power-up are unknown, so programs
initialise what they use.

The link value is ``pc`` + 4 computed in 32 bits, so a jump at word 2047
(``pc`` 0x1FFC) links 0x2000. Jump and branch targets are computed in 32 bits,
JALR then clears bit 0, and the result is taken modulo 0x2000. A taken target
with bit 1 set parks the thread, and ``rd`` is not written.

A thread parks for any of the causes listed below.

=====================================  ============================================
Cause                                  Effect on registers
=====================================  ============================================
park command                           none
ECALL or EBREAK                        none
illegal instruction                    none
taken target with bit 1 set            ``rd`` not written
nonzero response status                load data written first
=====================================  ============================================

No instruction after the parking instruction issues. The park takes effect
once the thread's outstanding external reference and refills are complete.


6. Threads
==========

6.1 States
----------

A thread is in one of the four states listed below.

=========================  ==========================================================
State                      Meaning
=========================  ==========================================================
parked                     issues nothing and holds no pending start
running                    started, issuing or waiting for a response, a branch or a
                           refill
park pending               issues nothing, waits for its outstanding reference and
                           refills
park pending, held start   as park pending, with one start and its address held
=========================  ==========================================================

6.2 Start and park rules
------------------------

The rules below apply in this order.

1. After reset all threads are parked.
2. Commands to one thread take effect in their order of arrival. Commands to
   different threads do not interact.
3. A start to a parked thread sets its program counter to the start word
   address, flushes its prefetch buffer, discards refill pairs still in flight
   for it and makes it running. The thread becomes ready when its first pair
   lands. For an odd start word, the even word of the first pair is dropped.
4. A start to a thread that is running or park pending acts as a park and is
   held. The held start is applied, as in rule 3, when the park completes.
5. A later start replaces an earlier held start, with its address.
6. A park clears a held start.
7. A park of any cause completes once the thread's outstanding external
   reference and refills are complete. A load that is outstanding writes its
   data before the park completes.
8. A park to a parked thread has no effect.

The table below gives the same rules as transitions.

=========================  =========================  =========================  ==========================
State                      Start to address *a*       Park                       Park completes
=========================  =========================  =========================  ==========================
parked                     running from *a*           parked                     not applicable
running                    park pending, held *a*     park pending               not applicable
park pending               park pending, held *a*     park pending               parked
park pending, held *b*     park pending, held *a*     park pending               running from *b*
=========================  =========================  =========================  ==========================

ECALL, EBREAK, an illegal instruction, a misaligned taken target and an error
status move a running thread to park pending. An error status to a thread that
holds a start keeps the start; only a park command clears it.

A commanded park stops issue in the cycle after the engine receives it.
Instructions issued before that complete, so which instruction of the thread is
the last to issue depends on timing. The testbench must not depend on it.

6.3 Thread pick
---------------

Each engine issues at most one instruction per cycle. A thread is ready in a
cycle when it is running, has no response outstanding, waits for no branch to
resolve and holds at least one instruction in its prefetch buffer. The engine
prepares readiness one cycle ahead, from the responses, branch resolutions and
refill pairs of the cycle before.

The current thread issues in every cycle in which it is ready until it reaches
a swap point, which is an external load or store, a JAL, JALR or branch, an
instruction that parks the thread, or the last instruction in the thread's
prefetch buffer. In the next cycle the first ready thread in round robin after
it issues. The thread that swapped is not picked in that cycle, even when it is
ready again. A local load that waits for a local store (section 8) keeps its
thread current, and no thread issues in that cycle.

The engine ECO for thread 0, the link-event handler, changes the pick by the
rules below. The ECO is applied to the routed engine from a patch to a copy of
the RTL (*pec_cluster integration notes*, section 8). The frozen RTL
(*pec_cluster specification*, section 14) picks by round robin alone.

1. Thread 0 issues in every cycle in which it is ready, ahead of the current
   thread and of the round robin.
2. In the cycle after thread 0 issues a swap point it is not picked, as any
   thread that swaps.
3. Threads 1 to 7 issue only in cycles in which thread 0 does not. Among them
   the round robin goes on unchanged. A thread that thread 0 displaced before
   its swap point issues again as soon as thread 0 leaves, and the rotation
   continues after it.
4. A local load of thread 0 that waits for a local store keeps thread 0
   picked, and no thread issues in that cycle.

Rule 2 matters only when thread 0 is ready again in the cycle right after its
own swap. That happens when it issues the last instruction in its buffer in the
cycle in which its next pair lands, and thread 0 then issues one cycle later.
The readiness that the engine prepares in the swap cycle does not yet reflect
the swapping instruction, and the swap decode arrives too late in that cycle to
correct it, so the ECO keeps the rule of the frozen RTL here.

Because readiness is prepared one cycle ahead, thread 0 issues in the first
cycle in which it is ready. The table below gives that cycle for each event
that makes thread 0 ready, without refill contention. Cycles are counted as in
*pec_cluster specification*, section 6.2, and edges *t* and *k* are rising
edges of ``clk`` at the cluster ports.

=========================================================  ================================
Event of thread 0                                          Next issue of thread 0
=========================================================  ================================
response with status 0 sampled by the cluster at edge *t*  cycle *t*\+2
start packet to parked thread 0 accepted at edge *k*       cycle *k*\+7
taken transfer issued in cycle *c*                         cycle *c*\+7
branch not taken issued in cycle *c*                       cycle *c*\+3
last buffered instruction issued in cycle *c*              cycle *c*\+2 at the earliest
=========================================================  ================================

Without the refill ECO below, refills of other threads can delay the first
pair after a start or a taken transfer, and with it the cycle in which thread 0
becomes ready, but not its pick once it is ready. With it, only the causes
listed after rule 9 delay a pair of thread 0.

At the ports, an external load or store that thread 0 issues in cycle *i* is
transferred at edge *i*\+5 at the earliest. It transfers at exactly that edge
when ``mem_req_ready`` is high, no other thread of its engine has an external
request waiting and no other engine presents one. Under these conditions a load
of thread 0 that directly follows the response to its previous load is
transferred at edge *t*\+7, and a load that is the first instruction of a start
at edge *k*\+12, whatever else threads 1 to 7 of the engine execute. Without
the ECO the same load waits until the current thread reaches a swap point.
With the refill ECO both edges also hold while threads 1 to 7 of every engine
refill and control-store writes are sent, provided that no other engine's
thread 0 asks the same bank in the same cycles. For the load after a response
this needs the load's pair granted in cycle *t*\-1 or earlier. Under the
proviso, thread 0's register loads a pair in the cycle after thread 0 wants it,
once thread 0's earlier pairs are granted, or one cycle later when it reloads
without a free place or for a turn of threads 1 to 7 (rules 5 and 6), and the
bank grants it at most 2 cycles after that. For the load after a start it needs that no write ahead of
the start beat in the decoder yields its bank.

Thread 0 leaves the pick only at a swap point. The table below gives the cycles
that each swap point leaves to threads 1 to 7 before thread 0 is ready again,
without contention.

==========================================  ===============================================
Swap point of thread 0                      Cycles left to threads 1 to 7
==========================================  ===============================================
external load or store                      the round trip less one, 45 with the 46-cycle
                                            round trip (*pec_cluster specification*,
                                            section 11)
taken transfer                              6
branch not taken                            2
last instruction in the buffer              1, or more until its next pair lands
ECALL, EBREAK, illegal instruction, park    all, until thread 0 is started again
==========================================  ===============================================

A thread 0 that issues *n* instructions between swap points that each leave *r*
cycles therefore takes at most *n* of every *n* + *r* cycles. With the mix of
the bench workload, an external reference every eight instructions, that is 8
of every 53 cycles. In a loop of *n* instructions closed by a taken branch and
without external references it is *n* of every *n* + 6. A thread 0 that reaches
no swap point takes every cycle, and threads 1 to 7 do not issue until it does.
The frozen RTL treats any thread in such code the same way, because the current
thread keeps the pick while it is ready. Firmware must therefore keep the runs
of thread 0 between swap points short, and thread 0 must not wait in a loop for
work that threads 1 to 7 are to do. A ready thread among 1 to 7 waits for the
turns of the ready threads ahead of it in the rotation, as in the frozen RTL,
and in addition for the cycles that thread 0 takes in between.

The swap still costs no cycle, and a cycle stays unused only when no thread
that may issue is ready, as in the frozen RTL. The ECO changes which thread
issues, and changes throughput only through the changed interleaving of the
threads' references and refills. The throughput and the waits measured on the
reference model, with and without the ECO, are given in *pec_cluster reference
model*, section 5.

The refill ECO, applied after the pick ECO, gives thread 0's refill pairs the
place that its pick has, by the rules below. It changes the engine and the top
(*pec_cluster integration notes*, section 8) and no port of either.

5. Each engine holds a refill request of thread 0 in a register of its own,
   which is presented ahead of the request register of threads 1 to 7. That
   register is presented, and can be granted, in cycles in which thread 0's
   register is empty and in its turns. It takes a turn in cycle *c*\+1 when it
   was full and hidden behind a full thread-0 register in cycles *c*\-2 to *c*
   and thread 0's register was granted and reloaded in cycle *c*. In a turn
   thread 0's register keeps its new pair and is not presented. Its order
   among threads 1 to 7 is unchanged.
6. Both registers count toward the four pairs that an engine can have
   outstanding. Thread 0's register loads whenever thread 0 wants a pair and
   fewer than four places are taken. While thread 0 wants a pair, the register
   of threads 1 to 7 loads only if a place stays free after it.
7. A taken transfer of thread 0 withdraws a pair of thread 0 that its
   register holds and that is not granted in the cycle in which the transfer
   flushes the buffer, and the register loads no pair in that cycle. Pairs of
   thread 0 already granted are discarded when they land, as before. A park
   of any cause (section 6.2), a start to a running thread 0 among them,
   withdraws nothing. In the cycle in which the park arrives (the cycle in
   which the engine takes the command, or issues, resolves or receives the
   instruction or response that parks thread 0), thread 0's register can
   still load a pair. From the next cycle on it loads none, and it keeps a
   pair that it holds until that pair is granted. The park completes, and a
   held start is applied, only after that pair has landed. A start to parked
   thread 0 therefore finds the register empty.
8. At a bank, a request of thread 0 wins over requests of threads 1 to 7 of
   every engine. Requests of thread 0 of different engines take turns by round
   robin, and so do requests of threads 1 to 7, each class with a rotation of
   its own that moves only when the class wins. Shared reads stay. An engine is
   granted when no engine that asks the bank for another row has a request of
   a higher class (thread 0 above threads 1 to 7) or of the same class and
   ahead of it in that class's rotation. A request of threads 1 to 7 that was
   presented to a bank and not granted keeps its place in that rotation while
   its engine presents thread 0 instead, so requests of threads 1 to 7 behind
   it are not granted until it is presented again.
9. A control-store write yields its bank for one cycle to a request of thread
   0 for that bank. It does not yield if it yielded in the cycle before, nor
   in a cycle that ends at edge A+2 or later of a reset entry (section 9), nor
   while a request of thread 0 asks for the row that it writes. The bank then
   grants as if no write were waiting, and the write takes the bank in the
   next cycle. No refill of the written row is granted in the cycle in which
   the write yields.

Pairs of thread 0 are requested and granted in order. Each pair has a
reference cycle *r*, the later of the cycle after thread 0 wants it and the
cycle after the grant of thread 0's pair before it. Without contention the
pair is presented and granted in cycle *r*. The table below lists what can
still delay it, with the cycles that each cause adds at most.

==============================================  ====================================================
Cause                                           Cycles added to one pair of thread 0, at most
==============================================  ====================================================
its register reloads in the cycle of the        1, either when the register of threads 1 to 7 and
grant of the pair before                        two returning pairs hold the three other places
                                                (rule 6), or for a turn of threads 1 to 7 (rule 5)
requests of thread 0 of other engines for       3, one grant to each engine ahead in the rotation
another row of the bank
a write of the bank that yielded in the         4, one ahead of the first of those grants and one
cycle before                                    after each of them
writes of a pair that a request of thread 0     2, one for each word, as without the ECO
at the bank asks for (rule 9)
==============================================  ====================================================

The first row applies only when *r* is the cycle after the grant of the pair
before, and its two causes exclude each other, because a register that has
no place to reload is empty and hides nothing. A turn never falls on a pair
that is already presented, so the bank waits of the next two rows follow one
presentation without a break. Each pair of thread 0 is therefore granted at
most 8 cycles after its cycle *r*, plus up to 2 cycles for writes of a pair
that thread 0 asks for. Delays of earlier pairs move *r* of the later ones,
so they add up over a run of pairs and are not bounded by 8 cycles against
the uncontended timing. The first pair after a start or a taken transfer is
granted at most 7 cycles after its *r*, because thread 0's register is then
empty (rule 7). Firmware does not write a region while a thread runs from it
(section 7.2). With thread 0 of one engine alone at a bank and no write of a
pair that it asks for, a pair waits at most 2 cycles after its presentation,
and none unless it follows another pair of thread 0 in the cycle of its grant
or at the same bank.

Without contention thread 0's register is full in at most three cycles in a
row, for the three pairs after a start or a taken transfer, each granted in
the cycle in which it is presented. Its next pair is wanted only after an
instruction of the first pair has issued, so the register is empty for at
least one cycle after the third. A turn needs a fourth load in a row, so it
never falls where thread 0 meets no contention, and the cycles of the table
above stay exact. A longer count would only lengthen the wait of threads 1 to
7.

The events of the table above then give the cycles below under contention,
not counting writes of a pair that thread 0 asks for. Each row adds the
refill loop of three cycles (*pec_cluster specification*, section 7.2) to the
latest grant that the bound allows. A start beat that follows writes in the
decoder reaches its engine up to two cycles late when those writes yield
(section 7.2).

=========================================================  =======================================
Event of thread 0                                          Next issue under contention, at latest
=========================================================  =======================================
response with status 0 sampled by the cluster at edge *t*  cycle *t*\+2 when its instruction's pair
                                                           was granted in cycle *t*\-1 or earlier,
                                                           otherwise 3 cycles after that grant
start packet to parked thread 0 accepted at edge *k*       cycle *k*\+16, the first pair's *r* at
                                                           most *k*\+4+2 when writes ahead of the
                                                           beat yield, its grant by *k*\+13
taken transfer issued in cycle *c*                         cycle *c*\+14, the first pair's *r*
                                                           *c*\+4, its grant by *c*\+11
branch not taken issued in cycle *c*                       as after a response, from cycle *c*\+3
last buffered instruction issued in cycle *c*              cycle *c*\+2 or 3 cycles after the grant
                                                           of the next pair, whichever is later,
                                                           that grant at most 8 cycles after the
                                                           pair's cycle *r*
=========================================================  =======================================

Threads 1 to 7 are served in the refill cycles that thread 0 leaves and in
their turns. In an engine, their register is presented in every cycle in
which thread 0's register is empty. While thread 0's register is full, the
register of threads 1 to 7 waits behind it until the first grant of thread 0
at or after its third cycle of waiting. That grant empties thread 0's
register or, if it reloads it, gives threads 1 to 7 their turn in the next
cycle. The pair that thread 0's register holds in the third cycle of waiting
was presented in that cycle at the latest, and its bank waits are at most
3 + 4 + 2 = 9 cycles. The register of threads 1 to 7 therefore waits at most
2 + 1 + 9 = 12 cycles in a row, and is presented at least once in every 13
cycles, whatever thread 0 executes. At a bank, a request of threads 1 to 7
waits for at most three grants to threads 1 to 7 of other engines, as
without the ECO, plus one cycle for each request of thread 0 that asks the
bank meanwhile for another row than it or than a request of threads 1 to 7
ahead of it in the rotation, plus the bank's write cycles, plus the cycles
in which it or a request of threads 1 to 7 ahead of it in the rotation is
hidden behind its engine's thread 0, at most 12 in a row each time. How many
thread-0 requests fall into that wait depends on thread 0's code, as its
share of the pick does. A thread 0 that keeps jumping between pairs of one
bank in four engines can hold that bank for most cycles, so firmware keeps
thread 0's loops short and its jumps few, as for the pick. No bound in
cycles is therefore given for threads 1 to 7 at a bank that thread 0 of
other engines keeps busy: rule 8 grants thread 0 in every cycle in which it
asks, so the wait follows thread 0's code. The crossbar's unit bench saw a
wait of 1,011 cycles in its random phase (``crossbar_longest_wait``).

A control-store write waits at most one cycle, because it yields at most once
in a row. A beat accepted at edge *k* writes its word at edge *k*\+2 to
*k*\+5 and a command beat reaches its engine at edge *k*\+2 to *k*\+4
(section 8).


7. Configuration packets
========================

7.1 Formats
-----------

A beat is one transfer of ``cfg_data``, made of the fields listed below.

=========  ===============================================
Bits       Field
=========  ===============================================
[33]       first-beat flag
[32]       last-beat flag
[31:0]     word
=========  ===============================================

A packet starts with a header beat (first-beat flag set). The header word
gives the type in bits [31:28], as listed below. Bits that the table does not
name are ignored.

======  =========  =======================================================================
Type    Packet     Header fields
======  =========  =======================================================================
0x1     load       [27:16] count (0 to 4095), [10:0] start word address
0x2     start      [25:24] engine, [18:16] thread, [10:0] start word address
0x3     park       [25:24] engine, [18:16] thread
other   unknown    none
======  =========  =======================================================================

7.2 Normal packets
------------------

A load packet is a header followed by *count* data beats, the last of which
has the last-beat flag. Data beat *i* (from 0) is written to word address
(start + *i*) modulo 2048 as it arrives.

A start or park packet is a single beat with both flags set. It sends the
command to the thread named by engine and thread. A start carries the start
word address.

The decoder takes one beat per cycle. A control-store write wins its bank for
one cycle. With the refill ECO of section 6.3 a write yields its bank for one
cycle to a refill pair of thread 0, but never twice in a row, never to a pair
of the row that it writes and never in a cycle that ends at edge A+2 or later
of a reset entry (section 9). The decoder
then holds the write and every beat behind it for that cycle and drops
``cfg_ready`` for the next, so writes and commands keep their order. Every
control-store write of a packet is complete before a thread command of a later
packet reaches an engine, so a thread started after a load packet fetches the
loaded words. Control-store writes do not update prefetch
buffers, so firmware parks the threads that run from a region before it
reloads that region.

7.3 Malformed packets
---------------------

The decoder handles the other sequences of beats as listed below.

==========================================================  ============================================================
Case                                                        Outcome
==========================================================  ============================================================
beat without first-beat flag while the decoder is idle      dropped
first-beat flag inside a packet, while loading or dropping  that packet ends, the beat is taken as a new header
load header with its last-beat flag set                     the packet ends at once, nothing is written
load packet with fewer than *count* data beats              the words received are written and kept
load packet with more than *count* data beats               beats past the count are dropped up to the last beat
load with *count* 0 followed by data beats                  the beats are dropped up to the last beat
load with *count* above 2048                                the address wraps and later words overwrite earlier ones
start or park header without its last-beat flag             no command, dropped up to the last beat
header of unknown type                                      dropped up to its last beat
reset in mid-packet                                         the decoder is idle after reset, the rest of the packet is
                                                            dropped and the words written before reset are kept
==========================================================  ============================================================


8. Ordering and shared resources
================================

The table below gives the outcome, or states that the order is free, wherever
requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Local load and local store of one engine, any threads, one address
     - Issue order. A local load is held while a local store is in RF or EX,
       so it sees every local store issued before it and none issued after
       it.
   * - Local accesses of different engines
     - Separate memories, no interaction.
   * - Local and external access to one numeric address
     - Separate spaces, no interaction (section 4.3).
   * - External references of different threads
     - Each engine serves its threads' waiting requests by round robin, so a
       waiting request leaves its engine after at most seven other requests of
       that engine. The merge takes engines by round robin. The order on the
       memory port is free across engines and threads.
   * - External references of one thread
     - Program order, at most one outstanding.
   * - Responses
     - Any order across threads, matched by tag. A response with no request
       outstanding on its tag is dropped.
   * - Two or more engines refilling from one bank in one cycle
     - Round robin among the engines, order between engines free. The engines
       that follow the winner in the rotation and ask for its pair are
       granted with it, up to the first engine that asks the bank for another
       pair, and all of them receive the words of one bank read. Each
       engine's pairs return in its request order. With the refill ECO,
       requests of thread 0 go first and have a rotation of their own, and an
       engine is granted when no engine with a request of a higher class, or
       of its class and ahead in that class's rotation, asks for another pair
       (section 6.3, rule 8).
   * - Refill requests of threads of one engine
     - One request per cycle from the request register, order free across
       threads. With the refill ECO, a request of thread 0 is presented ahead
       of the request of threads 1 to 7, which takes turns while thread 0's
       request stays full (section 6.3, rules 5 to 7).
   * - Control-store write and refill of the same bank
     - A beat accepted at edge *k* writes its word at edge *w* and holds the
       bank in the cycle before. Refills of that bank transferred at edges up
       to *w*\-1 read the old word, and later ones (edge *w*\+1 or later) the
       new word. Without the refill ECO *w* is *k*\+2. With it, *w* is *k*\+2
       plus one for each cycle in which this write or a write ahead of it in
       the decoder yields its bank (section 6.3, rule 9), at most *k*\+5.
       Because no write yields from the cycle that ends at edge A+2 on, every
       beat accepted up to edge A+2 is written by edge A+4. Every engine
       granted with a shared read gets the words of that one read. Prefetch
       buffers are not updated.
   * - Control-store writes and thread commands
     - In order of their beats. Every write of a packet is done before a
       command of a later packet reaches its engine, also when writes yield.
   * - Refill granted between the writes of the two words of one pair
     - Returns one new and one old word.
   * - Returned load and write-back on register-file port A in one cycle
     - The load takes the port and the write-back result waits in the write
       buffer, from which it is forwarded. For each thread and register the
       write later in program order remains, because a returning load cancels
       any buffered write to the same thread and register.
   * - Register read and write of one register in one cycle
     - Forwarded, the read sees the latest write in program order.
   * - Refill pairs in flight at a taken transfer or a start
     - Discarded when they return, no stale pair enters the buffer.
   * - Thread commands, own parks and responses of one thread
     - The rules of section 6.2, in order of arrival.
   * - Ready threads of one engine
     - Picked by round robin after the current thread, order free at the
       ports. With the thread-0 ECO, thread 0 is picked first in every cycle
       in which it is ready, with the timing of section 6.3.

9. Reset and drain window
=========================

The cluster has one clock domain and one reset, so the engines are reset only
together with the top. ``rst_n`` is an asynchronous input that the cluster
synchronizes for assertion and release. It must be sampled low on at least four
consecutive rising edges with the clock running. Shorter pulses are outside
this specification.

Edge *A* is the first rising edge at which the cluster samples ``rst_n`` low.
Because the input is asynchronous, a change close to an edge can be sampled
one edge later. The cycles around reset entry are listed below.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
A      first synchronizer stage low
A+1    second synchronizer stage low
A+2    last edge at which a request or a beat can transfer. After it
       ``mem_req_valid`` and ``cfg_ready`` are low
A+3    the beat accepted at A+2 is decoded
A+4    its word is written to the control store, or its command is taken by
       the engine. The core reset is asserted after this edge and resets the
       top
A+5    the engine resets are asserted after this edge, all threads are parked
=====  ==========================================================================

Edge *B* is the first rising edge at which the cluster samples ``rst_n`` high.
The cycles around reset exit are listed below, with ``RESPONSE_DRAIN`` at its
default of 64.

===========  ==========================================================================
Edge         Event
===========  ==========================================================================
B            first synchronizer stage high
B+1          second synchronizer stage high
B+2          ``mem_req_valid`` and ``cfg_ready`` leave reset and stay low
B+4          the core reset is released, the drain window starts
B+5          the engine resets are released
B+68         last edge of the drain window. ``cfg_ready`` rises after it
B+69         first edge at which a beat can transfer and a response is taken
===========  ==========================================================================

For another value of ``RESPONSE_DRAIN``, B+68 is B+4+``RESPONSE_DRAIN``. The
behaviour of each port around reset is listed below.

==================  =====================================================================
Port                Behaviour
==================  =====================================================================
``mem_req_*``       A request presented before edge A+2 transfers at A+2 if
                    ``mem_req_ready`` is high. A request still waiting for
                    ``mem_req_ready`` at A+2 is withdrawn without a transfer and is
                    never presented again. ``mem_req_valid`` then stays low until a
                    thread started after reset makes an external reference.
                    ``mem_req_ready`` is ignored while ``mem_req_valid`` is low
``mem_rsp_*``       A response sampled at edge A or later reaches no thread that runs
                    after reset. A response sampled at edges A to A+3 still writes its
                    load's data into the register, unless its request transferred at
                    A+2, which the top does not count as outstanding; none sampled
                    later writes anything.
                    Responses sampled up to and including B+68 are dropped, and from
                    B+69 on they are taken as section 3.4 states
``cfg_*``           Every beat transferred at A+2 or earlier takes effect: its word is
                    written to the control store, or its command reaches the engine
                    before the engine reset parks the thread. With the refill ECO no
                    write yields its bank in a cycle that ends at A+2 or later, so
                    this holds as well. ``cfg_ready`` is low from A+2 to B+68
``scan_*``          not used in operation, ``scan_en`` low
power-up            ``mem_req_valid``, the request fields and ``cfg_ready`` are cleared
                    only through the synchronized reset. At power-up these outputs are
                    undefined up to edge A+2, so the memory controller holds
                    ``mem_req_ready`` low and the host holds ``cfg_valid`` low up to and
                    including edge A+2
==================  =====================================================================

After reset every thread is parked with no held start, the prefetch buffers are
empty, no response is owed and the decoder is idle. The control store, the
register files and the local memories are not cleared and keep their contents,
including every word accepted up to edge A+2.

Every response owed for a request that transferred at or before A+2 must be
presented no later than edge B+68, or the memory controller must be reset
together with the cluster.


10. Engine ports
================

The engine ports face the top and are listed below in their order of
declaration. The top adds the engine number to the tag and routes responses and
commands to the engine that they name.

===================  ===  =====  =================================================================
Port                 Dir  Width  Description
===================  ===  =====  =================================================================
``clk``              in   1      clock
``rst_n``            in   1      registered reset from the top, straight to asynchronous resets
``fill_req_valid``   out  1      refill request valid, from a register, with the refill ECO
                                 from either of two registers (section 6.3, rule 5)
``fill_req_ready``   in   1      grant, same cycle, drives the load enable of the request register
``fill_req_addr``    out  10     pair index *p*, word address ``{p, 1'b0}``
``fill_req_thread``  out  3      thread, read by the bank arbiters with the refill ECO
``fill_rsp_valid``   in   1      refill return strobe, opens the root gate
``fill_rsp_thread``  in   3      thread of the return
``fill_rsp_data``    in   64     [31:0] even word, [63:32] odd word
``mem_req_valid``    out  1      request valid, from a register
``mem_req_ready``    in   1      grant, same cycle
``mem_req_addr``     out  32     byte address
``mem_req_wdata``    out  32     store data, replicated into every lane
``mem_req_size``     out  2      as at the cluster port
``mem_req_write``    out  1      1 store, 0 load
``mem_req_thread``   out  3      thread
``mem_rsp_valid``    in   1      response strobe, opens the root gate
``mem_rsp_thread``   in   3      thread of the response
``mem_rsp_rdata``    in   32     aligned word, as at the cluster port
``mem_rsp_status``   in   3      as at the cluster port
``thr_cmd_valid``    in   1      command strobe, opens the root gate
``thr_cmd_thread``   in   3      thread
``thr_cmd_start``    in   1      1 start, 0 park
``thr_cmd_pc``       in   11     start word address, ignored for a park
``scan_en``          in   1      scan shift enable, also the test enable of all clock gates
``scan_in``          in   8      scan chain inputs
``scan_out``         out  8      scan chain outputs, each behind a lockup latch
===================  ===  =====  =================================================================

``fill_req_*`` and ``mem_req_*`` transfer on the edge where valid and grant are
both high. The grant is computed by the top in the same cycle from the engine's
request registers. With the refill ECO the engine presents thread 0's request
register when it is full and the register of threads 1 to 7 otherwise or in
its turn (section 6.3, rule 5), through one multiplexer after the registers,
and ``fill_req_ready`` loads the register that is presented. A refill request
that transfers at edge *k* returns with ``fill_rsp_valid`` high in the cycle from edge *k*\+1 to edge *k*\+2, and the
engine captures it at edge *k*\+2. Returns therefore come back in request
order, one per cycle at most.

``mem_rsp_*`` and ``thr_cmd_*`` are strobes without back-pressure, one per
cycle at most. A response that the cluster samples at edge *k* is presented to
its engine in the cycle from *k* to *k*\+1. The engine takes a strobe on the
edge that ends the cycle in which it is high, whether its root gate was open or
not. A command beat accepted at edge *k* reaches its engine at edge *k*\+2,
and with the refill ECO at edge *k*\+2 to *k*\+4, one edge later for each
cycle in which a write ahead of it in the decoder yields its bank (section
6.3, rule 9).

``mem_rsp_thread``, ``mem_rsp_rdata`` and ``mem_rsp_status`` go to all four
engines, and ``thr_cmd_thread``, ``thr_cmd_start`` and ``thr_cmd_pc`` also
change with every control-store write. An engine uses these fields only in a
cycle in which its own ``mem_rsp_valid`` or ``thr_cmd_valid`` is high. Refill
pairs return in request order, so the engine takes the thread of a pair from
its own record and does not read ``fill_rsp_thread``.

While its ``rst_n`` is low, an engine holds ``fill_req_valid`` and
``mem_req_valid`` low. Its root gate is open during reset and for two cycles
after release.
