====================
R2: Release 1.0.1
====================

Release 1.0.1 is the cluster with the thread-0 priority ECO applied to the
closed engine in all four places, like release 1.0, with the top's clock tree
rebuilt beside its registers (record K2) and with every timing figure, from
synthesis to sign-off, on the kit's cell Liberty (revision 0.1.4). This
record gives the run that made it. Every figure of the README comes from it.

1. The runs
===========

The figures of the four sign-off configurations were first recorded in the
working build (``signoff run signoff/NAME.toml --record``, one run a
configuration) and committed as ``runs/signoff.csv`` in ``b15dc62``, the
release commit. That commit was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there, once.
It built the engine from the RTL to GDS, ran the sign-off command on the
engine, wrote the engine's views from that run's parasitics, built the
cluster to GDS, ran the ECO on the closed engine, ran the sign-off command on
the cluster and on the ECO'd engine side by side, then on the cluster with
the ECO'd engine, wrote the hand-off views, and ran the project's own checks
on the closed layouts and then on the ECO'd ones. Every sign-off run was at
the release bars, against the recorded figures. The run took 106 minutes (``real 106m17.258s``; its
log, ``release101.log``, and its build folder, ``release101-build``, stand
beside the working build's folder).

2. Verdicts
===========

The verdicts of the runs at the release bars are listed below, with the
number of checks passed.

===================  ================  ==========================================
Configuration        Verdict           Not applicable
===================  ================  ==========================================
``pec_engine``       SIGNOFF PASS, 30  frozen, rebuilt, levels, faults
``pec_cluster``      SIGNOFF PASS, 31  frozen, rebuilt, faults
``pec_engine_eco``   SIGNOFF PASS, 31  rebuilt, levels, faults
``pec_cluster_eco``  SIGNOFF PASS, 31  frozen, rebuilt, faults
===================  ================  ==========================================

::

   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pec_cluster_eco: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the DRC of both engine configurations leaves out the
kit's extra rules (``note: the kit's extra rules were not run: this is a
release of over 10,000 cells``); the two cluster runs include them, with the
engine as a black box that its own run checked. No run checked density
(``note: density was not checked``). ``frozen`` is not applicable to the
cluster with the ECO'd engines, since its top is the closed cluster's own
layout.

3. Figures
==========

Sign-off's figures of the four runs are listed below. Setup is at the slow
corner and hold at the fast one, in mode ``func``.

========================  ============  ============  ==============  ===============
Figure                    pec_engine    pec_cluster   pec_engine_eco  pec_cluster_eco
========================  ============  ============  ==============  ===============
Setup slack               +0.204 ns     +0.458 ns     +0.028 ns       +0.505 ns
Hold slack                +0.057 ns     +0.058 ns     +0.055 ns       +0.058 ns
Setup, mode shift         +8.763 ns     +16.964 ns    +8.764 ns       +16.976 ns
Static IR drop            0.067%        0.060%        0.067%          0.060%
Power, bench workload     37.2 mW       169.8 mW      37.6 mW         171.5 mW
Placed cells              17,877        4,927         18,432          4,927
Mutants killed, all       96.7%         93.3%         96.7%           90.0%
Mutants killed, control   95%           100%          95%             100%
========================  ============  ============  ==============  ===============

The project's own checks of the same run are listed below. The flat figures
are from the final netlists and sign-off parasitics of both levels, at the
slow and fast corners.

======================================  =============  ==================================================
Check                                   Design         Result
======================================  =============  ==================================================
``make view-check``                     closed, ECO'd  PASS, 229 pins a corner, worst 0.001 ns
``make cluster-view-check``             closed, ECO'd  PASS, 170 pins a corner, worst 0.005 ns (slow)
``make xcheck``                         closed, ECO'd  PASS
``make scan-sim``                       closed, ECO'd  PASS, 8 chains
``make flat-timing``, setup slow        closed         +0.439 ns (+0.460 ns between engines)
``make flat-timing``, hold slow / fast  closed         +0.189 / +0.056 ns
``make flat-timing``, setup slow        ECO'd          +0.028 ns (+0.508 ns between engines)
``make flat-timing``, hold slow / fast  ECO'd          +0.185 / +0.055 ns
``make idle-power``                     closed         PASS, 2.8% (1.659 of 59.052 mW)
``make idle-power``                     ECO'd          PASS, 2.8% (1.659 of 59.861 mW)
``make clock-tree``                     closed         figures in the README and record K2
``make eco-equivalence``                ECO'd          EQUIVALENT
``make eco-check-floorplan``            ECO'd          PASS
``make eco-frozen-check``               ECO'd          PASS
``make eco-sim``                        ECO'd          12 runs pass, ``thread0_busy`` fails (listed miss)
======================================  =============  ==================================================

``make cluster-check-floorplan`` ran in the same checkout after the run
(it is not part of ``make signoff``) and passed: engines R0, MY, MX and R180,
20.16 um between the west and east engines.

4. Against release 1.0
======================

Release 1.0 (record R1) was signed off on the reference flow's copy of the
cell Liberty (revision 0.1.3), about 2% faster at the slow corner. On the
same engine layout, revision 0.1.4 takes the engine's setup slack from
+0.344 to +0.204 ns and the ECO'd engine's from +0.222 to +0.028 ns, on the
path from ``u_request_slots.response_status_q[2]`` to
``u_issue.keep_thread_q[0]`` inside ``u_engine_1``, whose new select the ECO
repaired while it left the old cells of the path as they were. That path
was also the gap between the ECO'd engine's sign-off and flat timing in 1.0;
on one revision both read +0.028 ns. The cluster's setup slack rose from
+0.258 to +0.458 ns and the worst flat path between engines from +0.166 to
+0.460 ns with the top's new tree and the repair of its functional paths;
flat hold at the fast corner stayed at +0.056 ns (record K2).

5. Not checked, and failed
==========================

- The ``thread0_busy`` run of the ECO's bench fails with ``thread0_missed``
  137, so the own checks of the ECO'd design and ``make signoff`` end with a
  failed step. It is a listed miss (*Engine ECO patches*, sections 4 and
  5.3). It is not in sign-off's bench list, which holds at most 12 runs.
- The cluster with the ECO'd engines has no ``[frozen]`` table.
- The engines' release runs leave out the kit's extra DRC rules, by the
  sign-off command's own rule for a release of over 10,000 cells, and no run
  checked density.
- The top's skew at the slow corner is 0.90 ns (record K2).
