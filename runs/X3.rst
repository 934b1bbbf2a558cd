================================================
X3: Port registers for the refill request
================================================

Record X2 left the ECO'd cluster 0.469 to 0.591 ns short of setup on the
refill grant: the engine's refill request pins came about 1 ns later than
in the closed engine, and the top's arbiters, which take 3.6 to 3.9 ns of
the grant's cycle, had no room for it. This record gives the runs that
moved the pins back and closed the top. The patch is described in *Engine
ECO patches*, section 6.4. Every figure below comes from the runs named in
each section, made in the working build folder on 2026-12-21; the stages'
figures are at the slow corner with 5 % OCV on each stage's own
extraction, and sign-off's from ``signoff run --only slack`` (or the full
run where it says so) on the stage's database.

1. Cause at the engine's pins
=============================

A static timing run of the committed refill ECO's engine (rebuilt from the
patches of commit ``e3a9192`` in ``build/pec_engine_eco2_ref``, on the
stage's extraction, the engine's constraints and propagated clocks) traced
each request pin to its register. ``fill_req_thread[2]`` left
``u_prefetch.request_thread_q[2]`` 1.62 ns after the clock edge and reached
the pin at 3.52 ns: two inverters, the multiplexer's AND gate with five
loads inside the engine (the return queue's thread among them), a buffer
and the port buffer on the 0.25 pF of the constraints. The address pins
came through the multiplexer whose select, ``zero_valid_q`` and not
``turn_q``, is an AND of two registers with some twenty loads. The closed
engine drove the same pins straight from ``request_*_q`` through the port
buffer.

2. Forms of the engine patch
============================

Each form below was laid out by ``make eco2`` on ECO 1's database with
its sign-off parasitics. Pins is the arrival of the latest request pin,
counted from the clock edge at the engine's clock port, on the stage's
extraction (the timing run of section 1, in which the registers' clock
arrives at about 1.64 ns);
Sign-off is ``signoff run --only slack`` where it was run.

====  ====================================================  =======  ==========  ==========
Run   Form                                                  Pins     Stage       Sign-off
====  ====================================================  =======  ==========  ==========
ref   the committed patch, multiplexer at the pins          3.52 ns  +0.136 ns   +0.040 ns
                                                                                 (run X2-S)
v2a   one register for the multiplexer's select             3.34 ns  +0.144 ns   --
t1    14 port registers, next state for both values of      --       -0.160 ns   --
      the ready input
t2    t1, both next states kept as nets                     --       -0.124 ns   --
t3    t2, the pick entering last                            --       -0.202 ns   --
t4    t3, new inputs on the ready port net moved behind     --       -0.244 ns   --
      the port buffer
t5    t3, those inputs on a buffer of their own             --       -0.123 ns   --
F1    t5's logic without kept nets                          3.01 ns  -0.007 ns   --
F2    F1, chains allowed two flops over balance             2.69 ns  +0.064 ns   --
F3    F1, chains balanced, long scan hops buffered          2.66 ns  -0.035 ns   --
F4    F3, the terms without the ready input or the pick     2.68 ns  +0.003 ns   -0.045 ns
      kept as nets
F5    F4, the ready input selecting the held values and     --       -0.106 ns   -0.159 ns
      the load only
F4r   F4 with the tool layer's repair settings and rounds   2.68 ns  +0.119 ns   +0.019 ns
      on extracted wires (committed)
====  ====================================================  =======  ==========  ==========

v2a kept the engine closed but brought the pins only 0.2 to 0.5 ns
earlier, which leaves the top about 0.3 ns short. The port registers bring
every pin to about 1.0 ns after its register's clock, but their next
state reads ``fill_req_ready``, which arrives at 60 % of the period, and
this cycle's pick, which comes late from the issue stage. t1 to t5 showed
the update of the old cones around them moving from run to run: the ready
input's old paths to ``after_last_q``, ``request_pair_q`` and
``request_thread_q`` went from +0.18 to 0.00 ns and back as synthesis
mapped the shared terms anew, and in t1 the netlist update hung ten new
inputs on the ready port net ahead of its buffer. F1 had 1,586 um of scan
wire on a port register's output (the chains' balance took it to a chain
across the engine), which slowed two pins by 0.35 ns; F3 buffers every
scan hop over 100 um at its start instead and keeps the chains balanced
(``make eco2-check-floorplan`` failed F2 on a spread of 7 flops). F4 keeps
the terms that neither late signal reaches as nets, so that synthesis
enters both last. With laypnr's default repair settings the stage left the
pick's paths to ``port_pair_q`` at -0.045 ns at sign-off; the settings of
``tools/eco_repair.tcl`` (area priced low, ends within reach repaired) and
up to four rounds on extracted wires (none was needed) gave +0.119 ns on
the stage's extraction and +0.019 ns at sign-off.

3. Engine stage
===============

The committed stage (``make eco2``, F4r):

=========================================  ========  ==================================
Figure                                     Count     Source
=========================================  ========  ==================================
register, macro and port inputs with       108       ``eco.log``, ECO-0020 (66 in X2)
another signal, of 18,346
new gates of the update                    206       ``eco.log``, ECO-0020 (116 in X2)
registers that come, go                    29, 2     ``eco.log``, ECO-0022
cells the update added, removed            310, 33   ``eco.log``, ECO-0023
of which port buffers put back             14        ``eco.log``, ``update:`` lines
cells added by the stage in all            604       ``eco_changes.txt`` (290 in X2)
of which from the netlist update           149
of which by the stage's own steps          455       repair, the mend of X2, section 3,
                                                     21 scan hop buffers and clock
                                                     leaf buffers
cells removed                              19        ``eco_changes.txt``
unchanged cells moved, resized             19, 5     the mend of X2, section 3
cells of the engine                        19,017    ``summary.rpt`` (18,695 in X2)
cell area                                  367,409   um2, ``summary.rpt`` (363,842)
=========================================  ========  ==================================

The 14 port registers and the 12 of thread 0's request come with their
next-state logic, so the update's difference grows from 116 to 206 gates.
The repair adds about twice as much as in X2: it sizes and buffers the new
cones of the pick and the ready input, whose paths start 0.6 ns short on
global routes.

``make eco2-equivalence`` (exit 0), ``make eco2-check-floorplan`` (chains
434 to 435 flops) and ``make eco2-frozen-check`` pass, and ``make
eco-port-proof`` proves the port registers (``eco-port-proof-bad`` sees the
proof fail on a copy without a flush term). The sign-off run of
``pec_engine_eco`` on this database ended SIGNOFF PASS with 31 checks:
setup +0.019 ns, hold +0.056 ns, the kit's extra DRC rules included (the
DRC check took 1,506 s).

4. Top stage
============

The top stage (``make cluster-eco``) was first run on engine views written
from the stage's own extraction (``ECO_SIGNOFF_DIR`` pointed at no run), and
then on the views from the engine's sign-off parasitics. Sign-off is
``signoff run --only slack,electrical,clocks``.

====  ====================================================  ==========  ==========  ============
Run   Change                                                Stage       Sign-off    Other checks
====  ====================================================  ==========  ==========  ============
a     the stage of X2 (run C)                               +0.155 ns   -0.068 ns   --
b     a, slews of changeable nets held to 0.75 ns           +0.176 ns   -0.011 ns   electrical
                                                                                    passes
c     b, capacitance held to 0.15 pF                        -0.286 ns   --          --
      (global routes; stopped)
r1    b on the sign-off views, 0.35 ns kept in the rounds   +0.346 ns   +0.117 ns   clocks fails
r2    r1, a new register far from the top's mean moved to   +0.382 ns   +0.166 ns   electrical
      a register leaf near it                                                       fails
r3    r2, old single-drive nets over their limit less the   see below   see below
      margin let go in the rounds
====  ====================================================  ==========  ==========  ============

In run a the three missing paths ran through ``_3972_``, an old
``sg13g2_nand4_1`` (the kit has no larger one) whose net the update gave
new loads 200 um away: 75 fF and 1.25 ns of slew. The stage's extraction
read that path at +0.20 ns and sign-off at -0.068 ns. Holding the slews of
the nets that the stage may change to 0.75 ns let the repair buffer it.
Run c buffered every changeable net over 0.15 pF, the engines' request pins
among them, and the repair did not recover. In r1 the decoder's new
``skid_valid`` sat on a leaf that feeds clock gates, 0.502 ns before the
port registers' mean at sign-off where 0.5 ns is allowed. In r2 the old net
``net879`` of ``rebuffer879`` (``sg13g2_buf_1``) carried 301 fF at sign-off,
against 180 fF in the closed top with the same route: new wires beside it
added their coupling.

Run r3 is the committed stage. Its figures:

=========================================  ========  ==================================
Figure                                     Count     Source
=========================================  ========  ==================================
cells added by the stage in all            1,581     ``eco_changes.txt`` (1,709 in X2)
of which from the netlist update           1,020
of which by repair                         561
cells removed                              242
unchanged cells moved, resized             48, 77
old cells sized in place by the rounds     119       ``eco.log``, ``round`` lines
cells of the top                           6,340     ``summary.rpt`` (6,510 in X2)
cell area                                  94,926    um2, ``summary.rpt``
setup, stage's extraction                  +0.335    ns (``timing_eco.txt``)
setup before, the closed top on its        -0.080    ns, the ECO'd engine's views (-0.110
sign-off parasitics                                  in X2)
setup, sign-off                            +0.099    ns, ``signoff run --only``
                                                     ``slack,electrical,clocks``
hold, sign-off (fast)                      +0.111    ns
=========================================  ========  ==================================

The rounds found one old single-drive net over its limit less the margin
in rounds 1, 4 and 6; the net found after round 6 went to the last route
unrepaired, and sign-off's electrical check passed on it.

5. Checks
=========

On the committed stages, in the working build: ``make eco-sim`` 20 of 20
(figures unchanged), ``make eco-port-proof`` and ``eco-port-proof-bad``,
``make eco2-equivalence`` and ``make cluster-eco-equivalence`` (exit 0),
``make eco2-check-floorplan`` and ``make cluster-eco-check-floorplan``,
``make eco2-frozen-check`` and ``make cluster-eco-frozen-check`` (after
the tables were written again) pass. ``make eco-netlist-sim`` was started
and stopped after 24 runs, all of which passed, to leave the cores to the
release run, which runs it in full (record R4). The sign-off runs of
``pec_engine_eco`` and ``pec_cluster_eco`` that recorded
``runs/signoff.csv`` are given in record R4.

6. Run time
===========

``make eco2`` took about 55 s in its stage after synthesis (F4r, 4
threads), and ``make cluster-eco`` 644 s in its stage (r3), most of it in
the six routes and extractions of the rounds.
