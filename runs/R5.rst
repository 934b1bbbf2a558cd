====================================
R5: Release 1.2, the recorded runs
====================================

Release 1.2 is the hand-off cluster of release 1.1 with the ECOs of record
X4 on both ECO'd levels: spare hold delays off the banks' shared address
nets, the engine's request port buffers sized up, clock leaves sized, and
the top's 24 unread refill thread flops taken out. The engine's sign-off of
each assembly carries the loads and shares that its top needs on the
request outputs. This record gives the recorded sign-off runs whose figures
``runs/signoff.csv`` holds and the own checks run on the same layouts, all
in the working build folder on 2026-12-22. A clean checkout of a later commit that holds the same figures was run at
the release bars (section 4).

1. Recorded runs
================

Each configuration was signed off with ``signoff run
signoff/NAME.toml -j 5 --record`` (``-j 4`` for ``pec_engine_eco1``). The
closed cluster and the engine of ECO 1 alone were run into folders of
their own, so that the sign-off parasitics that the ECO stages read kept
their content; their layouts are those of release 1.1.

===================  ========================  =========  =========  =============================
Configuration        Verdict                   Setup      Hold       Changed figures
===================  ========================  =========  =========  =============================
``pec_engine``       SIGNOFF PASS, 29 checks   +0.204 ns  +0.057 ns  ``power_mw`` 37.156 to 37.127
                                                                     (the new output loads)
``pec_cluster``      SIGNOFF PASS, 30 checks   +0.475 ns  +0.100 ns  ``power_mw`` 169.882 to
                                                                     169.765 (the engines' power)
``pec_engine_eco1``  SIGNOFF PASS, 30 checks   +0.028 ns  +0.055 ns  none
``pec_engine_eco``   SIGNOFF PASS, 30 checks   +0.009 ns  +0.056 ns  setup, power, cell area and
                                                                     wire of the new stage
``pec_cluster_eco``  SIGNOFF PASS, 31 checks   +0.202 ns  +0.111 ns  setup, power, cell area,
                                                                     wire, cells and endpoints of
                                                                     the new stage
===================  ========================  =========  =========  =============================

``record`` is not applicable in a recording run. The kit's extra DRC rules
ran in every one of these runs; the DRC check took 1,784 s, 848 s, 2,036
s, 1,430 s and 917 s in the order of the table. The first run of
``pec_engine_eco`` ended SIGNOFF FAIL on ``gatesim``, whose compile was
killed by a stop of other runs in the same build; the run above is its
repetition. The ECO'd cluster's mutant check found 26 of 30 and 18 of 20,
as in release 1.1, with the same survivors, since its bench is release
1.1's (record X4, section 7).

2. Own checks
=============

The own checks were run as separate make targets in the working build, on
the layouts and sign-off outputs of section 1, in the order and with the
variables of ``make own-checks`` and ``make own-checks-eco`` (the closed
cluster's checks read its sign-off folder of release 1.1, whose layout and
parasitics are those of the run above). Every one passed.

========================================  ================================================================================================================================================================
Check                                     Result
========================================  ================================================================================================================================================================
``view-check``, closed engine             PASS, 229 pins, 904 figures each corner, within 20 ps
``cluster-view-check``, closed cluster    PASS
``xcheck``, closed                        PASS, RTL and netlist
``scan-sim``, closed                      PASS, 8 chains shift at 40 ns
``flat-timing``, closed                   PASS, setup +0.439 ns, hold +0.056 ns; engine port budgets worst +0.081 ns setup, +0.025 ns hold (2,672 port times in func)
``idle-power``, closed                    PASS, 1.674 mW idle, 59.105 mW workload, 2.8%
``clock-tree``, closed                    top's skew 0.121, 0.068 and 0.055 ns at the slow, typical and fast corners, as in record K3
``eco-sim``                               24 of 24 runs on the patched RTL
``eco-sim-units``                         PASS, longest wait 1,011 cycles
``eco-port-proof`` and its failing copy   PASS, the proof holds, and does not hold on the copy without the flush term
equivalence of the three ECO stages       exit 0, each netlist equal to its patched RTL
floorplan checks of the three ECO stages  PASS; the engine's chains 434 to 435 flops, the top's segments 73 to 74
frozen checks of the three ECO stages     PASS, the committed tables equal the stages' changes
``eco-netlist-sim``                       PASS, 176 runs on the ECO'd netlists (thread0, thread0_busy and nine refill runs, eight starts, two sets), 1,584 s at 8 at a time
``view-check``, ECO'd engine              PASS, 229 pins, 904 figures each corner, within 20 ps
``cluster-view-check``, ECO'd cluster     PASS, 170 pins, 678 figures each corner, within 20 ps
``xcheck``, ECO'd                         PASS, RTL and netlist
``scan-sim``, ECO'd                       PASS, 8 chains of 1,809 to 1,814 flops
``flat-timing``, ECO'd                    PASS, setup +0.111 ns (+0.189 ns across the engine's edge), hold +0.056 ns; engine port budgets worst +0.001 ns setup, +0.018 ns hold (2,648 port times in func)
``idle-power``, ECO'd                     PASS, 1.752 mW idle, 62.224 mW workload, 2.8% (1.838 mW and 3.0% in release 1.1, before the 24 thread flops went)
========================================  ================================================================================================================================================================

3. Excerpts
===========

The last lines of the two ECO'd configurations' recorded runs, as the
sign-off command printed them::

   PASS  equiv        6 of 6 items passed, 81 s
   PASS  frozen       5 of 5 items passed, 148 s
   PASS  slack        42 of 42 items passed, 210 s
   PASS  lvs          11 of 11 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  drc          3 of 3 items passed, 1430 s
   SIGNOFF PASS pec_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  slack        48 of 48 items passed, 104 s
   PASS  frozen       5 of 5 items passed, 125 s
   PASS  clocks       10 of 10 items passed, 128 s
   PASS  lvs          11 of 11 items passed, 554 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 996 s
   SIGNOFF PASS pec_cluster_eco: 31 passed; not applicable: rebuilt, faults, record

The port budget check of the hand-off cluster (``make flat-timing``,
``build/checks-eco/flat_timing``)::

   mode   corner  setup WNS  ...  across setup  across hold  ...  budget setup  budget hold  beyond
   func   slow        0.111  ...         0.189        0.665  ...         0.001        0.125       0
   func   fast        2.410  ...         2.410        0.199  ...         1.176        0.018       0
   flat-timing: PASS (final netlists and extracted parasitics)

4. Clean checkout
=================

A clean clone of commit ``8ff7f22``, which holds the figures of section 1,
ran ``make signoff SIGNOFF_FLAGS=--release ECO_NETLIST_JOBS=12`` with an
empty build folder from 04:03 UTC on 2026-12-22
(``/var/cache/topshell-pec/release12-build``). The sign-off runs ended as
listed below.

===================  ==========================================
Configuration        Verdict at the release bars
===================  ==========================================
``pec_engine``       SIGNOFF PASS, 30 checks, ``record`` passed
``pec_cluster``      SIGNOFF PASS, 31 checks, ``record`` passed
``pec_engine_eco1``  SIGNOFF PASS, 31 checks, ``record`` passed
``pec_engine_eco``   SIGNOFF PASS, 31 checks, ``record`` passed
``pec_cluster_eco``  SIGNOFF PASS, 32 checks, ``record`` passed
===================  ==========================================

The DEFs of the closed engine, of ECO 2's engine and of the ECO'd top in
that run equal the working build's, sha256 for sha256. The run's own checks had not ended
when this record was written, so the figures of section 2 stand for them;
a clean run's own checks are still to be recorded.
