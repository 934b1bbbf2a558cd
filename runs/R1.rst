==================
R1: Release 1.0
==================

Release 1.0 is the cluster with the thread-0 priority ECO applied to the
closed engine in all four places. This record gives the runs that made it,
and says which were not completed.

1. The runs
===========

The closed levels. Commit ``5cf1834`` was cloned into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there. It
built the engine from the RTL to GDS, ran the sign-off command on the engine,
wrote the engine's views from that run's parasitics, built the cluster to GDS,
ran the ECO on the closed engine with the same parasitics, ran the sign-off
command on the cluster and on the ECO'd engine side by side, then on the
cluster with the ECO'd engine, and ran the project's own checks on the closed
layouts and then on the ECO'd ones. Each configuration that passed then ran
again at the release bars (``signoff run signoff/NAME.toml --release``, into a
folder of its own), on the same layouts, against the figures just recorded.
The four recorded sign-off runs had ended about 65 minutes after the start,
and the own checks of the closed layouts after about 90. The run was stopped
at 92 minutes (``real 92m35.9s`` in its log), during the own checks of the
ECO'd layouts, so it did not end with a pass.

The ECO. In that run the ECO'd engine passed (its release run passed too),
but the cluster with it failed two checks. The slack check failed on the
minimum period of the ECO'd engine's views, 7.54 ns against the 7.5 ns clock
(``fail min_period/func/slow_1p08V_125C: -0.04018 ns``), and the frozen check
refused a start that is the final layout itself (record X1, section 11). The
own checks of those layouts found the same fault in flat timing, setup
-0.040 ns at the slow corner on ``u_engine_1``'s new path from
``u_request_slots.response_status_q[2]`` to ``u_issue.keep_thread_q[1]``, and
their idle-power run was cut off by the stop. The ECO stage was fixed in
commit ``84169bf`` and the reassembled cluster's configuration in
``24773df``; neither changes a file that the closed levels are built from.
The ECO was then run again on the same closed engine in the working build of
this repository. Its closed engine (DEF, netlist and final summary) and the
top DEF that the cluster with the ECO'd engines copies are byte for byte
those of the clean run, and its sign-off of the closed engine gave the same
figures. The sign-off command then ran on ``pec_engine_eco`` and
``pec_cluster_eco`` with ``--record``, then at the release bars, followed by
the own checks on the ECO'd layouts. So the ECO's figures come from commit
``24773df`` in a working build, not from a clean checkout.

The runs of the release and their folders are listed below. The clean run's
build folder was kept as ``release-build`` beside the working build's folder
when the checkout was removed, and its log is ``release.log`` beside it.

=====================================  ==============  ==================================
Run                                    Build           Folder (log)
=====================================  ==============  ==================================
``pec_engine``, recorded               clean run       ``signoff/pec_engine``
``pec_engine``, release bars           clean run       ``signoff-release/pec_engine``
``pec_cluster``, recorded              clean run       ``signoff/pec_cluster``
``pec_cluster``, release bars          clean run       ``signoff-release/pec_cluster``
First ECO, both configurations         clean run       ``signoff/pec_engine_eco``,
                                                       ``signoff/pec_cluster_eco``,
                                                       ``signoff-release/pec_engine_eco``
Own checks, closed layouts             clean run       ``checks``
Own checks, first ECO                  clean run       ``checks-eco``
``pec_engine_eco``, recorded           working build   ``signoff/pec_engine_eco``
                                                       (``signoff-engine-eco-run3.log``)
``pec_engine_eco``, release bars       working build   ``signoff-release/pec_engine_eco``
``pec_cluster_eco``, recorded          working build   ``signoff/pec_cluster_eco``
                                                       (``signoff-cluster-eco-run2.log``)
``pec_cluster_eco``, release bars      working build   ``signoff-release/pec_cluster_eco``
Own checks, ECO'd layouts              working build   ``checks-eco`` (``own-eco-*.log``)
=====================================  ==============  ==================================

``runs/signoff.csv`` holds the recorded figures of all four configurations.

2. Verdicts
===========

The verdicts of the recorded runs and of the runs at the release bars are
listed below, with the number of checks passed.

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
uncertainty; power on the bench workload at the typical corner. Sign-off
timed the standard cells with revision 0.1.3 of their Liberty, and the flow,
the views and the own checks with revision 0.1.4 (section 4).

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
  reads the same path at +0.071 ns. Sign-off read revision 0.1.3 of the cell
  Liberty at this corner too, and the flat run 0.1.4; this gap was not split
  into its causes. Before this pass the flat figure was +0.014 ns (record S1),
  set by the configuration ports, which the balance of the top's tree to the
  engines' mean latency (record V2) lifted.
- Flat setup at the slow corner, +0.166 ns, is a path across the top between
  two engines. It starts at ``u_engine_3/u_prefetch.request_pair_q[3]``, runs
  through the top's shared-read compare logic and ends at
  ``u_engine_0/u_prefetch.after_last_q[2]``. Its launch and capture clocks
  part after the second level of the top's tree (``clkbuf_1_0__f_clk``), so
  0.097 ns of pessimism is given back for the common path. Neither engine's
  own sign-off holds this path, which it times only as far as the engine's
  ports.
- The cluster's own setup, +0.258 ns, and hold, +0.090 ns, are timed with the
  engine views.
- Flat setup of the ECO'd design, +0.028 ns, is the ECO's new path in
  ``u_engine_1`` from ``u_request_slots.response_status_q[2]`` through the
  new select into ``u_issue.keep_thread_q[0]``. The ECO'd engine's own
  sign-off reads the same path at +0.222 ns. Both ends lie in one engine, so
  the top's tree is common to them and common path and OCV do not explain the
  gap. The cause is the library. Sign-off timed with the reference flow's copy
  of the cell Liberty (revision 0.1.3), while the flow and the flat run read
  the kit's (revision 0.1.4), whose cells are slower at the slow corner. On
  the layout (DEF) and slow-corner SPEF of the ECO'd engine's sign-off run,
  the timer gives this path +0.222 ns with 0.1.3 and +0.028 ns with 0.1.4. The
  ECO'd engine's views, written on 0.1.4, give a minimum period of 7.472 ns,
  which leaves the same 0.028 ns. This is the thinnest margin of the release,
  and the sign-off setup figures of section 3 are read on the faster library.
  Release 1.0.1 (record R2) times sign-off on revision 0.1.4.

5. Report lines
===============

The lines below are from the runs at the release bars, with the own checks'
results.

::

   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 915 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   flat-timing: PASS (final netlists and extracted parasitics)
   idle-power: idle 1.834 mW, workload 59.277 mW, ratio 3.1% (limit 15%)

::

   SIGNOFF PASS pec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 215 s
           note: placement: frozen.except allows 535 changes
   SIGNOFF PASS pec_cluster_eco: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       30 of 30 items passed, 0 s
   thread0: passed FIGURE thread0_missed 0

The recorded run of ``pec_cluster_eco`` ended ``SIGNOFF PASS
pec_cluster_eco: 30 passed; not applicable: frozen, rebuilt, faults,
record``, because a recorded run writes its figures and compares none.
``make eco-equivalence`` proved the ECO netlist equal to the patched RTL and
ended with exit 0.

6. Not done, and open
=====================

- The closed levels were built and signed off from a clean checkout; the
  ECO's final figures come from a working build at commit ``24773df``
  (section 1), after the clean run found the two faults of record X1,
  section 11. The clean run itself was stopped before its own checks of the
  ECO'd layouts ended.
- The cluster with the ECO'd engines has no ``[frozen]`` table: its top is the
  closed cluster's own DEF, copied, and the check refuses a start equal to the
  final layout. The engine ECO's frozen check passes.
- Sign-off timed the cells with revision 0.1.3 of their Liberty, and the rest
  of the project with 0.1.4 (section 4). The release's sign-off timing was not
  repeated on 0.1.4.
- The working build's own sign-off of the closed cluster is no longer on disk
  in full (its folder holds no report), and its closed cluster has since been
  rebuilt by later commits, so its figures can no longer be set against the
  clean run's. The top DEF that the ECO's sign-off used is the clean run's. The bench runs on the patch are kept only as the log
  ``own-eco-eco-sim.log``, since their folder was written over by later runs.
- The weak points listed in the README stand: the cluster's Liberty views are
  not checked against the layout, the top's tree leaves stand far from their
  registers, the ECO is larger than the runner's own ECO command found, and
  the thinnest margin is the ECO'd design's flat setup, +0.028 ns.

7. Corrections
==============

This record was read again against the reports and logs of its runs, and the
points below were corrected. Its figures remain those of release 1.0.

- The report line of ``pec_cluster_eco`` was the recorded run's (30 passed,
  ``record`` not applicable), while the table gave the release-bar run's
  (31 passed, record included). Both runs are on disk, and section 5 now
  quotes the release-bar run, 31 passed with ``record`` 30 of 30, as for the
  other three configurations.
- The antenna line of the ``pec_cluster`` release run gave 19 s, a time from
  an earlier sign-off of the cluster; the release run took 86 s.
- The worst flat setup path of the closed design, +0.166 ns, was placed inside
  ``u_engine_0``. The flat timing report shows a path from ``u_engine_3``
  through the top into ``u_engine_0`` (section 4).
- The gap between the flat and engine-level setup figures was put down to
  common path and OCV. That cannot hold for the ECO'd design's path, whose ends
  lie in one engine. Timing one netlist and one SPEF with both library
  revisions shows that the gap is the library's (section 4).
- The clean run was said to take about 65 minutes. That was the time to the
  end of the recorded sign-off runs. The run was stopped at 92 minutes, and
  its failed flat timing of the first ECO'd layouts was not mentioned.
- The working build's closed layouts were said to equal the clean run's by
  summaries, clock balance and figures. Section 1 now gives what was compared
  on disk.
- The faults of the first ECO are in section 11 of record X1, not section 10,
  after the renumbering of that record.
- The ECO's equivalence result stood in the report lines as a line that no
  log holds; it is now a sentence.
- The flat hold figure before the tree's balance, +0.014 ns, now names its
  run (record S1).
