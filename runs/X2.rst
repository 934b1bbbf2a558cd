================================================
X2: Refill ECO on the routed engine and top
================================================

The refill rules of *pec_cluster interface*, section 6.3, rules 5 to 9,
reach the layouts as two ECO stages on routed databases: ``make eco2`` on
the database of the first ECO (record X1), applied to all four engine
places, and ``make cluster-eco`` on the closed cluster's routed top. The
patches and their benches are described in *Engine ECO patches*,
sections 6 to 8. Every figure below comes from the runs named in each
section, made in the build folder of the recorded run of release 1.1.

1. Engine stage
===============

The stage reads the first ECO's database and the parasitics of its
sign-off run (``build/signoff/pec_engine_eco1``, one SPEF a corner). The
patched synthesis is first given the database's scan chains, lockup
latches and port buffers (``flow/eco/scan_netlist.tcl``), and the layout
tool's netlist update then changes the database until its registers,
macros and ports get the signals of that netlist.

The table below sets the stage's cells beside the smallest netlist
difference that was found. The update's own count (ECO-0020 and ECO-0023
of ``eco.log``) is the smallest: 66 of 18,304 register, macro and port
inputs get another signal, 116 new gates and 15 new registers come, and
41 cells go. Its solver proved 1,062 nets equal and gave up on none.

=========================================  ========  ==================================
Figure                                     Count     Source
=========================================  ========  ==================================
cells the update added, registers          199       ``eco.log``, ECO-0023
included
of which port buffers put back             14        ``eco.log``, ``update:`` lines
(the update had taken them out)
cells the update removed                   41        ``eco.log``, ECO-0023
cells added by the stage in all            290       ``eco_changes.txt``
of which from the netlist update           123       108 gates and the 15 registers
of which by the stage's own steps          167       repair's 70 ``rebuffer``, 79
                                                     ``remap`` and 14 ``fanout``
                                                     cells, 4 clock leaf buffers
cells removed                              27        ``eco_changes.txt``
unchanged cells moved                      33        ``eco_changes.txt``
unchanged cells resized                    23        18 by repair on failing paths,
                                                     5 by the mend of section 3
cells of the engine                        18,695    ``summary.rpt`` (18,432 before)
cell area                                  363,842   um2, ``summary.rpt`` (360,688)
=========================================  ========  ==================================

The repair added more than the update because the new request register
of thread 0 and its output multiplexer sit on the engine's refill
request, between ``u_prefetch`` and the request ports. Placed beside
their connections with the old cells locked, the new cells first missed
setup by 1.617 ns at 211 endpoints on global routes
(``u_prefetch.zero_pair_q[1]``, ``u_prefetch.pairs_used[*]``). Repair
sized 137 new cells, inserted 83 buffers and removed 20 of them again,
rebuilt small cones (the ``remap`` cells), and then sized 18 old cells
on the paths that still missed, which brought setup to +0.138 ns on
global routes. Against ECO 1 (1,090 cells added and 535 removed, 0
unchanged cells moved or resized) the stage adds about a quarter as many
cells, because the update keeps every routed cell that still serves.

2. Scan and clock
=================

The 15 new registers are scan flops (``sg13g2_sdfrbpq``) and join the
chains beside their nearest neighbours, the shortest chains first. Chain
lengths after the stage are 432, 432, 432, 433, 433, 433, 433 and 432.
Four of the joins are long (from 503 um for
``u_prefetch.zero_pair_q[7]`` to 1,522 um for ``zero_pair_q[2]``),
because the chains' flops near the new registers were taken by shorter
chains; the shift paths meet hold and setup at sign-off. New registers
hang on a clock leaf with room or on a new leaf buffer beside the leaf's
own driver (4 buffers, ``eco_clkbuf_0`` to ``eco_clkbuf_3``).
``make eco2-check-floorplan`` passes.

3. Timing
=========

Setup is at the slow corner and hold at both, with 5 % OCV. The first
column is the first ECO's database on its sign-off parasitics, the second
the stage's result on its own extraction (``timing_eco.txt``), the third
the sign-off run of ``pec_engine_eco``.

=================================  ==========  ==========  ==========
Figure                             Before      After,      After,
                                               flow        sign-off
=================================  ==========  ==========  ==========
setup WNS, slow                    +0.028 ns   +0.136 ns   +0.040 ns
hold WNS, slow                     +0.185 ns   +0.142 ns   +0.187 ns
hold WNS, fast                     +0.055 ns   +0.062 ns   +0.056 ns
swap path slack                    +1.843 ns   +2.056 ns   --
``response_status_q[2]`` to        +0.028 ns   +0.288 ns   --
``keep_thread_q[0]``
worst path into                    +0.028 ns   --          +0.052 ns
``u_issue.keep_thread_q[0]``
=================================  ==========  ==========  ==========

The first ECO's slowest path ran from ``u_request_slots.response_status_q[2]``
to ``u_issue.keep_thread_q[0]`` through cells that its repair had left at
size 1 far from their loads. The stage mends it at that cause: the old
cells of that path move towards their connections (18 cells, up to
65.9 um, each shortening its wires) and five take the next drive
(``eco.log``, ``mend:`` lines). On the stage's extraction the path went
from +0.028 to +0.288 ns. At sign-off the worst path into
``keep_thread_q[0]`` now starts at ``fill_rsp_valid`` with +0.052 ns,
and the engine's worst path is the sibling
``u_execute.thread_q[1]`` to ``u_issue.keep_thread_q[1]`` at +0.040 ns,
which the mend did not touch. The engine therefore gains 12 ps, not the
260 ps of its own path.

4. Checks
=========

``make eco2-equivalence`` proves the ECO netlist equal to the RTL with
every patch (exit 0). ``make eco2-frozen-check`` compares
``signoff/pec_engine_eco.frozen.toml`` with the table that the stage's
changes give, and passes. Sign-off of ``pec_engine_eco`` in the recorded
run ended SIGNOFF PASS, 30 checks, with its ``[frozen]`` table of the
removed and moved cells.

5. Top stage
============

The top stage reads the closed cluster's routed database and the
parasitics of its sign-off run, and takes the patched top's synthesis
with the closed top's scan segments and port buffers through the same
netlist update. The engines enter as the views of the ECO'd engine.

5.1 Cells
---------

The update's own count is again the smallest difference found: 290 of
4,717 register, block and output-port inputs get another signal, 672
new gates and 88 new registers come, and 237 cells go (ECO-0020,
ECO-0023). The change is wide because the refill rules reach four bank
arbiters (a second rotation for thread 0's class, and the places of
hidden requests) and the configuration decoder (a skid register of 34
bits behind its own clock gate, the yield and its state). Of the 88 new
registers, 32 are registers of the closed top that the patched synthesis
maps to another kind of flop (ECO-0022: 32 change their kind), among
them ``u_config_decoder.load_addr[*]`` and ``load_remaining[*]``, enable
flops in the closed top, whose logic the patch changes. The scan netlist
step lists them as gone from the patched synthesis, and their cones come
new as well.

=========================================  ======  ==================================
Figure                                     Count   Source
=========================================  ======  ==================================
cells added by the stage in all            1,709   ``eco.log``, ``changes:`` line
of which from the netlist update           1,011   88 registers, 2 clock gates
of which by repair                         698     buffers, sizes and small cones
cells removed                              200     237 went, 35 port buffers and
                                                   2 more came back in place
unchanged cells moved                      42      ``eco_changes.txt``
unchanged cells resized                    75      on paths that missed setup
=========================================  ======  ==================================

5.2 Scan and clock
------------------

The 88 new registers become scan flops and join the top's segments,
whose lengths are 77, 76, 77, 76, 77, 77, 77 and 77 after the stage. The
update hangs the two new clock gates (``u_config_decoder.u_skid_gate``
and ``u_state_gate``) and some new registers on leaves of the tree. In
the first run (section 6) the skid registers then arrived 0.863 ns after
the mean of the port registers at sign-off's slow corner, where 0.5 ns
is allowed, and a register on a size-1 leaf 255 um from its driver saw
300 ps of clock slew at the typical corner, where 150 ps is allowed. The
stage now moves a new register to a nearer leaf when its leaf's driver
is over 60 um away, and moves each new gate to the tree net of the same
polarity, with room, whose arrival is earlier by the gate's lateness,
the nearest net winning on a tie of 5 ps for each 10 um. In the stage
as committed the skid gate's 34 registers came 0.760 ns after the top's
mean, and the gate moved from ``clknet_leaf_13_clk`` to
``clknet_leaf_5_clk`` (driver at 1.743 ns for an aim of 1.636 ns,
393 um away); the state gate's were 0.043 ns late, and it stayed. The
sign-off run of the committed stage passed the clocks check.

5.3 Timing
----------

Setup is at the slow corner with 5 % OCV. The closed top, timed with the
ECO'd engine's views on its own sign-off parasitics, already misses by
0.110 ns in the flow's mode: the engine's refill request pins now come
later (section 7).

=================================  ============  ==========  ==========
Figure                             Closed top,   After,      After,
                                   ECO'd views   flow        sign-off
=================================  ============  ==========  ==========
setup WNS, slow                    -0.110 ns     -0.223 ns   -0.549 ns
hold WNS, fast                     -0.031 ns     +0.027 ns   +0.111 ns
=================================  ============  ==========  ==========

6. Attempts on the top's setup
==============================

Each attempt below changed one cause that the previous run showed. Setup
is the worst slack at the slow corner on the stage's own extraction and,
where a sign-off run was made, sign-off's.

===  ====================================================  ==========  ==========
Run  Change                                                Flow        Sign-off
===  ====================================================  ==========  ==========
A    the stage as first written: two repair rounds on      -0.368 ns   -0.591 ns
     extracted wires with 0.05 ns in hand
B    port buffers held, new registers off far leaves, new  -0.261 ns   -0.469 ns
     gates retapped, 15 % electrical margin, the tool
     layer's repair settings, 0.25 ns in hand, three
     rounds
C    B with pin swaps and gate copies in the extracted     -0.223 ns   -0.549 ns
     rounds and up to six rounds (the stage as committed)
D    C with a ``sg13g2_buf_8`` beside every engine output  -0.564 ns   --
     that reaches loads over 100 um away
E    C with Metal5 estimated at its extracted 0.12 fF/um   -0.384 ns   --
     (five rounds; stopped)
F    E with an engine stage that aims the refill request   -0.249 ns   --
     pins at 1.2 ns after the engine's mean clock arrival
G    C with the engine of F                                -0.317 ns   --
     (five rounds; stopped)
===  ====================================================  ==========  ==========

Run A also failed sign-off's electrical check (one register output at
300.7 fF for 300, and 24 configuration inputs without a port buffer) and
its clocks check (section 5.2). B passed both. D's buffers, legalized
away from the pins, left the engines' outputs on 0.08 pF of wire and
added a stage to each path. E made the estimates on global routes agree
better with the extraction (-0.402 against -0.462 ns) but repair reached
less. F's engine drove ``fill_req_thread`` 0.34 ns and ``fill_req_addr[3]``
0.12 ns earlier at the engine's pins, for 135 more cells, and the top
still ended near -0.25 ns, so the engine stage was kept as it was. C
read better than B on the stage's extraction and worse at sign-off,
where its worst path runs from ``u_engine_0/fill_req_addr[0]`` to the
address pin ``A_ADDR[0]`` of bank 3 (44 endpoints miss, -8.37 ns in all);
B's worst was ``fill_req_thread[2]`` of engine 2 to the address of bank 1.
The stage is committed as C, and B's -0.469 ns is the best sign-off
figure of the ECO'd top.

7. Cause of the top's miss
==========================

The miss is on the refill grant, which runs in one cycle from an engine's
request pins (``fill_req_addr``, ``fill_req_thread``, ``fill_req_valid``)
through the bank arbiters back to ``fill_req_ready`` of the same or
another engine, and to the bank SRAMs' address pins. *pec_cluster
integration notes* budget it as 35 % of the period for the engine to its
pins and 25 % (1.875 ns) for the top's bank select, round robin and
wires back. The top's part took about 3.5 ns in the closed design, which
met timing (+0.475 ns at sign-off) only because the closed engine drove
its request pins about 0.9 ns after its mean clock arrival, well inside
its own budget. The refill patch puts thread 0's request register and a
multiplexer before those pins, which brings them to about 1.9 ns after
the mean, still inside the engine's budget, and adds the second class and
rotation to every arbiter, so that the top's part grows to 3.6 to 3.9 ns
(runs A to G). The ECO repairs the new logic and sizes the old gates on
the failing paths, but it cannot fit twelve or more gate levels and the
wires across the spine into 1.9 ns. A fix
needs a change of the grant's timing in the RTL (for instance a grant a
cycle after the request, or the arbiters' class and pair compares taken
from registers), which is a new architecture change and was not made.

8. Checks seen to fail
======================

- ``make cluster-eco-frozen-check`` failed after the closed top was
  rebuilt and before the table was written again.
- Sign-off of run A failed slack, electrical, clocks and frozen, and its
  mutation check caught 25 of 30 mutants of the draw (the bar is 26).
  The refill bench's ``local_refill0`` run (*Engine ECO patches*, section
  7.5) then caught one more.

9. Run time
===========

``make eco2`` took 18 s in its stage after synthesis and the scan
netlist. ``make cluster-eco`` took 1,058 s in its stage (run C), most of
it in the six routes and extractions of the rounds.
