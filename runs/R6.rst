=================================================================
R6: Release 1.2, the edge runs in sign-off and the clean checkout
=================================================================

Release 1.2's second recorded run and its clean checkout. Two changes
followed record R5, neither of which touches a layout: the sign-off run
``local_refill0`` of the ECO'd cluster also holds the samples of
``refill0_edges`` and the rounds of ``refill0_withdraw`` (*Engine ECO
patches*, section 7.7), and the project's own checks gained the root gate
check (``make gate-idle``, ``make eco-gate-idle`` and their failing copies,
*Own checks*, section 9). Commit ``16fc768`` holds both and the recorded
figures.

1. Recorded run
===============

Only ``pec_cluster_eco`` reads the changed case file in its bench list, so
only it was signed off again, with ``signoff run
signoff/pec_cluster_eco.toml -j 8 --record`` in the working build on
2026-12-22 (05:51 to 06:08 UTC): SIGNOFF PASS, 31 checks. Its setup and
hold slack (+0.202 and +0.111 ns) and every other figure of
``runs/signoff.csv`` stayed as in record R5; the file gained the bench
figures ``edge_checks`` 88 and ``edge_missed`` 0. The mutant check caught
29 of 30 and 19 of 20 on the same draw (26 and 18 in R5); mutants 15 and
94 survived. The rows of the other four configurations are R5's.

2. Clean checkout
=================

A clean clone of commit ``16fc768`` ran ``make signoff
SIGNOFF_FLAGS=--release ECO_NETLIST_JOBS=12`` with an empty build folder
(``/var/cache/topshell-pec/release13-build``) from 06:10 to 08:34 UTC on
2026-12-22 (143 minutes). ``make`` ended with ``signoff: every step
passed`` and exit 0.

===================  ==========================================  =========  =========  ========================
Configuration        Verdict at the release bars                 Setup      Hold       Mutants (all, control)
===================  ==========================================  =========  =========  ========================
``pec_engine``       SIGNOFF PASS, 30 checks, ``record`` passed  +0.204 ns  +0.057 ns  29 of 30, 19 of 20
``pec_cluster``      SIGNOFF PASS, 31 checks, ``record`` passed  +0.475 ns  +0.100 ns  28 of 30, 20 of 20
``pec_engine_eco1``  SIGNOFF PASS, 31 checks, ``record`` passed  +0.028 ns  +0.055 ns  29 of 30, 19 of 20
``pec_engine_eco``   SIGNOFF PASS, 31 checks, ``record`` passed  +0.009 ns  +0.056 ns  29 of 30, 19 of 20
``pec_cluster_eco``  SIGNOFF PASS, 32 checks, ``record`` passed  +0.202 ns  +0.111 ns  29 of 30, 19 of 20
===================  ==========================================  =========  =========  ========================

The mutant counts are the caught ones of each run's ``mutants.csv``; an
entry set aside by rule or proved equivalent is redrawn and counts in
neither column. The DEFs of the closed engine, the closed cluster, both
engine ECOs and the ECO'd top equal the working build's, sha256 for
sha256.

The own checks of that run, in the order of ``make own-checks`` and ``make
own-checks-eco``, all passed:

========================================  ====================================================================================================================
Check                                     Result in the clean checkout
========================================  ====================================================================================================================
``view-check``, closed engine             PASS, 229 pins, 904 figures each corner, 0 beyond 20 ps
``cluster-view-check``, closed cluster    PASS, 170 pins, 678 figures each corner, 0 beyond 20 ps
``xcheck``, closed                        PASS, RTL and netlist
``scan-sim``, closed                      PASS, 8 chains shift at 40 ns
``flat-timing``, closed                   PASS, setup +0.439 ns, hold +0.056 ns; engine port budgets worst +0.081 ns setup, +0.025 ns hold, 0 beyond
``idle-power``, closed                    PASS, 1.674 mW idle, 59.105 mW workload, 2.8%
``clock-tree``, closed                    top's skew 0.121 ns slow, 0.068 ns typical
``gate-idle`` and ``gate-idle-bad``       PASS, 0 edges in 3,000 idle cycles in every engine; the copy with the term inverted failed on all four counts
equivalence of the three ECO stages       exit 0, each netlist equal to its patched RTL
floorplan and frozen checks, ECO stages   PASS
``eco-sim``                               24 of 24 runs on the patched RTL (``local_refill0``: ``edge_checks`` 88, ``edge_missed`` 0)
``eco-netlist-sim``                       PASS, 176 runs on the ECO'd netlists, 972 s at 12 at a time
``eco-gate-idle`` and its failing copy    PASS, as ``gate-idle`` on the patched RTL
``eco-sim-units``                         PASS, longest wait 1,011 cycles
``eco-port-proof`` and its failing copy   PASS, and no PASS on the copy without the flush term
``view-check``, ECO'd engine              PASS, 229 pins, 904 figures each corner, 0 beyond 20 ps
``cluster-view-check``, ECO'd cluster     PASS, 170 pins, 678 figures each corner, 0 beyond 20 ps
``xcheck``, ECO'd                         PASS, RTL and netlist
``scan-sim``, ECO'd                       PASS, 8 chains shift at 40 ns
``flat-timing``, ECO'd                    PASS, setup +0.111 ns (+0.189 ns across the engine's edge), hold +0.056 ns; budgets worst +0.001 ns setup, +0.018 ns hold, 0 beyond
``idle-power``, ECO'd                     PASS, 1.752 mW idle, 62.224 mW workload, 2.8%
========================================  ====================================================================================================================

Every figure equals record R5's from the working build.

3. Excerpts
===========

The clean checkout's verdict lines and the end of ``make``::

   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster_eco: 32 passed; not applicable: rebuilt, faults
   ...
   eco-netlist-sim: 972 s for 176 runs, 12 at a time
   eco-netlist-sim: PASS, 176 runs on rtl-top netlist-top
   ...
   idle-power: idle 1.752 mW, workload 62.224 mW, ratio 2.8% (limit 15%)
   idle-power: PASS (final netlists and extracted parasitics)
   signoff: every step passed

The mutant check of ``pec_cluster_eco`` in the clean checkout::

   PASS  mutants      2 of 2 items passed, 684 s
           note: survivor 15 (all): .../eco/rtl/pec_engine.sv:159: '!rst_n' inverted, in the logic of u_engine_2.gate_enable
           note: survivor 94 (control): .../eco/rtl/pec_prefetch.sv:396: 'zero_valid_q && !flush[0]' stuck at 1 in 'if (next_zero_load[r]) begin', in the logic of u_engine_3.u_prefetch.next_zero_valid

The hand-off cluster's port budget check (``build/checks-eco/flat_timing``)::

   mode   corner  setup WNS  ...  across setup  across hold  ...  budget setup  budget hold  beyond
   func   slow        0.111  ...         0.189        0.665  ...         0.001        0.125       0
   func   fast        2.410  ...         2.410        0.199  ...         1.176        0.018       0
   flat-timing: PASS (final netlists and extracted parasitics)
