=============================
pec_cluster integration notes
=============================

``pec_cluster`` is delivered to chip integration as one hard block of about
2,560 by 2,120 um. It contains four placed instances of the engine partition
``pec_engine`` around a shared top. The block connects to the packet memory
controller, which sits alongside it, and to the host bridge, which is across
the die. Port behaviour is specified in *pec_cluster interface*, and the design
and its derivations in *pec_cluster specification*.

These notes describe the design that is handed over: the cluster after the
thread-0 priority ECO and the refill ECO (section 8), with the one ECO'd engine
in all four places and the top changed by the refill ECO. The ECOs change no
port or outline of either level. The engine's sign-off budgets of its request
outputs follow the top of each assembly (section 4.2).


1. Clock
========

The cluster has one clock, ``clk``, which must be taken from the packet SDRAM
clock so that the memory controller and the cluster share it without a
crossing. It runs at 133.33 MHz (7.5 ns) in operation and at 25 MHz (40 ns)
for scan shift. There are no other clocks, and the host bridge must drive the
configuration stream from the same clock. ``clk`` enters on the east edge.

The insertion delay from ``clk`` to the registers is given in the Liberty
views of the cluster, which are written from the parasitics of the cluster's
sign-off run (section 5). The top's tree stands beside its registers, and
the four engine pins hang on one trunk at the middle of the die, whose delay
all four share (records K2 and K3). ``make clock-tree`` reports the tree's figures,
and those of release 1.2's recorded runs are given in the README and in
``runs/`` record R5.

Every timing figure of the project, from synthesis to sign-off, the views
and the own checks, uses the standard-cell Liberty of the kit in
``$PDK_ROOT`` (revision 0.1.4) and the kit's SRAM views. Release 1.0 was
signed off on the reference flow's copy of the cell library (revision
0.1.3), about 2% faster at the slow corner.


2. Reset, host bridge and memory controller
===========================================

2.1 Reset
---------

``rst_n`` is the only reset, active low. It is an asynchronous input, which
the cluster synchronizes with two flops for both assertion and release, so
chip integration can drive it from any source without a synchronizer
(*pec_cluster specification*, section 3). The rules below apply.

1. ``rst_n`` must be sampled low on at least four consecutive rising edges of
   ``clk``, with the clock running. A reset asserted while the clock is
   stopped takes effect only when the clock runs. Shorter pulses are outside
   the specification (*pec_cluster interface*, section 9).
2. Because the input is asynchronous, a change close to an edge can be
   sampled one edge later. The cluster's constraints bound the path from the
   pin to the first synchronizer stage to 3.75 ns and give it no hold check.
3. ``rst_n`` must be held high during scan shift. The constraints of mode
   ``shift`` hold it high.
4. The engines cannot be reset alone. One reset serves the whole cluster.

The edges of reset entry and exit are given in *pec_cluster interface*,
section 9. Edge *A* is the first rising edge at which the cluster samples ``rst_n``
low, and edge *B* the first at which it samples it high again. In short: the
last request or beat can transfer at A+2, the top is reset after A+4 and the
engines after A+5. On release the top leaves reset at B+4 and the engines at
B+5. The drain window then runs to B+4 plus ``RESPONSE_DRAIN``, which is B+68
at the default of 64, and ``cfg_ready`` rises after it. After reset all threads
are parked with no held start, and the control store, the register files and
the local memories keep their contents, so firmware can be started again
without a reload.

2.2 Host bridge
---------------

The host bridge drives ``cfg_valid`` and ``cfg_data[33:0]`` and receives
``cfg_ready``, from ``clk`` and with the 3.75 ns of section 4.1. The rules
below follow from *pec_cluster interface*, sections 2.1, 6.2, 7 and 9.

1. After reset the host waits for ``cfg_ready``. It is low from edge A+2 to
   edge B+68 and rises after B+68, so the first beat can transfer at B+69.
   Outside reset and the drain window it is high in every cycle, and the
   cluster takes one beat per cycle (*pec_cluster interface*, sections 2.1
   and 9). With the refill ECO of section 8 it is also low for one cycle
   after each write that yields its bank, at most every other cycle, so the
   host must hold a beat until ``cfg_ready`` is high. At power-up the host
   holds ``cfg_valid`` low as *pec_cluster interface*, section 9, requires.
2. A beat transfers on the rising edge at which ``cfg_valid`` and
   ``cfg_ready`` are both high. ``cfg_data`` is sampled only at a transfer.
   Bit 33 is the first-beat flag, bit 32 the last-beat flag and bits [31:0]
   the word (*pec_cluster interface*, section 7.1).
3. A load packet is a header beat with the first-beat flag, type 0x1 in bits
   [31:28], the count (0 to 4095) in bits [27:16] and the start word address
   in bits [10:0], followed by *count* data beats, of which the last carries
   the last-beat flag. The header of a load must not carry the last-beat flag,
   because the packet then ends at once and nothing is written. Data beat *i*
   is written to word (start + *i*) modulo 2048 as it arrives (*pec_cluster
   interface*, sections 7.1 and 7.2).
4. A start packet (type 0x2: engine in bits [25:24], thread in [18:16], start
   word address in [10:0]) and a park packet (type 0x3: engine and thread) are
   one beat with both flags set (*pec_cluster interface*, section 7.2). Other
   sequences of beats are handled as *pec_cluster interface*, section 7.3,
   lists. A packet cut short keeps the words it has written.
5. Control-store writes do not update prefetch buffers. Before the host
   reloads a region of the control store, every thread that runs from that
   region must be parked (*pec_cluster interface*, section 7.2, and
   *pec_cluster specification*, section 7.4). The order is: park packets for
   those threads, then the load packet, then the start packets. Every
   control-store write of a packet is complete before a thread command of a
   later packet reaches an engine, and a start flushes the thread's prefetch
   buffer and discards its refill pairs in flight (*pec_cluster interface*,
   section 6.2, rule 3), so a thread started after the load fetches the loaded
   words. A start that reaches a thread whose park has not yet completed is
   held and applied when the park completes (rule 4), so the host does not
   need to see the park complete, which it cannot: the cluster has no register
   that can be read from outside.
6. Commands to one thread take effect in their order of arrival, and commands
   to different threads do not interact. A later start replaces a held start,
   a park clears a held start, and a park to a parked thread has no effect
   (*pec_cluster interface*, section 6.2, rules 2, 5, 6 and 8).
7. Every beat transferred at A+2 or earlier takes effect, but a start that
   reaches its engine before the engine reset is undone by it: after reset
   every thread is parked. A reset in mid-packet leaves the decoder idle, the
   rest of the packet is dropped and the words written before reset are kept
   (*pec_cluster interface*, section 7.3). To complete an interrupted load,
   the host sends the packet again from its header after ``cfg_ready``
   rises.
8. A control-store write holds its bank for one cycle, and a load packet whose
   beats come in consecutive cycles holds a bank for two consecutive cycles
   for each pair. Refills of that bank wait in those cycles (*pec_cluster
   specification*, section 7.2). With the refill ECO a write yields its bank
   for one cycle to a refill of thread 0, and the beats behind it wait one
   cycle (*pec_cluster interface*, section 6.3, rule 9), so a thread command
   can reach its engine up to two cycles later than without the ECO
   (*pec_cluster interface*, section 10).
9. With the thread-0 priority ECO, thread 0 of each engine issues in every
   cycle in which it is ready, except in the cycle after its own swap point.
   Firmware keeps the runs of thread 0 between swap points short, and
   thread 0 must not wait in a loop for work that threads 1 to 7 are to do
   (*pec_cluster interface*, section 6.3). With the refill ECO its refill
   pairs also go ahead of those of threads 1 to 7, so firmware also keeps its
   taken transfers few.

2.3 Memory controller
---------------------

The memory controller receives ``mem_req_*`` and drives ``mem_req_ready`` and
``mem_rsp_*``, from ``clk`` and with the 3.0 ns of section 4.1. It must
guarantee the rules below, from *pec_cluster interface*, sections 2, 3, 8
and 9, and *pec_cluster specification*, sections 7.3, 7.5 and 8.3.

1. ``mem_req_ready`` is used by the cluster without a register. It drives the
   merge and the load enable of the cluster's request output register in the
   same cycle, so it must be valid 3.0 ns after the clock edge, like the other
   inputs of the port (section 4.1 of these notes, and *pec_cluster
   specification*, section 8.3). The request outputs leave registers beside
   the pins, and the response inputs are captured in registers beside the
   pins.
2. A request transfers on the rising edge at which ``mem_req_valid`` and
   ``mem_req_ready`` are both high, and transfers can follow on consecutive
   edges. Once ``mem_req_valid`` is high, it and the request fields hold until
   the transfer, except at reset entry. The fields carry no meaning while
   ``mem_req_valid`` is low, and ``mem_req_ready`` is then ignored
   (*pec_cluster interface*, sections 2.1 and 9).
3. ``mem_req_addr`` is the byte address as computed and ``mem_req_size`` is 0
   (byte), 1 (half) or 2 (word), never 3. Store data is replicated into every
   lane, and the memory writes the lanes that the address and the size select.
   A misaligned half or word is sent as computed, and the memory answers it as
   it chooses (*pec_cluster interface*, sections 3.2 and 3.5).
4. Every request, load or store, receives exactly one response, with the
   request's tag (bits [4:3] engine, [2:0] thread). A tag is not presented
   again until the response to its previous request has been sampled, so at
   most 32 requests are outstanding, one per tag (*pec_cluster interface*,
   sections 1 and 3.1).
5. A response is presented for one cycle with ``mem_rsp_valid`` high and is
   sampled on the next rising edge. There is no back-pressure, and the
   controller can present one response in each cycle. ``mem_rsp_rdata``,
   ``mem_rsp_tag`` and ``mem_rsp_status`` are sampled only with
   ``mem_rsp_valid`` high (*pec_cluster interface*, section 2.2).
6. ``mem_rsp_rdata`` is the whole aligned word that holds the load address,
   with its lanes as in memory, and is ignored for stores. ``mem_rsp_status``
   is 0 for an access that was done and any other value for an error, which
   parks the thread (*pec_cluster interface*, sections 3.3 and 3.4).
7. Responses can return in any order across tags, and the order of requests on
   the port is free across engines and threads. The references of one thread
   are in program order, at most one outstanding (*pec_cluster interface*,
   section 8). A response whose tag has no request outstanding is dropped
   (*pec_cluster interface*, section 3.4).
8. At reset entry, a request presented before edge A+2 transfers at A+2 if
   ``mem_req_ready`` is high. A request still waiting for ``mem_req_ready`` at
   A+2 is withdrawn without a transfer and never presented again, and the
   controller must accept this. At power-up the controller holds
   ``mem_req_ready`` low as that section requires (*pec_cluster interface*,
   section 9).
9. Responses sampled at edge A or later reach no thread that runs after reset.
   Responses sampled up to and including B+68 are dropped, and from B+69 on
   they are taken under rule 7. Every response owed for a request that
   transferred at or before A+2 must be presented no later than B+68 (B+4 plus
   ``RESPONSE_DRAIN``), or the memory controller must be reset together with
   the cluster (*pec_cluster interface*, section 9, and *pec_cluster
   specification*, section 7.5).
10. In the bench workload, on which the throughput target of 480 MIPS is
    measured, the memory answers 40 cycles after it accepts a request
    (*pec_cluster specification*, section 11). The throughput figures of the
    specification and of *pec_cluster reference model* assume that latency.


3. Scan
=======

The scan ports are ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
west edge. The cluster is closed in two modes, ``func`` with ``scan_en`` low
and ``shift`` at 25 MHz with ``scan_en`` high and ``rst_n`` held high.

There are eight chains. Chain *i* runs from ``scan_in[i]`` through chain *i*
of ``u_engine_0``, ``u_engine_1``, ``u_engine_2`` and ``u_engine_3``, in the
order of the RTL, and then through a segment of the top's scan flops to
``scan_out[i]``. Each engine ends its chain *i* with a lockup latch that opens
on the falling edge. The top's segment follows the last engine's latch and
ends at the port, so the top adds no latch. This is the order of the RTL, of
the layout's scan stitching and of the routed cluster netlist. *pec_cluster
specification*, section 4, gives another order, a top segment first and the
engines in the order ``u_engine_0``, ``u_engine_1``, ``u_engine_3``,
``u_engine_2``, which the design does not follow.

``scan_en`` opens all clock gates through their test enables, so the chains
shift whether the engines are idle or not. The reset synchronizers,
``rst_hold``, the core reset register and the per-engine reset registers are
not in the chains. The chain lengths come from scan insertion and are
recorded with that run in ``runs/``. ``make scan-sim`` shifts a pattern
through every chain.


4. Timing budgets
=================

4.1 Ports
---------

The cluster is closed against the outside delays listed below, in mode
``func`` at the slow corner (1.08 V, 125 C) with 5% OCV and at the fast corner
(1.32 V) for hold, and in mode ``shift`` alike. The memory and configuration
delays are fixed times and stay the same in mode ``shift``, while the scan
ports take shares of the period.

==================================  ==========================================  ============================
Ports                               Outside delay                               Partner
==================================  ==========================================  ============================
``mem_req_*``, ``mem_rsp_*``        3.0 ns each way                             memory controller, alongside
``cfg_*``                           3.75 ns each way                            host bridge, across the die
``scan_en``, ``scan_in[7:0]``       50% of the period in: 3.75 ns in ``func``,  test access
                                    20 ns in ``shift``
``scan_out[7:0]``                   25% of the period out: 1.875 ns in          test access
                                    ``func``, 10 ns in ``shift``
``rst_n``                           asynchronous, at most 3.75 ns from the pin  reset source
                                    to the first synchronizer stage, no hold
                                    check; held high in ``shift``
``clk``                             driven by ``sg13g2_buf_8`` in the           chip clock tree
                                    constraints
==================================  ==========================================  ============================

Every minimum delay is 0 ns. The inputs are driven by ``sg13g2_buf_4`` in the
constraints, and the outputs carry 10 fF, except ``cfg_ready``, which carries
20 fF for the repeater at the start of the route across the die. The delays
count from the mean clock arrival at the registers, not from the ``clk`` pin:
in the cluster's sign-off the mean is that of the top's registers, and in flat
timing that of all registers, the engines' included (*Own checks*, section 3).
The plain SDC files of the hand-off (section 5) give the delays with this
reference resolved.

``mem_req_ready`` is used by the cluster without a register. It must therefore
be valid 3.0 ns after the clock edge like the other inputs of the port.
``mem_req_valid``, the request fields and ``cfg_ready`` leave registers beside
the pins, and the response and configuration inputs are captured in registers
beside the pins.

4.2 Partitions
--------------

Every engine port has a budget in the engine's constraints
(``constraints/pec_engine.sdc``), which the flow closes the engine against
and which the engine's sign-off configurations carry as port limits. The
engine's sign-off of each assembly adds the loads and shares that its top
needs on the request outputs (section 4.2.1). The figures of this section
up to 4.2.1 are derived from the flow's constraints, not from a run, as
follows.

- The constraints set each port's input or output delay as a fraction of the
  period, so the figures follow the mode: 7.5 ns in ``func``, 40 ns in
  ``shift``. That delay is the top's side of the budget, and the engine's
  share is the rest of the period: engine share = period - input (or output)
  delay.
- The sign-off configuration gives each port the least maximum delay, as a
  share of the period, that the constraints must set (``input_pct`` and
  ``output_pct``): 60% for the two grants, 40% for the three strobes, 20%
  for ``rst_n``, 25% for ``scan_out`` and 65% for every other port. The constraints set exactly these shares.
- The delays count from the mean clock arrival at the engine's registers. The
  top's side therefore holds the top's register or logic, its wires, and the
  difference between the clock arrival at the top's register and that mean.
  The cluster's tree step brings the engine's mean within half a buffer's
  delay of the mean of the top's registers (section 4.3), and each top
  register differs from that mean by its own skew.
- The engine's own check takes the 0.225 ns setup uncertainty out of its
  share. A registered output, for example, must reach its pin
  2.625 - 0.225 = 2.4 ns after the mean clock arrival.
- Every minimum delay is 0 ns. The engine is closed for hold as if its inputs
  change no earlier than the mean clock arrival of its registers, and as if
  its outputs need to hold only until that arrival. A later clock at the top's
  registers, and their hold times, are the top's to cover.

The budgets are listed below by kind.

==========  ============  ==============  =================  =================
Budget      Outside       Engine share    ``func``, 7.5 ns   ``shift``, 40 ns
            share                         engine / top       engine / top
==========  ============  ==============  =================  =================
registered  65%           35%             2.625 / 4.875 ns   14 / 26 ns
grant       60%           40%             3.0 / 4.5 ns       16 / 24 ns
strobe      40%           60%             4.5 / 3.0 ns       24 / 16 ns
reset       20%           80%             6.0 / 1.5 ns       32 / 8 ns
lockup      25% (output)  75%             5.625 / 1.875 ns   30 / 10 ns
==========  ============  ==============  =================  =================

Every engine port is listed below, in the order of declaration, with its
figures in mode ``func``. The top's side is the input or output delay that the
engine's constraints give the port.

=========================  ===  ==========  ======================  =============================
Port                       Dir  Budget      Engine share            Top's side
=========================  ===  ==========  ======================  =============================
``clk``                    in   clock       the engine's tree       the top's tree to the pin,
                                            behind the pin          balanced as in section 4.3
``rst_n``                  in   reset       80%, 6.0 ns             20%, 1.5 ns in
``fill_req_valid``         out  registered  35%, 2.625 ns           65%, 4.875 ns out
``fill_req_ready``         in   grant       40%, 3.0 ns             60%, 4.5 ns in
``fill_req_addr[9:0]``     out  registered  35%, 2.625 ns           65%, 4.875 ns out
``fill_req_thread[2:0]``   out  registered  35%, 2.625 ns           65%, 4.875 ns out
``fill_rsp_valid``         in   strobe      60%, 4.5 ns             40%, 3.0 ns in
``fill_rsp_thread[2:0]``   in   registered  35%, 2.625 ns (unread)  65%, 4.875 ns in
``fill_rsp_data[63:0]``    in   registered  35%, 2.625 ns           65%, 4.875 ns in
``mem_req_valid``          out  registered  35%, 2.625 ns           65%, 4.875 ns out
``mem_req_ready``          in   grant       40%, 3.0 ns             60%, 4.5 ns in
``mem_req_addr[31:0]``     out  registered  35%, 2.625 ns           65%, 4.875 ns out
``mem_req_wdata[31:0]``    out  registered  35%, 2.625 ns           65%, 4.875 ns out
``mem_req_size[1:0]``      out  registered  35%, 2.625 ns           65%, 4.875 ns out
``mem_req_write``          out  registered  35%, 2.625 ns           65%, 4.875 ns out
``mem_req_thread[2:0]``    out  registered  35%, 2.625 ns           65%, 4.875 ns out
``mem_rsp_valid``          in   strobe      60%, 4.5 ns             40%, 3.0 ns in
``mem_rsp_thread[2:0]``    in   registered  35%, 2.625 ns           65%, 4.875 ns in
``mem_rsp_rdata[31:0]``    in   registered  35%, 2.625 ns           65%, 4.875 ns in
``mem_rsp_status[2:0]``    in   registered  35%, 2.625 ns           65%, 4.875 ns in
``thr_cmd_valid``          in   strobe      60%, 4.5 ns             40%, 3.0 ns in
``thr_cmd_thread[2:0]``    in   registered  35%, 2.625 ns           65%, 4.875 ns in
``thr_cmd_start``          in   registered  35%, 2.625 ns           65%, 4.875 ns in
``thr_cmd_pc[10:0]``       in   registered  35%, 2.625 ns           65%, 4.875 ns in
``scan_en``                in   registered  35%, 2.625 ns           65%, 4.875 ns in
``scan_in[7:0]``           in   registered  35%, 2.625 ns           65%, 4.875 ns in
``scan_out[7:0]``          out  lockup      75%, 5.625 ns           25%, 1.875 ns out
=========================  ===  ==========  ======================  =============================

The engine has 229 signal pins, 136 inputs (``clk`` among them) and 93
outputs, as *pec_cluster specification*, section 9.2, counts them. Notes on
single rows:

- ``clk``: the constraints drive it by ``sg13g2_buf_8`` in sign-off. The
  engine's views are written without the port drivers, and they carry the
  engine's clock tree behind the pin as clock latency (section 4.3).
- ``rst_n`` leaves the reset register beside the engine's ports and goes
  straight to the asynchronous reset pins inside the engine, so the engine's
  share covers its spread to every reset pin.
- The grants pass logic on both sides in one cycle. ``mem_req_ready`` arrives
  at the cluster port at 3.0 ns, and the top takes 1.5 ns for the port
  buffer, about 1 mm to the merge and the grant. ``fill_req_ready`` is
  computed from the engines' request registers: the engine's 35% to its port
  and 25% for bank select, row compare, round robin and the wires back give
  the same 4.5 ns. The engine keeps 2.775 ns after the uncertainty for the
  load enable of its request register. In the layouts the top takes more
  than its side after the request outputs, so sign-off re-derives those
  shares for each assembly (section 4.2.1).
- The strobes open the engine's root gate, whose clock arrives earlier than
  the engine's registers by the latency of the engine's tree. The top needs
  at most 1.6 ns for them, and the engine's 4.5 ns leave about 3.3 ns after
  the gate's early clock for the OR in front of the gate and its enable
  setup.
- ``fill_rsp_thread`` is not read by the engine, which its sign-off
  configuration allows, so no path uses its figure. ``fill_rsp_data`` leaves
  the top's return multiplexer after about 1.6 ns, within the 4.875 ns of a
  registered input.
- ``scan_en`` is held by case analysis in both sign-off modes, 0 in ``func``
  and 1 in ``shift``. Its budget is timed only in the flow's own mode, which
  the constraints give the flow when no mode is named: the 7.5 ns clock with
  ``scan_en`` left free. The engine's Liberty views are written in that mode.
  The cluster's constraints give ``scan_en`` and ``scan_in`` 50% outside the
  cluster, and their comment gives ``scan_en`` at most 15% in the top, which
  meets the engine's 65%.
- ``scan_out``: the lockup latch opens on the falling edge. The output delay
  of 25% leaves the engine 75% of the period counted from the rising edge, of
  which the first half passes before the latch opens, so 25% of the period
  (1.875 ns in ``func``, 10 ns in ``shift``) remains from the latch's opening
  to the pin.

The figures of the constraints agree with *pec_cluster specification*,
section 8.4, for every port that its table lists: 2.625 and 4.875 ns on
registered paths, 3.0 and 4.5 ns for the grants, 4.5 and 3.0 ns for the
strobes and 6.0 and 1.5 ns for ``rst_n``. The points below differ.

- The table of *pec_cluster specification*, section 8.4, does not list
  ``clk``, ``scan_en``, ``scan_in`` or ``scan_out``. The engine's sign-off
  configuration gives the scan inputs the 65% of every other port, and the
  text of that section gives ``scan_out``.
- For ``scan_out`` the specification says that the engine takes half a period
  and the top keeps 25%. The constraints agree on the top's 25%. The two
  statements add up to 75% of the period. The remaining 25% is the path from
  the latch's opening to the pin, which the specification does not name.
- Two comments in the engine's constraints describe the top's side otherwise
  than *pec_cluster specification*, without changing a figure. They place
  ``fill_rsp_thread`` behind the return multiplexer with ``fill_rsp_data``,
  where sections 5 and 7.2 of the specification have it leave a register. They
  give the strobes' top path as read-data register and return multiplexer,
  where section 8.4 of the specification gives a register and the return
  wires. The RTL drives ``fill_rsp_thread`` and the three strobes from
  registers.

4.2.1 Request outputs of each assembly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request outputs feed the top's grant logic, which returns
``fill_req_ready`` to every engine in the same cycle, and the banks'
address multiplexers. In the layouts the top's part of the refill grant,
from a request pin to ``fill_req_ready``, is 3.46 ns in the closed cluster
and about 4 ns in the hand-off cluster (record X4), against the 1.875 ns
above; the class, rotation and store-yield terms of thread 0 (*pec_cluster
interface*, section 6.3, rules 8 and 9) take the difference. Without a
register on the top's side, which would add a cycle to the refill loop,
the engine must give the top that time, and it can: its port registers
(or, closed, its request registers) reach the pins about 1 ns after its
clock.

The engine's sign-off therefore reads the flow's constraints with the
figures of its assembly (``constraints/pec_engine_assembly.sdc`` and
``constraints/pec_engine_shares.sdc``, ``ENGINE_ASSEMBLY`` closed for
``pec_engine`` and eco for ``pec_engine_eco``). Each load is the largest
that the top's sign-off parasitics give a pin of the group, rounded up.
Each share sits between what the top needs, from the assembly's
requirement at the engine's driver in ``make flat-timing``, and what the
engine meets at sign-off, so that both sides keep a margin. In the closed
cluster ``mem_req_ready`` reaches the engines' pins 0.74 ns ahead of its
60% at the slow corner (record R7), so the hand-off engine takes it at 55%, which the round
robin of its request slots needs behind the ready (*Engine ECO patches*,
section 9). ``fill_req_ready`` and every other port keep the flow's
shares, which both tops meet.
The table below gives the figures with the engine's sign-off slack on the
group and the top's margin from the port budget check (section 4.4), at
the slow corner in mode ``func``. The hand-off figures are release 1.3's
(record R7); there the engine's sign-off reports its worst path,
``fill_req_addr``, and every other group lies above it.

========  ===================  ========  ==================  ==================  ============
Assembly  Ports                Load      Top's share         Engine's slack      Top's margin
========  ===================  ========  ==================  ==================  ============
closed    ``fill_req_valid``   0.100 pF  76% (5.700 ns)      +0.347 ns           +0.081 ns
closed    ``fill_req_addr``    0.200 pF  78% (5.850 ns)      +0.475 ns           +0.127 ns
closed    ``fill_req_thread``  0.030 pF  65% (4.875 ns)      +1.412 ns           +3.613 ns
closed    ``mem_req_valid``    0.120 pF  76% (5.700 ns)      +0.576 ns           +0.203 ns
closed    ``fill_req_ready``   --        60% (4.500 ns), in  +0.300 ns           +0.511 ns
hand-off  ``fill_req_valid``   0.150 pF  84.5% (6.338 ns)    at least +0.011 ns  +0.242 ns
hand-off  ``fill_req_addr``    0.320 pF  84.5% (6.338 ns)    +0.011 ns           +0.099 ns
hand-off  ``fill_req_thread``  0.070 pF  84.5% (6.338 ns)    at least +0.011 ns  +0.038 ns
hand-off  ``mem_req_valid``    0.120 pF  80% (6.000 ns)      at least +0.011 ns  +0.126 ns
hand-off  ``fill_req_ready``   --        60% (4.500 ns), in  at least +0.011 ns  +0.092 ns
hand-off  ``mem_req_ready``    --        55% (4.125 ns), in  at least +0.011 ns  +0.207 ns
========  ===================  ========  ==================  ==================  ============

In the hand-off cluster ``scan_out`` must also hold 0.10 ns after the
engine's mean clock arrival (a minimum output delay of -0.10 ns): in mode
``shift`` the top's hold requirement on ``scan_out[5]`` of ``u_engine_3``,
the start of the top's scan segment, came 0.034 ns after the engine's
(record X4). The other ports of the closed table in section
4.2 keep their figures in both assemblies. On ``fill_req_addr`` the two
sides keep 0.110 ns between them, and on ``fill_req_thread`` the top keeps
0.038 ns: a budget cannot share the two levels' common clock path, and
the engine is held to the largest load of any of its four places.

4.3 Clock latency of the engine views
-------------------------------------

The engine's Liberty views are written from the routed engine with the wires
of the engine's sign-off run (its SPEF of that corner), one session a corner,
with propagated clocks and without the clock port's driving cell. The clock pin carries the engine's own tree as clock
tree paths: the earliest and the latest arrival at the engine's registers
behind the pin. ``make view-check`` compares every port's arcs and the clock
pin's latency of the views with the engine's own timing on its extracted
wires, within 20 ps (*Own checks*, section 5). Beside each view, the view session
writes the mean arrival of the engine's registers at that corner
(``pec_engine_CORNER.latency``). On the engines of release 1.0.1 (record R2),
whose ECO'd engine had the thread-0 priority ECO alone, these are listed
below, with the 5% late derate of the constraints.

==========  ================  ================  ================  ================
Corner      Engine            Earliest          Mean              Latest
==========  ================  ================  ================  ================
slow        closed            1.473 ns          1.649 ns          1.782 ns
typical     closed            0.947 ns          1.062 ns          1.152 ns
fast        closed            0.637 ns          0.723 ns          0.796 ns
slow        ECO'd             1.477 ns          1.654 ns          1.785 ns
typical     ECO'd             0.948 ns          1.064 ns          1.154 ns
fast        ECO'd             0.637 ns          0.724 ns          0.797 ns
==========  ================  ================  ================  ================

A top balances its tree to the mean, not to the latest path. The cluster's
tree builder balances each engine's clock pin to the latest clock tree path of
its view, which left the engines' registers 0.19 to 0.33 ns before the top's
registers on the mean at the slow corner. The cluster's tree step therefore
takes the four engine pins off the built tree and feeds them from a trunk at
the middle of the four pins. Delay buffers in front of the trunk, the last of
them sized to the nearest fit, bring the mean of the engines' registers (the
pin's arrival plus the mean above) to the mean of the top's registers plus an
allowance, both timed with placement estimates at the slow corner. Delay that
stands in front of the trunk is shared by all four engines, so the paths
between engines take the on-chip variation only on the trunk's branches and
the engines' own trees. A chip that places the engine on its own balances to
the same mean.

The allowance is the part of the routed balance that the estimates do not
see. Placement estimates take the wires at nominal RC, with the layer values
of the clock's routing layer, while sign-off's slow corner extracts them at
maximum RC. The top's tree has about 24 mm of wire, most of it on Metal5, and
the trunk about 2 mm behind strong drivers, so routing delays the top's mean
more than the engines'. With *E* the engines' mean register arrival and *T*
the top's mean insertion delay, the allowance is::

    allowance = (E - T) at the tree step - (E - T) routed

The first figure is the tree step's own estimate, which its log gives as the
engines' distance before the aim, and the second comes from ``make
clock-tree`` on the parasitics of a sign-off run
(``engine_minus_top_mean_ns``). The layouts of record K3 gave the figures
below at the slow corner, a difference of 0.064 to 0.101 ns. The allowance
is set to 0.10 ns, which left the engines between 0.004 and 0.046 ns after
the top's mean on the four layouts that used it.

=================================  ================  ================  ==========
Layout (record K3)                 E - T, estimate   E - T, routed     Difference
=================================  ================  ================  ==========
Allowance 0.40 ns                  +0.355 ns         +0.263 ns         0.092 ns
Allowance 0.10 ns, last buffer     +0.105 ns         +0.004 ns         0.101 ns
Chain sized, ports offset          +0.110 ns         +0.024 ns         0.086 ns
Bank inputs with more margin       +0.110 ns         +0.046 ns         0.064 ns
C14 (run of record)                +0.110 ns         +0.040 ns         0.070 ns
=================================  ================  ================  ==========

Flat timing (section 4.4) references the memory ports to the register
nearest the mean arrival of all registers, in practice an engine register
at *E*, where the top's own timing takes a top register near *T*. The clock
paths of an engine register and of a top register part at the latency *P*,
the arrival behind the last tree cell that the engine pins share with every
register of the top (``engine_top_parting_ns``). The top's reference register
and a port register part at some *S* between *P* and *T*. Since the early and
late derates of 5% apply to all latency behind the parting point, flat hold at
a memory output is tighter than the top's own by 1.05 (E - T) + 0.10 (S - P),
and at a memory input by 0.95 (T - E) + 0.10 (S - P). Taking *S* = *T* and
the larger of the two directions gives the bound::

    offset = 1.05 abs(E - T) + 0.10 (T - P)

In the flow's own mode the constraints repair hold at both the memory inputs
and outputs against an outside delay that is earlier by this offset. The
figures of run C14 are listed below, and the offset is set to 0.25 ns, the
largest of them rounded up.

==========  ==========  ==========  ==========  ==========
Corner      *T*         *E - T*     *P*         Offset
==========  ==========  ==========  ==========  ==========
slow        2.474 ns    +0.040 ns   0.503 ns    0.239 ns
typical     1.535 ns    +0.068 ns   0.306 ns    0.194 ns
fast        1.017 ns    +0.067 ns   0.198 ns    0.152 ns
==========  ==========  ==========  ==========  ==========

The difference was measured once on a layout of record K3, at the fast corner
on sign-off's parasitics. The request output ``mem_req_addr[11]`` had
+0.118 ns of hold in the top's own timing and +0.016 ns flat. The difference
of 0.102 ns matches 1.05 (E - T) + 0.10 (S - P) = 0.100 ns, with
*E - T* = +0.055 ns and the partings read from the two paths' reconvergence
credits (*S* = 0.62 ns, *P* = 0.20 ns).


4.4 Flat timing
---------------

Flat timing across both levels is the project's own check, ``make
flat-timing`` (*Own checks*, section 3). For the ECO'd design it links the
final netlist of the ECO'd engine's sign-off run four times under the final
netlist of the sign-off run of the cluster with the ECO'd engine, reads the
parasitics of both runs, and times modes ``func`` and ``shift`` at the slow and
the fast corner with the cluster's constraints. The port delays then count
from the mean clock arrival of all registers, the engines' included.

The same check holds every port of each of the four engines to the engine's
sign-off constraints of the assembly (section 4.2). It times the engine alone
under those constraints and compares each port's time in the assembly with
that of the engine alone, offset by the difference of the two mean register
clock arrivals. For an input this is the arrival at the port's loads, and for
an output the required time at its driver, late (setup) and early (hold). Any
port beyond its budget fails the check. The clock port and the ports tied in
the assembly are not compared, and the scan ports are compared in mode
``shift`` only. The figures of release 1.2's recorded runs are given in the
README and in ``runs/`` record R5.


5. Hand-off views
=================

``make views`` collects the views listed below for both levels, ``pec_engine``
and ``pec_cluster``, from the routed databases into ``build/views``. The
design after the ECO stands in ``build/views/pec_engine_eco`` and
``build/views/pec_cluster_eco``, and the closed design beside it in
``build/views/pec_engine`` and ``build/views/pec_cluster``.

=========  ======================================================================
View       Content
=========  ======================================================================
GDS        routed layout. The ECO'd engine's comes from the ECO stage, and the
           cluster's is the ECO'd top's layout merged with the ECO'd engine's
LEF        abstract with outline, pins, obstructions and supply pins
Liberty    timing model at the slow, typical and fast corners, with the clock
           latency, in the flow's mode (7.5 ns clock, ``scan_en`` not held).
           Each level's is written from the parasitics of its sign-off run at
           each corner, without driving cells on the ports. The cluster's
           holds the engines by their views
netlist    Verilog netlist after scan insertion and routing. The cluster's is
           the ECO'd top's, with the refill ECO's cells (section 8)
SPEF       parasitics of sign-off's extraction at each corner
SDC        constraints per mode, ``func`` and ``shift``, as plain SDC that a
           session on the routed database writes with the slow corner's
           sign-off parasitics, so that it needs neither sign-off's procedure
           for the mean clock arrival nor the layout
database   the ECO'd engine's database, in ``build/views/pec_engine_eco``
=========  ======================================================================

``make views`` stops when a level's sign-off run has not written its
parasitics. The hand-over also contains the per-partition budgets (section
4.2), the flat timing result (section 4.4) and the idle-power figure (section
7). Whether all levels signed off is stated in the README, and what sign-off
does not judge is listed in section 9.


6. Pins, power and layers
=========================

The memory ports and ``clk`` leave on the east edge, and the configuration,
scan and reset ports on the west edge, on Metal3 and Metal5. The layer use of
the two levels is listed below.

=========  ================  ======================================================
Level      Signals           Power grid and supply pins
=========  ================  ======================================================
Engine     Metal1 to Metal5  TopMetal1 straps, which are the engine's supply pins
Cluster    Metal1 to Metal5  adds TopMetal2 straps, which join the engines' TopMetal1
                             pins and are the cluster's supply pins
=========  ================  ======================================================

The supply nets are ``VDD`` and ``VSS``, which chip integration connects to the
cluster's TopMetal2 straps. The cluster uses all layers up to TopMetal2, so
chip signals do not route across it.

The static IR-drop limit is 3% per rail, measured from the cluster's supply
pins. It is shared as 1.5% inside the engine and 1.5% in the top grid, because
the drops of the two levels add. The drop of the chip grid up to the cluster's
pins is outside this limit. The figures of both levels come from the sign-off
run and are recorded in ``runs/``.


7. Idle power
=============

Standard-cell idle power must be at most 15% of sustained full-load power,
because the enclosure is fanless and its budget assumes quiet links. The
cluster is idle when all threads are parked, no request or response is in
flight and ``cfg_valid`` is low, with the clock running. The engines' root
gates are then closed, and only the spine's control registers, reset registers
and clock trunk toggle. The idle figure is measured against the full-load power
of the bench workload.

For the ECO'd design, ``make idle-power`` simulates the bench's ``idle`` and
``workload`` runs, with the ECO's bench patch, on the final netlists of the
ECO'd engine's sign-off run and of the sign-off run of the cluster with the
ECO'd engine, and takes the power at the typical corner with the parasitics of
those runs (*Own checks*, section 4). The figure of release 1.2's recorded
runs is given in the README and in ``runs/`` record R5.


8. Thread-0 priority ECO
========================

After sign-off, firmware needs thread 0, the link-event handler, to win every
thread pick in which it is ready, including the cycle in which it becomes
ready. The change lands on the swap path, which keeps 0.5 ns of setup slack for
it. It is applied as an ECO in the following steps.

1. The frozen RTL and scripts stay as they are, so ``make`` rebuilds the closed
   engine database. The RTL change is a patch in ``eco/`` that ``make``
   applies to a copy.
2. An ECO script on the closed engine database adds the cells in free space
   beside the thread-pick logic, where placement density was kept low. The
   outline, pins and macro placement are kept.
3. The one ECO'd engine database serves all four instances.
4. The top is reassembled, and flat timing with extracted parasitics is rerun
   across both levels.
5. The ECO has a sign-off configuration of its own, with the same limits, a
   ``[frozen]`` table and separate targets.

The engine's LEF and the cluster's outline and pins do not change. The GDS,
netlist, Liberty and SPEF views of both levels are rebuilt with
``make views``.

A second ECO, the refill ECO, gives thread 0's refill pairs the place that its
pick has: ahead of threads 1 to 7 in its engine's refill request, and at the
banks against other engines' pairs and against configuration writes
(*pec_cluster interface*, section 6.3, rules 5 to 9). It changes both levels
and no port of either, in the steps below.

1. The engine's change is a second patch, applied after the thread-0 patch to
   the same copy of the RTL. It is applied to the routed database of the first
   ECO, and that one database again serves all four instances.
2. The top's change is a patch of the crossbar, the bank arbiters, the
   configuration decoder and the cluster's wiring, applied to a copy of the
   RTL as well, and a second patch that takes the crossbar's thread registers
   out. It is applied to the closed cluster's routed database, beside the
   arbiters and beside the decoder at the west pins. The outline, pins, macro
   placement and the engines' placement are kept.
3. The new top cells are the class decode and second rotation of each
   arbiter, a waiting bit and bank per engine for a request hidden behind its
   thread 0, the write-yield logic with a row compare per engine, the
   decoder's hold, its one-bit yield register, its skid register of 34 bits
   and two clock gates (skid register, word address and count), which join
   the top's clock tree. The 24 flops of ``granted_thread`` and
   ``fill_rsp_thread`` in the crossbar are taken out, because they served
   only the engines' ``fill_rsp_thread`` input, which no engine reads. That
   input is tied to 0 at the top.
4. Flat timing with extracted parasitics is rerun across both levels, with
   every engine port held to the engine's sign-off constraints (section 4.4).
   The new paths are the engine's logic in front of its port registers on
   ``fill_req_*`` and the hold from the engines' request registers to the
   banks' write enables and to the decoder (*pec_cluster specification*, sections 8.1 and 8.4).
5. The sign-off configurations of both ECOs name the changed cells in their
   ``[frozen]`` tables, and the cluster gets a configuration of its own for
   its ECO, with the same limits. The ECO'd engine is signed off with the
   engine's constraints of the hand-off assembly (section 4.2).

A third change, the request-path repair, serves an engine's waiting
external requests by round robin and takes a response only for a tag
whose request has transferred at the memory port (*pec_cluster
interface*, sections 3.4 and 8). Its two patches apply after the refill
patches to the same copy of the RTL, and the refill ECO's stages of both
levels take them with the refill changes, so the hand-off databases hold
all three changes. The engine's change is the pick of its request slots.
The top's change is a register of the request register's valid bit and
tag, from which it sees each transfer without sampling ``mem_req_ready``,
and one outstanding bit per tag beside the response register, which gate
the response register's capture. No port of either level changes.


9. What is not signed off
=========================

Sign-off judges each level on its own. The points below lie outside what it
judges, by the sign-off configurations, the constraints and the records read
for these notes, and some of them are covered by the project's own checks
instead (*Own checks*). Whether each sign-off run of the released design
passed is stated in the README and in ``runs/`` record R5.

- Flat timing. Sign-off times the top by the engine's Liberty views as given,
  so the top's slack leaves out the paths inside the engines, and it does not
  time both levels flat. Flat timing of the ECO'd design is the project's own
  check (section 4.4), which also holds every engine port to the engine's
  sign-off constraints.
- The engine's views against its layout. Sign-off does not hold a block's
  Liberty views against its layout. ``make view-check`` holds the ECO'd
  engine's views against the ECO'd engine timed on its sign-off parasitics, at
  the slow and the fast corner, within 20 ps. It does not compare pin
  capacitances, the clock pin's pulse-width and period checks, mode ``shift``
  or paths from inputs straight to outputs (*Own checks*, section 5). Its
  result on the ECO'd engine belongs to the recorded runs, record R5.
- The cluster's views. Sign-off does not hold them against the layout either.
  They are written from the parasitics of the cluster's sign-off run at each
  corner, with the engines by their views, in the flow's mode only, and with
  the constraints' driving cells left out. ``make cluster-view-check`` times
  the cluster on the final netlist and parasitics of its sign-off run, with
  the engines as hard macros by their views, and compares every port's setup
  and hold constraints, clock-to-output delays and the clock latency with the
  views at the slow and the fast corner, within 20 ps (*Own checks*, section
  6). In the release run of record R2 all 678 figures of each corner agreed
  within 0.005 ns at slow and 0.002 ns at fast, on 87 inputs, 82 outputs and
  ``clk``. The cluster's
  views handed off with the release of record R1, closed and with the ECO'd
  engine, were written on the flow's own extraction and fail the check with
  654 misses each. Their outputs are 0.12 to 0.28 ns early at slow and 0.07 to
  0.15 ns late at fast. ``make views`` replaces them in ``build/views``. The
  views hold the 3.75 ns bound of ``rst_n`` as a plain setup arc at its
  synchronizer, and pin capacitances and mode ``shift`` are not compared.
- The budgets' match. Sign-off does not judge whether the budgets of the two
  levels match. The engine's sign-off holds the engine to the budgets of its
  assembly (section 4.2), and the cluster's sign-off times each path across
  the boundary whole, through the engine's views, so a top path that takes
  more than its side passes both where the engine's part of the path is
  shorter than its share. For the engine ports the match is the project's own
  check inside ``make flat-timing`` (section 4.4, *Own checks*, section 3).
  On release 1.1's hand-off cluster with that release's engine constraints it
  failed on 60 port times, the worst at -1.579 ns on ``fill_req_thread[0]`` of
  ``u_engine_3``, and on the closed cluster with the flow's constraints on 30
  port times, the worst at -0.708 ns (record X4). With the constraints of
  section 4.2.1 it passes on both, with a worst margin of +0.001 ns (setup,
  ``fill_req_addr``) and +0.018 ns (hold) on the hand-off cluster and
  +0.081 ns and +0.025 ns on the closed cluster (record R5).
- Clock balance between the levels. The thread-0 priority ECO leaves the
  top's clock tree as the cluster's flow built it, balanced against the mean
  register latency of the closed engine's views. The refill ECO adds two
  clock gates to that tree, for the decoder's skid register and for its word
  address and count, each with the registers behind it, and leaves the rest of
  the tree as built (the ``[frozen]`` table of the cluster's ECO
  configuration), except that the ECO stage sizes up the buffer of every clock
  leaf that took new registers and whose slowest sink passes 0.20 ns of slew
  at the slow corner. The new gates' clocks arrive ahead of the registers
  behind them. The top's sign-off counts the clock latency and skew of its own
  registers only, so how the ECO'd engine's registers stand against the top's,
  the new gates among them, is seen in flat timing alone.
- Idle power. The 15% limit is the project's own check, ``make idle-power``
  (section 7). Sign-off's power figure is taken over the window of the bench's
  ``workload`` run. The idle check's activity comes from a gate-level
  simulation that reads the cell models without their timing, so glitch power
  is counted in neither the idle nor the full-load figure. SRAM power is left
  out of both, because the limit is on standard cells.
- IR drop. Each level is held to its 1.5% share at its own sign-off. The drops
  of the two levels are not measured together, and the chip grid up to the
  cluster's pins is outside the limit (section 6).
- Scan. Sign-off times mode ``shift`` with ``scan_en`` held high and mode
  ``func`` with it held low, so the cycle in which ``scan_en`` changes is timed
  in neither (section 4.2). Shifting a pattern through every chain is the
  project's own check, ``make scan-sim`` (*pec_cluster specification*,
  section 12), run on the ECO'd engine's netlist within the cluster's.
- The ECOs' function. The bench's ``thread0`` run times thread 0 at the ports
  with one engine running at a time. The ``thread0_busy`` run times it while
  threads 1 to 7 of all four engines refill. Both pass with
  ``thread0_missed`` 0 on the patched RTL and on the ECO'd netlists (``make
  eco-netlist-sim``, *Own checks*, section 8). With the thread-0 patch alone,
  as in release 1.0.1, ``thread0_busy`` fails with 137, 53 of 168 loads late,
  because thread 0's pairs came late behind the other threads' refills, bank
  grants to other engines and configuration writes (*Engine ECO patches*,
  section 5.3). ``make eco-sim`` passes all 24 runs on the patched RTL
  (*Engine ECO patches*, section 7). Both ECO'd databases include the refill
  ECO, and ``make eco2-equivalence`` and ``make cluster-eco-equivalence``
  check their netlists against the patched RTL. The event "last buffered
  instruction" of *pec_cluster interface*, section 6.3, is timed by neither
  thread-0 run. Neither makes the register of threads 1 to 7 take a turn
  (rule 5), so the delay that a turn gives thread 0's next pair is not timed
  at the ports by them either. The wait of threads 1 to 7 at a bank that
  other engines' thread 0 keep busy has no bound in cycles (*pec_cluster
  interface*, section 6.3).
- Mutants 15 and 94. Sign-off's mutation check of the ECO'd cluster
  counts the runs of release 1.2 since ``local_refill0`` holds them, and
  catches 29 of 30 and 19 of 20 (*Engine ECO patches*, section 7.7). Two
  survive. Mutant 15 inverts the root clock gate's enable term ``!rst_n``
  in engine 2, so the gate stays open after reset. On-change traces
  of the cluster ports and of engine 2's refill and memory request ports were
  identical with and without it in all 24 runs, because every register behind
  the gate loads only on its own enables. It changes clock activity only;
  ``make gate-idle`` and ``make eco-gate-idle`` count each engine's gated
  clock in the idle run and fail with it (*Own checks*, section 9), but
  they are not in sign-off's bench, so sign-off's figure still counts it.
  Mutant 94 sticks the flush term of thread 0's next valid bit at 1 for
  ``fill_req_ready`` high only, which matters only when thread 0 is flushed
  in a turn of threads 1 to 7. No run and no probed variant brought the two
  together, and no proof was made that they cannot meet.
