=======================================================
K2: The top's clock tree beside its registers
=======================================================

Release 1.0 kept the top's tree off the placement regions (record K1). Its
leaves drove spine registers from up to 542 um away, and the four engine
pins parted after the tree's second level, so that every clock path between
two engines took the 5% derate on about 2 ns of latency that its ends did
not share. The worst flat setup path of that release runs from
``u_engine_3/u_prefetch.request_pair_q[3]`` through the top's shared-read
compare into ``u_engine_0/u_prefetch.after_last_q[2]``, with 3.8 ns of
mostly size-1 cells on long wires in the top. The tree, the engines' clock
feed and the repair of that logic were rebuilt in the commits below, and each
step was judged on the flow's layouts with ``make flat-timing
FLAT_STAGE=final`` before sign-off ran.

1. Causes
=========

- The tree builder keeps its cells off the regions, where most of the
  spine's registers stand.
- Lifting the regions for the tree alone (the trial of K1) moved the
  response router's registers, which stand behind a clock gate, to the top's
  latest arrival. Flat timing references the memory inputs to the mean
  arrival of all registers, most of which are the engines', and flat hold
  there fell to -0.122 ns at the fast corner on the first routed layout.
- Placement estimates read the top's routed tree faster than it is and the
  engines' short trunk about as routed: on that layout the engines'
  registers stood 0.39 ns further before the top's mean at the slow corner
  than the estimates had it.
- The flow times ``scan_en`` at the functional period (sign-off holds it low
  in mode ``func`` and shifts at 40 ns), and its long paths took the whole
  setup repair, so the logic between engines kept its size-1 cells.

2. Fixes
========

==========  ================================================================
Commit      Change
==========  ================================================================
39eee47     The regions are lifted while the tree builder runs and put back
            with every tree cell inside one joining it. The engine pins leave
            the tree and hang on a trunk at the middle of the four pins (one
            inverter and one branch buffer an engine, all within 500 um of
            the pins), fed from the last tree cell that the four pins share,
            with its delay buffers in front, where all four share them. The
            trunk is balanced to the top's mean plus an allowance of 0.40 ns
            for the routed tree. The flow repairs hold at the memory inputs
            against an input 0.25 ns earlier (flow mode of the constraints
            only).
8a44520     The trunk's nets are named apart from its cells.
aeadb94     A first setup repair at global route holds ``scan_en`` low, as
            sign-off's mode ``func`` does, with a margin of 0.6 ns.
b400ecf     ``make clock-tree`` writes the figures below.
==========  ================================================================

Each step was a layout of the working tree on its way to the commit named
above it, timed with ``make flat-timing FLAT_STAGE=final`` (the flow's
extraction at nominal RC, one set for both corners):

=============================================  =========  =========  =========
Layout                                         Setup      Hold slow  Hold fast
=============================================  =========  =========  =========
Regions lifted, trunk balanced by estimates    +0.503 ns  -0.278 ns  -0.122 ns
With the allowance of 0.30 ns                  +0.503 ns  -0.087 ns  -0.047 ns
Allowance 0.40 ns, memory inputs repaired      +0.482 ns  +0.144 ns  +0.079 ns
Functional paths repaired first                +0.526 ns  +0.144 ns  +0.075 ns
=============================================  =========  =========  =========

On the last layout the worst flat path between engines went from +0.482 to
+0.732 ns. A setup margin of 0.6 ns for the whole repair, instead of the
functional repair first, changed nothing (+0.486 ns), since the repair
stopped on the ``scan_en`` paths.

3. Trial not kept
=================

The builder balances a gated branch against the free ones coarsely. On the
routed layout the registers behind the bank read gates, the memory request
gate and the response gate arrive 0.45 to 0.65 ns after the free ones at the
slow corner, while placement estimates had every branch within 0.03 ns. A
trial tapped each gate one tree level higher until its registers stood
0.3 ns before the free ones by estimate (19 moves). The gated branches came
earlier, but the free branches, whose tree nets took the gates' wires, came
0.5 ns later, and the top's skew at the slow corner rose from 0.839 to
1.058 ns. It was not kept. The top's own skew is therefore larger than in
release 1.0 at the slow corner; sign-off's clocks check passes.

4. Result
=========

The "before" column is release 1.0's cluster, the "after" column the layout
of commit ``aeadb94``, both timed by ``make clock-tree`` on the parasitics of
their cluster sign-off runs, with the kit's cell Liberty (revision 0.1.4).
Arrivals and skew are at the register clock pins of the top; the latency
shared by the engine pins is the arrival at the output of the last tree cell
that all four are behind.

=================================================  =================  =================
Figure                                             Before (1.0)       After
=================================================  =================  =================
Tree buffers and inverters, clock gates            160, 12            145, 12
Tree wire, routed                                  43.0 mm            30.6 mm
Farthest register from its tree driver             542 um             64 um
Engine pin from its branch buffer                  --                 499 um
Worst register slew, slow / typical / fast         168 / 105 / 69 ps  100 / 67 / 48 ps
Engine pin arrival, slow                           1.052 to 1.070 ns  1.018 to 1.038 ns
Engine pin arrival, fast                           0.471 to 0.534 ns  0.438 to 0.448 ns
Top's insertion delay, mean, slow / fast           2.894 / 1.236 ns   2.769 / 1.141 ns
Top's skew, slow / typical / fast                  0.619 / 0.445 /    0.901 / 0.523 /
                                                   0.356 ns           0.302 ns
Latency shared by the engine pins, slow / fast     0.610 / 0.265 ns   0.867 / 0.373 ns
=================================================  =================  =================

Timing and power of both designs, from the sign-off runs and the own checks
named below the table:

=================================================  =================  =================
Figure                                             Before (1.0)       After
=================================================  =================  =================
Cluster sign-off, setup / hold (fast)              +0.258 / +0.090    +0.458 / +0.058
ECO'd cluster sign-off, setup / hold (fast)        +0.306 / +0.090    +0.505 / +0.058
Flat, closed, setup slow / fast                    +0.166 / +2.371    +0.439 / +2.405
Flat, closed, hold slow / fast                     +0.170 / +0.056    +0.189 / +0.056
Flat, closed, worst path between engines           +0.166             +0.460
Flat, ECO'd, setup slow / fast                     +0.028 / +2.371    +0.028 / +2.405
Flat, ECO'd, hold slow / fast                      +0.170 / +0.055    +0.185 / +0.055
Clock power, workload / idle                       13.922 / 1.094 mW  13.725 / 0.924 mW
=================================================  =================  =================

All figures are in ns unless named. The "before" sign-off figures are record
R1's (reference flow's cell Liberty, revision 0.1.3); the flat ones were
always timed on the kit's. The "after" sign-off figures come from
``signoff run signoff/pec_cluster.toml`` and ``pec_cluster_eco.toml`` on the
working build at ``aeadb94`` (every check passed but ``record``, whose
figures this change moved), the flat ones from ``make flat-timing`` on those
runs' parasitics, and the clock power from ``make idle-power`` on the
closed cluster's run (the power of the tree's nets and clock pins, all
four engines' trees included, at the typical corner). The ECO'd flat setup is the path inside ``u_engine_1``
from ``u_request_slots.response_status_q[2]`` to
``u_issue.keep_thread_q[0]``, which the top does not touch; the ECO'd
engine's own sign-off gives the same +0.028 ns on revision 0.1.4. Release
1.0.1 (record R2) repeats every figure from a clean checkout.

5. Not done
===========

- The top's skew between gated and free branches (section 3).
- The flow mode of the constraints repairs the memory inputs against an input
  0.25 ns earlier, a figure taken from flat timing, not derived.
- The engines' trunk allowance (0.40 ns) is calibrated on one routed layout.
