==================
R1: Release 1.0
==================

Release 1.0 is the cluster with the thread-0 priority ECO applied to the
closed engine in all four places. This record gives the runs that made it,
and says which were not completed.

1. The runs
===========

The closed levels. Commit ``5cf1834`` was cloned into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there
(about 65 minutes). It built the engine from the RTL to GDS, ran the sign-off
command on the engine, wrote the engine's views from that run's parasitics,
built the cluster to GDS, ran the ECO on the closed engine with the same
parasitics, ran the sign-off command on the cluster and on the ECO'd engine
side by side, and ran the project's own checks on the closed layouts. Each
configuration that passed then ran again at the release bars
(``signoff run signoff/NAME.toml --release``, into a folder of its own), on
the same layouts, against the figures just recorded.

The ECO. In that run the ECO'd engine passed (its release run passed too),
but the cluster with it failed two checks, the views' minimum period and the
frozen check's start file (record X1, section 10). The ECO stage was fixed in
commit ``84169bf`` and the reassembled cluster's configuration in
``24773df``; neither changes a file that the closed levels are built from.
The ECO was then run again on the same closed engine (the working build of this repository, whose closed layouts are those
of the clean run: the flows repeat exactly at four threads, and the engine's
and cluster's summaries, clock balance and figures came out equal), and the
sign-off command ran on ``pec_engine_eco`` and ``pec_cluster_eco`` with
``--record``, then at the release bars, followed by the own checks on the
ECO'd layouts. So the ECO's figures come from commit ``24773df`` in a working
build, not from a clean checkout.

``runs/signoff.csv`` holds the recorded figures of all four configurations.

2. Verdicts
===========

=================  ======================  ==================================
Configuration      Recorded run            Release bars
=================  ======================  ==================================
pec_engine         SIGNOFF PASS, 29        SIGNOFF PASS, 30 (record included)
pec_cluster        SIGNOFF PASS, 30        SIGNOFF PASS, 31 (record included)
pec_engine_eco     SIGNOFF PASS, 30        SIGNOFF PASS, 31 (record included)
pec_cluster_eco    SIGNOFF PASS, 30        SIGNOFF PASS, 31 (record included)
=================  ======================  ==================================

3. Figures
==========

Sign-off figures; timing in mode ``func``, setup at the slow corner and hold
at the fast corner, with 5% OCV and 225 ps (setup) and 50 ps (hold) of
uncertainty; power on the bench workload at the typical corner.

=================================  ============  ============  ============  ============
Figure                             pec_engine    pec_cluster   engine ECO    cluster ECO
=================================  ============  ============  ============  ============
Setup WNS                          +0.344 ns     +0.258 ns     +0.222 ns     +0.306 ns
Hold WNS, fast                     +0.071 ns     +0.090 ns     +0.070 ns     +0.090 ns
Hold WNS, slow                     +0.219 ns     +0.193 ns     +0.215 ns     +0.193 ns
Setup WNS, shift                   +8.76 ns      +16.59 ns     +8.76 ns      +16.59 ns
Clock latency, skew                1.56, 0.224   2.71, 0.425   1.56, 0.224   2.71, 0.425
Port skew, clock slew (typical)    0.127, 67ps   0.205, 105ps  0.126, 67ps   0.205, 105ps
Power                              36.9 mW       169.0 mW      37.3 mW       170.7 mW
IR drop                            0.066%        0.062%        0.066%        0.062%
Placed cells                       17,877        4,987         18,432        4,987
Mutants caught, all and control    97%, 95%      93%, 100%     97%, 95%      90%, 100%
Bench MIPS, lowest start order     511.1         511.1         512.3         512.3
thread0_missed                     --            --            0             0
=================================  ============  ============  ============  ============

The project's own checks:

=================================  ==========================================  =====================================
Check                              Closed layouts (clean run)                  ECO'd layouts
=================================  ==========================================  =====================================
``make view-check``                229 pins, both corners, none beyond 20 ps   229 pins, none beyond 20 ps
``make xcheck``                    pass: no unknown control output             pass
``make scan-sim``                  8 chains of 1,789 to 1,794 flops, clean     8 chains of 1,790 to 1,794, clean
``make flat-timing``               setup +0.166 ns, hold +0.170 (slow),        setup +0.028 ns, hold +0.170 (slow),
                                   +0.056 ns (fast); both modes pass           +0.055 ns (fast); both modes pass
``make idle-power``                1.834 mW idle, 59.277 mW workload, 3.1%     1.834 mW idle, 60.087 mW workload, 3.1%
ECO equivalence, floorplan,        --                                          equivalent (exit 0); scan, root gate
frozen table, bench on the patch                                               and floorplan pass; table current;
                                                                               12 of 12 runs, ``thread0_missed`` 0
=================================  ==========================================  =====================================

4. What sets the margins
========================

- Flat hold at the fast corner, +0.056 ns, is a path inside ``u_engine_2``:
  ``u_request_slots.response_data_q[5]`` into the register file's SRAM
  ``u_sram_rs2``, whose hold time there is 0.373 ns; the engine's own sign-off
  reads the same path at +0.071 ns. Before this pass the flat figure was
  +0.014 ns, set by the configuration ports, which the balance of the top's
  tree to the engines' mean latency (record V2) lifted.
- Flat setup at the slow corner, +0.166 ns, is inside ``u_engine_0``
  (``u_prefetch.after_last_q[2]``), against +0.344 ns in the engine's own run:
  in the flat run the engine's clock comes through the top's tree, with less
  common path for the 5% OCV to cancel.
- The cluster's own setup, +0.258 ns, and hold, +0.090 ns, are timed with the
  engine views.
- Flat setup of the ECO'd design, +0.028 ns, is the ECO's new path into
  ``u_engine_1/u_issue.keep_thread_q[0]`` through the new select; the ECO'd
  engine's own run reads +0.222 ns, and its views' minimum period is
  7.472 ns. This is the thinnest margin of the release.

5. Report lines
===============

::

   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 915 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   flat-timing: PASS (final netlists and extracted parasitics)
   idle-power: idle 1.834 mW, workload 59.277 mW, ratio 3.1% (limit 15%)

::

   SIGNOFF PASS pec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 535 changes
   SIGNOFF PASS pec_cluster_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   make eco-equivalence: the ECO netlist equals the patched RTL (exit 0)
   thread0: passed FIGURE thread0_missed 0

6. Not done, and open
=====================

- The closed levels were built and signed off from a clean checkout; the
  ECO's final figures come from a working build at commit ``24773df``
  (section 1), after the clean run found the two faults of record X1,
  section 10.
- The cluster with the ECO'd engines has no ``[frozen]`` table: its top is the
  closed cluster's own DEF, copied, and the check refuses a start equal to the
  final layout. The engine ECO's frozen check passes.
- The weak points listed in the README stand: the cluster's Liberty views are
  not checked against the layout, the top's tree leaves stand far from their
  registers, the ECO is larger than the runner's own ECO command found, and
  the thinnest margin is the ECO'd design's flat setup, +0.028 ns.
