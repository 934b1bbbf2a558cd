====================
R3: Release 1.1
====================

Release 1.1 is the cluster with both late ECOs: the thread-0 priority of
the pick (ECO 1, record X1) and thread 0's refill pairs ahead of other
refills (ECO 2, record X2), taken on the routed engine in all four places
and on the closed cluster's routed top, whose clock tree keeps its gates
beside their registers (record K3). This record gives the runs that
recorded its sign-off figures. The README's figures come from them unless
the README names another run.

1. The runs
===========

All runs below were made in the working build. ``make signoff
SIGNOFF_FLAGS=--record`` started from an empty build folder at commit
``551b0c3``: it built the engine from the RTL to GDS, signed it off,
wrote its views, built the cluster to GDS, made ECO 1 and signed off the
cluster and ECO 1's engine side by side, made ECO 2 on the engine and
signed it off, then made the top's ECO. Each sign-off run wrote its
figures to ``runs/signoff.csv``. The top's ECO then failed its sign-off
(record X2, run A), and the run was stopped during the own checks of the
ECO'd design, whose inputs were being changed. After the top ECO's last
change (commit ``48c457c``), ``make eco2 eco-views cluster-eco``
rebuilt the engine's ECO 2 (the same DEF, sha256 ``89c74245...``) and
the top's ECO, and ``signoff run signoff/pec_cluster_eco.toml --record``
signed off the ECO'd top at ``4b1fa7b``.

No input of ``pec_engine``, ``pec_cluster``, ``pec_engine_eco1`` or
``pec_engine_eco`` changed after their recorded runs, which is why they
were not run again. The ECO bench patch did change
(``local_refill0``, *Engine ECO patches*, section 7.5), and
``pec_engine_eco``'s bench runs the patched bench; its figures were not
taken again.

The clean checkout of the release commit with ``make signoff
SIGNOFF_FLAGS=--release`` was not run. The top's ECO cannot pass at the
release bars (section 2), and the run, which took 106 minutes for release
1.0.1 and now has a fifth configuration and two more ECO stages, did not
fit in the time left.

2. Verdicts
===========

The verdicts of the recorded runs are listed below, with the number of
checks passed. None of them ran at the release bars.

===================  ===========================  =====================================
Configuration        Verdict                      Not passed
===================  ===========================  =====================================
``pec_engine``       SIGNOFF PASS, 29             --
``pec_cluster``      SIGNOFF PASS, 30             --
``pec_engine_eco1``  SIGNOFF PASS, 30             --
``pec_engine_eco``   SIGNOFF PASS, 30             --
``pec_cluster_eco``  not ended, see below         slack (open), lvs (error)
===================  ===========================  =====================================

::

   SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pec_engine_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pec_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a recording run. The run of
``pec_cluster_eco`` had not ended when this record was written: its DRC
with the kit's extra rules was still running after 90 minutes (run A of
record X2 took 22 minutes for the whole check), and 27 of its other 28
checks had ended, 25 passed. Its row in ``runs/signoff.csv`` is
therefore still the one of run A, whose layout the committed stage no
longer makes. It misses setup on the refill grant, listed in
``signoff/pending``:

::

   OPEN  slack        47 of 48 items passed, 108 s
           fail setup/func/slow_1p08V_125C: -0.54852 ns (at least 0), u_engine_0/fill_req_addr[0]
           to u_control_store.g_bank[3].u_bank.u_macro/A_ADDR[0]; 44 of 2323 endpoints miss, by
           8.37 ns in all

Its LVS check could not judge the engine inside it:

::

   ERROR lvs          11 of 12 items passed, 601 s
           error inside/pec_engine: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first

The engine's ECO 2 had been rebuilt in the working build after its own
sign-off run (the same DEF, a new GDS file), so the GDS that the top's
run read was not the one that ``pec_engine_eco``'s run signed off. In
the order of ``make signoff`` the engine's sign-off follows its last
build, and run A of record X2 passed this item.

3. Figures
==========

Sign-off's figures of the five runs are listed below. Setup is at the slow
corner and hold at the fast one, in mode ``func``. For ``pec_cluster_eco``,
whose run had not ended, the slacks are the worst of its timing tables
(``timing/MODE/CORNER/sta.tsv``), the cells are the stage's
``summary.rpt``, and IR drop and power are the verdicts of their checks,
whose figures the run writes at its end.

========================  ==========  ===========  ===============  ==============  ===============
Figure                    pec_engine  pec_cluster  pec_engine_eco1  pec_engine_eco  pec_cluster_eco
========================  ==========  ===========  ===============  ==============  ===============
Setup slack               +0.204 ns   +0.475 ns    +0.028 ns        +0.040 ns       -0.549 ns
Hold slack                +0.057 ns   +0.100 ns    +0.055 ns        +0.056 ns       +0.111 ns
Setup, mode shift         +8.763 ns   +16.927 ns   +8.764 ns        +8.692 ns       +16.855 ns
Static IR drop            0.067%      0.062%       0.067%           0.067%          passed
Power, bench workload     37.2 mW     169.9 mW     37.6 mW          37.1 mW         passed
Placed cells              17,877      5,001        18,432           18,695          6,510
Mutants caught, all       96.7%       93.3%        96.7%            96.7%           86.7%
Mutants caught, control   95%         100%         95%              95%             95%
========================  ==========  ===========  ===============  ==============  ===============

4. Own checks
=============

On the closed design the recorded run's own checks passed: ``make
view-check`` and ``make cluster-view-check`` (every port within the 20 ps
tolerance), ``make xcheck`` on RTL and netlists, ``make scan-sim`` (8
chains at 40 ns), ``make flat-timing`` (setup +0.439 ns slow, hold
+0.189 ns slow and +0.056 ns fast, paths between the levels +0.474 ns
setup), ``make idle-power`` (1.677 mW idle, 59.105 mW of standard cells
on the workload, 2.8%) and ``make clock-tree`` (top skew 0.121, 0.068
and 0.055 ns at the slow, typical and fast corners).

On the ECO'd design these ran on the final layouts, one target at a time
after the last top ECO: ``make eco-sim`` (20 of 20 runs pass),
``make eco-sim-units`` (passes), ``make cluster-eco-equivalence``
(equivalent, exit 0), ``make cluster-eco-check-floorplan`` (614 top scan
flops in 8 segments, spread 1), ``make cluster-eco-frozen-check`` and
``make eco2-frozen-check`` (the tables match the stages' changes),
``make eco-netlist-sim`` (144 runs on the ECO'd netlists pass, *Own
checks*, section 8.4, run 9), ``make view-check`` on the ECO'd engine
(passes), ``make xcheck`` on the patched RTL and the ECO's synthesized
netlists (passes), and ``make flat-timing`` on both levels' sign-off netlists and
parasitics:

=========  ============  ==========  =====================================
Corner     Setup WNS     Hold WNS    Paths between the levels, setup/hold
=========  ============  ==========  =====================================
slow       -0.550 ns     +0.187 ns   -0.550 / +0.661 ns
fast       +2.415 ns     +0.056 ns   +2.415 / +0.184 ns
=========  ============  ==========  =====================================

``make scan-sim`` with the ECO'd engine and top netlists shifted a
pattern through all 8 chains at 40 ns, 0 bits differing (chain 7 holds
1,805 flops). ``make cluster-view-check`` on the ECO'd top's views,
written by ``make views`` from its sign-off parasitics, passed (170 pins
at each corner, none beyond 20 ps), after a first call had failed because
those views were not yet written. ``make idle-power`` on both levels'
ECO'd netlists and parasitics passed: 1.867 mW idle against 61.305 mW on
the workload, 3.0%.

5. The kit's extra DRC rules
============================

At the release bars the DRC of the engine configurations leaves out the
kit's extra rules, because the release holds over 10,000 cells. The
recorded runs above were not at the release bars, and each engine run
ran the whole deck of 862 KLayout rules and passed (``ran 862 KLayout
rules``): ``pec_engine`` on the closed engine's GDS, whose DEF is the one
of release 1.0.1 (sha256 ``42c73c0f...``), and ``pec_engine_eco1`` and
``pec_engine_eco`` on the ECO'd engines' GDS.

6. Not done
===========

- The clean checkout of the release commit at the release bars
  (section 1).
- Sign-off of the ECO'd top: setup misses (record X2, section 7).
- ``pec_engine_eco``'s sign-off on the bench patch with
  ``local_refill0``, and ``make own-checks-eco`` as one target (its parts
  ran one at a time, section 4).
