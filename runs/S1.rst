===========================
S1: Sign-off of both levels
===========================

After the engine's boundary outputs were loaded with the top's wire (record
F1), both levels were rebuilt from commit ``e4403aa`` and signed off with
``signoff run signoff/pec_engine.toml --record`` and ``signoff run
signoff/pec_cluster.toml --record``, which wrote ``runs/signoff.csv``. The
project's own checks then ran on sign-off's netlists and parasitics.

The verdicts are listed below.

===========  ==================  =================================================
Level        Verdict             Checks
===========  ==================  =================================================
pec_engine   SIGNOFF PASS        28 passed, none open
pec_cluster  FAIL, antenna only  29 passed, antenna failed on two nets
===========  ==================  =================================================

The cluster's antenna check found two nets over the Metal2 ratio, at
``fill_rsp_data[61]`` of ``u_engine_3`` (237.98) and ``u_engine_1`` (241.83),
against 200. The pins lie over the inner ends of the banks, where no row can
hold a diode beside them, and the router's own repair leaves them. Two
scripted attempts on the routed top were tried and not kept: three more rounds
of the router's repair with bridges, which left seven nets in the flow's own
check, and a diode beside every failing engine input, which left four because
the diodes were legalized away from the pins. A third attempt moved the
engine's ports to start at 800 um, east of the bank's inner end, so that
diodes could stand beside the pins. The engine still met timing (+0.353 ns in
the flow), but the refill data pins then lay farther from the read-data
registers, and 47 nets broke the ratio in the flow's check, 44 of them
``fill_rsp_data`` inputs, so the change was not kept. The item stands in
``signoff/pending`` with its figures, and the cluster is not signed off.

The figures of the two runs and the project's own checks are listed below.

======================================  ===============  ===============
Figure                                  pec_engine       pec_cluster
======================================  ===============  ===============
Setup WNS, func, slow corner            +0.346 ns        +0.514 ns
Hold WNS, func, fast corner             +0.073 ns        +0.049 ns
Hold WNS, func, slow corner             +0.304 ns        +0.340 ns
Setup WNS, shift, slow corner           +8.72 ns         +17.05 ns
Clock latency, skew                     1.46, 0.234 ns   2.20, 0.465 ns
Clock slew at the typical corner        61 ps            100 ps
Power (workload, typical corner)        35.4 mW          162.2 mW
IR drop                                 0.052%           0.053%
Placed cells                            17,482           4,785
======================================  ===============  ===============

The project's own checks on the same layouts are listed below.

===============================  ==========================================  ======
Check                            Figure                                      Result
===============================  ==========================================  ======
``make flat-timing``             setup +0.248 ns (func, slow), hold +0.014   pass
                                 ns (func, fast), every mode and corner
``make scan-sim``                eight cluster chains of 1,793 flops          pass
``make xcheck``                  no unknown control output after reset        pass
``make idle-power``              idle 1.477 mW against 58.623 mW, 2.5%        pass
===============================  ==========================================  ======
