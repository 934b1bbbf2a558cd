=========================================================
X4: The refill grant's budgets and the ECO stages' wires
=========================================================

Release 1.1 signed off each level of the hand-off cluster on its own, but
the refill port between them held only in flat timing: the engine's
constraints gave the top 65 % of the period after the request pins and the
ready input at 60 %, while the ECO'd top took most of the period after the
pins. This record gives the cause, the ECOs that shorten the top's part,
the split of the port re-derived from what each side needs, the project's
check of that split, and the ECO stages timed on sign-off's wires. Runs
were made in the working build folder on 2026-12-22. Release 1.1's
figures come from its release run (record R4), whose build folder was
kept.

1. Cause
========

``make eco-paths`` splits the worst path from an engine's request pins to
a bank's address and to an engine's ``fill_req_ready`` on each top's
sign-off netlist and parasitics, with its engine views, at the slow
corner. The figures below are from release 1.1's ECO'd top, from the
closed top (``build/signoff/pec_cluster``, unchanged since release
1.0.1) and, after the fixes of section 2, from release 1.2's hand-off
top. Time counts from the clock edge at the cluster's clock port; the
cells' delay starts at the engine pin, whose arrival holds the engine's
clock latency and its own path to the pin.

==========================  ===========  ==========  =====  =====  ======  ========  ======
Top, path                   Engine pin   End         Cells  Cells  Wires   Nets'     Slack
                            arrival      arrival            (ns)   (ns)    span
==========================  ===========  ==========  =====  =====  ======  ========  ======
closed, to a bank address   3.732 ns     9.611 ns    17     5.825  0.055   2,836 um  +0.475
1.1, to a bank address      3.348 ns     10.012 ns   25     6.538  0.126   3,775 um  +0.099
closed, to a ready pin      3.385 ns     6.842 ns    10     3.399  0.058   1,362 um  +0.878
1.1, to a ready pin         3.507 ns     7.285 ns    17     3.566  0.212   3,991 um  +0.221
1.2, to a bank address      3.305 ns     9.590 ns    24     6.200  0.085   2,157 um  +0.473
1.2, to a ready pin         3.358 ns     7.328 ns    13     3.833  0.137   2,644 um  +0.202
==========================  ===========  ==========  =====  =====  ======  ========  ======

The top's part of the grant, from a request pin to ``fill_req_ready``,
is 3.46 ns in the closed top and 3.78 ns in release 1.1's, against the
1.875 ns that section 4.2 of *pec_cluster integration notes* gave it; the
1.587 ns of design review R3-4 were counted before wires and slews. The
ECO adds seven cells: the class term of thread 0 (``fill_req_thread ==
0``, an ``sg13g2_or3_2`` and two fanout buffers, 0.89 ns on the address
path) and, on the ready path, the store-yield term of rule 9
(``store_hold``), which reads every engine's request and feeds every
bank's grant. Its cells stand 510 to 550 um east of the arbiters
(``_4502_``, an ``sg13g2_or3_2`` at x = 1,760 um, beside the
configuration decoder's write logic), so the path crosses the spine and
back on two ``sg13g2_inv_16`` nets of 562 and 592 um; the wires add
0.15 ns and the cells 0.17 ns against the closed top.

The bank address path of release 1.1 ends in 1.70 ns of hold delay cells
on the net into ``A_ADDR[0]`` of bank 2 (``hold3090`` 0.719 ns,
``hold3091`` 0.129 ns, ``hold3106`` 0.109 ns, ``hold3366`` 0.667 ns and an
inverter), which every source of the address shares, the engines' request
pins among them; the closed top's path has 1.01 ns of them. The closed
top's hold repair put them in before its clock skew was fixed (record
K3). On release 1.1's top at the fast corner that pin kept +0.708 ns of
hold with them, about 0.53 ns more than hold needs. In release 1.2 the
address path keeps +0.473 ns; the grant to a ready pin, 3.97 ns of the top
in 13 cells, is the worst path of the hand-off top at +0.202 ns.

2. Fixes
========

Three ECOs shorten the paths, and the split of section 3 follows from
what is left.

- Top stage: the spare hold delays. In its first round on extracted
  wires, the top stage takes out every delay cell on a path within 1 ns of
  missing setup whose hold paths all keep 0.15 ns at both corners without
  it, worst setup first, timing updated after each. In the committed run
  it took out 45 cells (``timing_eco.txt``, ``spare_hold_delays``), and
  its rounds read the top's worst path -0.357 ns before and +0.089 ns
  after the round that took them out.
- Engine stage: the request pins' port buffers. The hand-off top loads
  ``fill_req_addr`` with up to 0.32 pF, which the ``sg13g2_buf_4`` port
  buffers passed with 0.51 ns of slew; by the stage's slew limit of
  0.25 ns each request port buffer over it takes the next size after the
  netlist update, the ten of ``fill_req_addr`` in the committed run. That
  saved about 0.2 ns on those pins.
- Top stage: clock leaves. A run of the top stage hung new registers on
  a leaf up to 92 um from its buffer, and sign-off read 237 ps of clock
  slew at the typical corner there (150 ps allowed). The rounds now size
  up the buffer of every leaf that took new registers and whose slowest
  sink passes 0.20 ns at the slow corner, and stop only when none is
  left. No leaf needed it in the committed run.

The top's part of the grant stays at about 4 ns: the class and rotation
terms of thread 0 and the store-yield term are the logic that rule 8 and
rule 9 of *pec_cluster interface*, section 6.3, ask for. Bringing it to
1.875 ns would take a register on the top's side, a fourth cycle of the
refill loop and a change of the architecture; this release re-derives the
split instead.

3. The split
============

The engine's sign-off constraints of each assembly are
``constraints/pec_engine_assembly.sdc`` (the engine's own constraints,
the loads of the assembly's top on the request outputs, every budget
counted from the slow corner's mean clock arrival in any session) and
``constraints/pec_engine_shares.sdc`` (the request outputs' shares).
``pec_engine`` takes the closed cluster's figures and ``pec_engine_eco``
the hand-off cluster's; ``pec_engine_eco1`` keeps the flow's constraints,
since no cluster holds the engine of ECO 1 alone. Each figure was taken
from ``make flat-timing`` of its assembly (section 4) and from the
engine's sign-off slack; *pec_cluster integration notes*, section 4.2.1,
lists them with both margins. The loads are the largest that the top's
sign-off parasitics give a pin of the group, rounded up (release 1.1's
tops: ``fill_req_addr`` 0.199 pF closed and 0.315 pF ECO'd).

The shares were set over several runs of the engine stage and the top
stage in the working build. With the hand-off share read by the stage as
sign-off reads it, the stage read the request outputs 0.14 ns later than
sign-off (section 5) and spent its rounds on them, and the ready input's
paths ended anywhere from -0.011 to +0.083 ns at sign-off from one run to
the next. The committed form gives the stage a share of 0.83 and sign-off
0.845. ``fill_req_addr`` then keeps +0.009 ns at the engine's sign-off and
+0.001 ns on the top's side, the thinnest margins of the release: flat
timing gives the same loop about 0.19 ns, but a budget cannot share the
common clock path of the two levels, and the engine is held to the
largest load of its four places.

In mode ``shift`` the first check of the hand-off assembly found
``scan_out[5]`` of ``u_engine_3``, which starts the top's scan segment,
0.034 ns short of hold: the top required it to hold that long after the
engine's constraints did. The hand-off constraints keep ``scan_out`` 0.10
ns after the engine's mean clock arrival, which the engine meets with
+3.77 ns (``func``) and +20.02 ns (``shift``) of output hold at the fast
corner.

4. Port budget check
====================

``make flat-timing`` now holds every engine port, in every engine of the
assembly, to the engine's sign-off constraints. ``checks/engine_port_times.tcl``
times the engine alone in OpenROAD under those constraints (laypnr's copy
of the SDC's mean-arrival helper took a register 0.226 ns earlier than
sign-off's on the ECO'd engine) and writes, for each port, the arrival at
its loads (inputs) or the required time at its driver (outputs), late and
early. ``checks/flat_timing.tcl`` reads the same pins in the assembly,
offset by the difference of the two mean register clock arrivals, and
``flat_timing_summary.py`` fails on any port beyond its budget. Clock
ports, ports tied in the assembly and, in mode ``func``, the scan ports
are listed as not compared with their reason.

On release 1.1's hand-off cluster, with the engine's constraints of that
release (``FLAT_ENGINE_SDC=constraints/pec_engine.sdc``), the check
failed at the slow corner in mode ``func``::

   flat-timing: func/slow: 60 engine port times beyond the engine's constraints (worst setup -1.579, hold 0.145 ns, ...)
   -1.579  out max fill_req_thread[0]           u_engine_3   engine    4.999 assembly    3.420  output4359/X
   -1.368  out max fill_req_addr[1]             u_engine_1   engine    4.971 assembly    3.603  output4350/X

The closed cluster failed it as well with the flow's constraints, on 30
port times (worst -0.708 ns, ``fill_req_addr[0]`` of ``u_engine_3``; and
``mem_req_valid`` at -0.509 ns): its memory merge and bank address take
more than their registered 65 % too. With the constraints of section 3 it
passes on both assemblies (release 1.2's layouts and recorded sign-off
runs, record R5). A port time is one pin of one engine, late or early.

========  =====  ======  ===================  ==================  =================
Assembly  Mode   Corner  Port times compared  Worst setup margin  Worst hold margin
========  =====  ======  ===================  ==================  =================
closed    func   slow    2,672                +0.081 ns           +0.122 ns
closed    func   fast    2,672                +1.210 ns           +0.025 ns
closed    shift  slow    2,864                +4.452 ns           +0.122 ns
closed    shift  fast    2,864                +5.410 ns           +0.025 ns
hand-off  func   slow    2,648                +0.001 ns           +0.125 ns
hand-off  func   fast    2,648                +1.176 ns           +0.018 ns
hand-off  shift  slow    2,840                +4.460 ns           +0.125 ns
hand-off  shift  fast    2,840                +5.411 ns           +0.018 ns
========  =====  ======  ===================  ==================  =================

5. ECO stages on sign-off's wires
=================================

Sign-off extracts with the flow's rules file and writes the slow corner's
SPEF with ``*C_UNIT 1.12 PF`` and the fast one's with ``0.88``. The ECO
stages' rounds on extracted wires and their final figures now read their
extraction with the same scales (``flow/eco/signoff_rc.tcl``, one SPEF a
corner). ``make eco-rc-table`` times each ECO'd database three ways in
mode ``func``: the stage's extraction at nominal RC as release 1.1 timed
it, the same at sign-off's scales, and sign-off's own parasitics, each in
a session of the stage's two corners with the engine's or the top's flow
constraints, and compares the 100 worst endpoints on sign-off's
parasitics. Stage minus sign-off slack, on release 1.1's databases (the
sign-off column is that session on sign-off's parasitics):

=============  ======  ======  ===========  =========  ===========  =======  ===========
Level          Check   Corner  Stage wires  Stage WNS  Sign-off     Most     Mean, most
                                                       WNS          optim.   pessimistic
=============  ======  ======  ===========  =========  ===========  =======  ===========
engine         setup   slow    nominal      +0.122     +0.021       +0.215   +0.078, +0.008
engine         setup   slow    scaled       -0.042     +0.021       -0.002   -0.036, -0.103
engine         hold    fast    nominal      +0.066     +0.056       +0.025   +0.006, -0.004
engine         hold    fast    scaled       +0.057     +0.056       +0.006   0.000, -0.006
top            setup   slow    nominal      +0.335     +0.098       +0.431   +0.207, +0.012
top            setup   slow    scaled       +0.074     +0.098       +0.032   -0.025, -0.089
top            hold    fast    nominal      +0.112     +0.111       +0.060   +0.007, -0.007
top            hold    fast    scaled       +0.112     +0.111       +0.004   +0.001, -0.003
=============  ======  ======  ===========  =========  ===========  =======  ===========

On its nominal wires the top stage read sign-off's worst endpoints up to
0.431 ns optimistic, which the 0.35 ns it kept in hand did not cover; on
the scaled wires no endpoint read more than 0.032 ns optimistic. The top's
rounds therefore keep 0.04 ns for that step and repair until 0.14 ns,
0.10 ns kept at sign-off. The engine's scaled wires read no endpoint
optimistic, so its rounds keep only the 0.10 ns.

The table also showed a second step between a stage and sign-off, in the
port budgets. A stage times both corners in one session, in which the
SDC's mean-arrival helper takes the register that suits both corners: on
the ECO'd engine it sat 0.2 ns ahead of the slow corner's mean, so the
stage read ``fill_req_ready`` 0.2 ns early and the request outputs late.
In a session of several corners ``pec_engine_assembly.sdc`` takes the
register nearest the mean of the late (slow) arrivals instead, which
matched sign-off's ready paths within 0.005 ns. laypnr still times an
output's reference register on its early clock where sign-off takes the
late one, 0.14 ns apart, so such a session gives the request outputs the
hand-off share less that difference (0.83 for 0.845).

On the committed databases of this release (``make eco-rc-table`` after
the recorded runs of record R5):

=============  ======  ======  ===========  =========  ===========  =======  ===========
Level          Check   Corner  Stage wires  Stage WNS  Sign-off     Most     Mean, most
                                                       WNS          optim.   pessimistic
=============  ======  ======  ===========  =========  ===========  =======  ===========
engine         setup   slow    nominal      +0.065     +0.043       +0.223   +0.036, +0.014
engine         setup   slow    scaled       +0.033     +0.043       -0.001   -0.015, -0.102
engine         hold    fast    scaled       +0.057     +0.056       +0.005   0.000, -0.005
top            setup   slow    nominal      +0.384     +0.200       +0.382   +0.202, +0.011
top            setup   slow    scaled       +0.156     +0.200       +0.016   -0.028, -0.093
top            hold    fast    scaled       +0.112     +0.111       +0.004   +0.001, -0.002
=============  ======  ======  ===========  =========  ===========  =======  ===========

The scaled wires read no worst endpoint of either level more than 0.016 ns
optimistic, within the 0.04 ns that the top keeps for that step; the
nominal wires would have read the top up to 0.382 ns and the engine up to
0.223 ns optimistic. The most pessimistic endpoints (-0.09 to -0.10 ns)
are the request outputs and the top's ports, whose reference register the
stage's session times on its early clock (below).

6. Figures before and after
===========================

Release 1.1's figures are those of its release run (record R4), release
1.2's those of its recorded runs and own checks (record R5). Flat timing is
``make flat-timing`` of both levels at the slow corner for setup and the
fast corner for hold, in mode ``func``.

======================  ===================  ===================
Configuration           Release 1.1          Release 1.2
                        setup, hold (ns)     setup, hold (ns)
======================  ===================  ===================
``pec_engine``          +0.204, +0.057       +0.204, +0.057
``pec_cluster``         +0.475, +0.100       +0.475, +0.100
``pec_engine_eco1``     +0.028, +0.055       +0.028, +0.055
``pec_engine_eco``      +0.019, +0.056       +0.009, +0.056
``pec_cluster_eco``     +0.099, +0.111       +0.202, +0.111
flat, closed            +0.439, +0.056       +0.439, +0.056
flat, hand-off          +0.021, +0.056       +0.111, +0.056
======================  ===================  ===================

The hand-off engine's slack fell from +0.019 to +0.009 ns because its
constraints now give the request outputs the hand-off top's share: on
release 1.1's layouts those outputs would have missed their share by up
to 1.58 ns (section 4).

The cells of each stage are listed below beside the smallest difference of
the netlists, as the layout tool's netlist update counts it
(``eco.log``).

==========================  =================================  ========================================
Stage                       Netlist difference                 Cells of the stage
==========================  =================================  ========================================
engine, ECO 2 (``eco2``)    206 gates, 29 registers come,      686 added (184 from the update, 502 by
                            2 go                               repair, the ten port buffers' sizes and
                                                               the scan hops), 19 removed, 60 moved,
                                                               73 resized; 604 added in release 1.1
top (``cluster-eco``)       648 gates, 58 registers come,      1,526 added (1,005 from the update, 521
                            24 go (the thread flops of         by repair), 266 removed (45 spare hold
                            R3-7)                              delays among them), 40 moved, 54
                                                               resized; 1,581 added and 242 removed in
                                                               release 1.1
==========================  =================================  ========================================


7. Not done
===========

- The top's part of the grant is not brought back to 1.875 ns; section 3
  re-derives the split instead.
- The engine's stage on extracted wires ended its four rounds without the
  0.10 ns it aims at; sign-off gives the request outputs +0.009 ns and the
  ready input's paths +0.049 ns.
- The sign-off command takes at most 12 bench runs, which release 1.1's
  runs fill, so ``store_shared``, ``refill0_full``, ``refill0_edges`` and
  ``refill0_withdraw`` run in ``make eco-sim`` and ``make
  eco-netlist-sim`` only, and sign-off's mutant check of the ECO'd
  cluster still finds release 1.1's six survivors (*Engine ECO patches*,
  section 7.6, gives the five that the new runs catch).
- ECO 1's stage (``make eco``) keeps its nominal extraction, so that its
  database, the start of ECO 2 and signed off as ``pec_engine_eco1``,
  stays as signed off.
