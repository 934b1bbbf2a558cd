=====================================
R4: Release 1.1, the clean checkout
=====================================

Release 1.1 is the cluster with both late ECOs, the thread-0 priority of
the pick (ECO 1, record X1) and thread 0's refill pairs ahead of other
refills (ECO 2, records X2 and X3), on the routed engine in all four places
and on the closed cluster's routed top. This record gives the recorded
sign-off runs whose figures ``runs/signoff.csv`` holds, and the run of a
clean checkout of the release commit at the release bars.

1. Recorded runs
================

No input of ``pec_engine``, ``pec_cluster`` or ``pec_engine_eco1`` changed
after their recorded runs of record R3, so their rows of
``runs/signoff.csv`` stand. In the working build, after the stages of
record X3:

- ``signoff run signoff/pec_engine_eco.toml -j 6 --record`` ended SIGNOFF
  PASS with 30 checks passed (``record`` not applicable in a recording
  run): setup +0.019 ns, hold +0.056 ns, the kit's extra DRC rules
  included.
- ``pec_cluster_eco``'s figures were first written by two runs of
  selected checks with ``--record`` (``bench``, ``size``, ``slack``,
  ``power``, ``exceptions``, ``constrained``, ``routing`` and ``sdc``, then
  ``placement``, ``grid`` and ``macros``), since a whole run with the
  kit's extra DRC rules had once taken over two hours on this top (record
  R3). A whole run with ``signoff run signoff/pec_cluster_eco.toml -j 8
  --record``, started beside them, ended SIGNOFF PASS with 31 checks
  passed (``record`` not applicable in a recording run) and wrote the same
  33 figures, so ``runs/signoff.csv`` did not change: setup +0.099 ns,
  hold +0.111 ns, mutants 26 of 30 and 18 of 20, LVS against the ECO'd
  engine's sign-off, and DRC with the kit's extra rules in 1,136 s.
- The own checks of the ECO'd design that ran in the working build on
  these layouts: ``make flat-timing`` on both levels' sign-off netlists and
  parasitics passed (setup +0.021 ns in mode ``func`` at the slow corner,
  +0.098 ns across the engine's edge; hold +0.056 ns at the fast corner),
  and so did the checks of record X3, section 5. After ``make views``,
  ``make view-check`` on the ECO'd engine (229 pins, 904 figures) and
  ``make cluster-view-check`` on the ECO'd top (170 pins, 678 figures)
  passed, each with no pin beyond 20 ps, at the variables of ``make
  own-checks-eco``.

2. The clean checkout
=====================

The release run was started from a clean clone of the release commit with
an empty build folder: ``make signoff SIGNOFF_FLAGS=--release``. Its
results follow in section 3 once it has ended.

3. Verdicts
===========

Not yet written.
