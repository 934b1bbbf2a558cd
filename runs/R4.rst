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

A clean clone of the release commit ``10d7739`` with an empty build folder
(a link to a new folder under ``/var/cache``) ran ``make signoff
SIGNOFF_FLAGS=--release ECO_NETLIST_JOBS=10`` from 19:59 UTC on
2026-12-21; the variable only runs ten of the netlist bench runs at a time
where the default is eight. It built the engine to GDS and signed it off,
wrote its views, built the cluster to GDS, made ECO 1 and signed off the
cluster and ECO 1's engine side by side, made ECO 2 on the engine and
signed it off, wrote the ECO'd engine's views from that run, made the
top's ECO and signed it off, wrote the hand-off views and ran the own
checks of both designs.

Every layout of the run has the DEF of the working build's: the SHA-256 of
``pec_engine/final``, ``pec_engine_eco/eco``, ``pec_engine_eco2/eco``,
``pec_cluster/final`` and ``pec_cluster_eco/final`` match (for example
``2cc88cf17462b927`` for the ECO'd engine and ``6e73c5583972e454`` for the
ECO'd top), and the stages printed the figures of records X3 and R3.

3. Verdicts
===========

Every sign-off run of the release ended SIGNOFF PASS at the release bars,
and each one's ``record`` check found its figures equal to
``runs/signoff.csv``.

===================  ==========================  =========  =========  ============  ===========
Configuration        Verdict                     Setup      Hold       Mutants       DRC time
===================  ==========================  =========  =========  ============  ===========
``pec_engine``       SIGNOFF PASS, 30 checks     +0.204 ns  +0.057 ns  29/30, 19/20  626 s
``pec_cluster``      SIGNOFF PASS, 31 checks     +0.475 ns  +0.100 ns  28/30, 20/20  1,182 s
``pec_engine_eco1``  SIGNOFF PASS, 31 checks     +0.028 ns  +0.055 ns  29/30, 19/20  832 s
``pec_engine_eco``   SIGNOFF PASS, 31 checks     +0.019 ns  +0.056 ns  29/30, 19/20  614 s
``pec_cluster_eco``  SIGNOFF PASS, 32 checks     +0.099 ns  +0.111 ns  26/30, 18/20  994 s
===================  ==========================  =========  =========  ============  ===========

Not applicable were ``rebuilt`` and ``faults`` everywhere, ``frozen`` for
the closed levels and ``levels`` for the engines. The release runs of the
engines left out the kit's extra DRC rules by the command's rule for a
release of over 10,000 cells; the runs of both tops ran them with the
engines as black boxes.

The own checks that followed all passed, and the run ended with
``signoff: every step passed`` (exit 0) at 22:34 UTC, after 154 minutes
and 23 seconds.

================================  ==============================================================
Own check                         Release run
================================  ==============================================================
``view-check``                    closed and ECO'd engine: 229 pins, 904 figures a corner, none
                                  beyond 20 ps
``cluster-view-check``            closed and ECO'd top: 170 pins, 678 figures a corner, none
                                  beyond 20 ps
``xcheck``                        PASS on the RTL and the netlists, closed and ECO'd
``scan-sim``                      all 8 chains shift clean, closed and ECO'd (ECO'd chains of
                                  1,812 to 1,817 flops)
``flat-timing``                   closed: setup +0.439 ns, hold +0.056 ns; ECO'd: setup
                                  +0.021 ns (+0.098 ns across the engine's edge), hold
                                  +0.056 ns (fast)
``idle-power``                    closed 2.8 % (1.674 of 59.105 mW); ECO'd 3.0 % (1.838 of
                                  62.132 mW)
``clock-tree``                    top's skew 0.121 / 0.068 / 0.055 ns (slow, typical, fast),
                                  as in record K3
equivalence of the three ECOs     exit 0 each
ECO floorplan and frozen tables   PASS for all three ECO stages
``eco-sim``                       20 of 20
``eco-netlist-sim``               128 runs, all pass, in 1,321 s ten at a time
``eco-sim-units``                 PASS
``eco-port-proof``, ``-bad``      PASS, PASS
================================  ==============================================================


4. Excerpts
===========

The last lines of the five sign-off logs of the release run
(``build/signoff/NAME.log``) and of ``make signoff``, as written:

::

   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster_eco: 32 passed; not applicable: rebuilt, faults
   signoff: every step passed

The slack check of ``pec_cluster_eco`` in that run:

::

   PASS  slack        48 of 48 items passed, 98 s
           note: timed by the project's Liberty views as given, not flat: pec_engine
   figures: ... period_ns=7.5 setup_slack_ns=0.098781 hold_slack_ns=0.1112 ...
