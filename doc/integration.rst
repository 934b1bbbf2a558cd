=============================
pec_cluster integration notes
=============================

``pec_cluster`` is delivered to chip integration as one hard block of about
2,560 by 2,120 um. It contains four placed instances of the engine partition
``pec_engine`` around a shared top. The block connects to the packet memory
controller, which sits alongside it, and to the host bridge, which is across
the die. Port behaviour is specified in *pec_cluster interface*, and the design
and its derivations in *pec_cluster specification*.


1. Clock
========

The cluster has one clock, ``clk``, which must be taken from the packet SDRAM
clock so that the memory controller and the cluster share it without a
crossing. It runs at 133.33 MHz (7.5 ns) in operation and at 25 MHz (40 ns)
for scan shift. There are no other clocks, and the host bridge must drive the
configuration stream from the same clock. ``clk`` enters on the east edge.

The insertion delay from ``clk`` to the registers is given in the Liberty view
of the cluster. Its figure comes from the sign-off run and is recorded in
``runs/``.


2. Reset
========

``rst_n`` is the only reset, active low. The cluster synchronizes it with two
flops for both assertion and release, so chip integration can drive it from
any source without a synchronizer. The rules below apply.

1. ``rst_n`` must be low for at least four cycles of ``clk``, with the clock
   running. A reset asserted while the clock is stopped takes effect only when
   the clock runs.
2. ``rst_n`` must be held high during scan shift.
3. The engines cannot be reset alone. One reset serves the whole cluster.
4. A request that ``mem_req_valid`` presents when reset arrives can be
   withdrawn without a transfer. The memory controller must accept this.
5. After release the cluster keeps ``cfg_ready`` low and drops all responses
   for a drain window of ``RESPONSE_DRAIN`` cycles (64). The host bridge must
   wait for ``cfg_ready``.
6. The memory controller must answer every request accepted before reset
   within the drain window, or it must be reset together with the cluster.

The exact edges of these events are given in *pec_cluster interface*,
section 9. After reset all threads are parked and the control store keeps its
contents, so firmware can be started again without a reload.


3. Scan
=======

The scan ports are ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
west edge. The cluster is closed in two modes, ``func`` with ``scan_en`` low
and ``shift`` at 25 MHz with ``scan_en`` high and ``rst_n`` held high.

There are eight chains. Chain *i* runs from ``scan_in[i]`` through a top
segment and then chain *i* of ``u_engine_0``, ``u_engine_1``, ``u_engine_3``
and ``u_engine_2`` to ``scan_out[i]``, with a lockup latch where it leaves
each engine. ``scan_en`` opens all clock gates through their test enables, so
the chains shift whether the engines are idle or not. The reset
synchronizers, ``rst_hold``, the core reset register and the per-engine reset
registers are not in the chains. The chain lengths come from scan insertion and
are recorded with that run in ``runs/``. ``make scan-sim`` shifts a pattern
through every chain.


4. Timing budgets
=================

4.1 Ports
---------

The cluster is closed against the outside delays listed below, in mode
``func`` at the slow corner (1.08 V, 125 C) with 5% OCV and at the fast corner
(1.32 V) for hold.

=================================  ======================  ============================
Ports                              Outside delay           Partner
=================================  ======================  ============================
``mem_req_*``, ``mem_rsp_*``       3.0 ns each way         memory controller, alongside
``cfg_*``                          3.75 ns each way        host bridge, across the die
=================================  ======================  ============================

``mem_req_ready`` is used by the cluster without a register. It must therefore
be valid 3.0 ns after the clock edge like the other inputs of the port.
``mem_req_valid``, the request fields and ``cfg_ready`` leave registers beside
the pins, and the response and configuration inputs are captured in registers
beside the pins.

4.2 Partitions
--------------

At the engine boundary the engine takes at most 35% of the period (2.625 ns)
on each registered boundary path, and the top the rest. The grants
(``fill_req_ready``, ``mem_req_ready``) and the strobes that reach the engine's
root gate (``mem_rsp_valid``, ``fill_rsp_valid``, ``thr_cmd_valid``) have
separate budgets, given in *pec_cluster specification*, section 8.4. These
budgets stand in the engine's sign-off configuration and are handed over with
it.

The flat timing of the cluster, across both levels with extracted parasitics,
is run by ``make flat-timing``. Its result comes from the sign-off run and is
recorded in ``runs/``.

4.3 Clock latency of the engine views
-------------------------------------

The engine's Liberty views are written from the routed engine with its
extracted wires, one session a corner, with propagated clocks and without the
clock port's driving cell. The clock pin carries the engine's own tree as clock
tree paths: the earliest and the latest arrival at the engine's registers
behind the pin. ``make view-check`` compares every port's arcs and the clock
pin's latency of the views with the engine's own timing on its extracted
wires, within 20 ps (*Own checks*, section 5). Beside each view, the view session
writes the mean arrival of the engine's registers at that corner
(``pec_engine_CORNER.latency``). On the engine of record V2 these are listed
below, with the 5% late derate of the constraints.

==========  ================  ================  ================
Corner      Earliest          Mean              Latest
==========  ================  ================  ================
slow        1.430 ns          1.604 ns          1.741 ns
typical     0.951 ns          1.066 ns          1.157 ns
fast        0.664 ns          0.751 ns          0.824 ns
==========  ================  ================  ================

A top balances its tree to the mean, not to the latest path. The cluster's
tree builder balances each engine's clock pin to the latest clock tree path of
its view, which left the engines' registers 0.19 to 0.33 ns before the top's
registers on the mean at the slow corner. The cluster's tree step then delays
each engine's clock pin with clock buffers beside the pin until the mean of
the engine's registers (the pin's arrival plus the mean above) lies within
half a buffer's delay of the mean of the top's registers. A chip that places
the engine on its own balances the same way.


5. Hand-off views
=================

``make views`` collects the views listed below for both levels, ``pec_engine``
and ``pec_cluster``, from the routed databases into ``build/views``.

=========  ======================================================================
View       Content
=========  ======================================================================
GDS        routed layout
LEF        abstract with outline, pins, obstructions and supply pins
Liberty    timing model at the slow, typical and fast corners, with the clock latency
netlist    Verilog netlist after scan insertion and routing
SPEF       parasitics of sign-off's extraction at each corner
SDC        constraints per mode, ``func`` and ``shift``
=========  ======================================================================

The hand-over also contains the ECO database, the per-partition budgets, the
flat timing result and the idle-power figure. Whether all levels signed off
is stated in the README.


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
of the bench workload, and both figures are recorded in ``runs/``.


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
