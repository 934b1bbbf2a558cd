===================================
R7: Release 1.3, the clean checkout
===================================

Release 1.3 adds the request-path repair to the hand-off design
(*Engine ECO patches*, section 9; record X5): each engine serves its
waiting external requests by round robin, and the top takes a response
only for a request that has transferred at the memory port. Both are
ECOs on the routed databases, taken by the second ECO stage of each
level. Commit ``b3e424b`` holds the stages, the patches, the benches and
the recorded sign-off figures in ``runs/signoff.csv``.

1. Recorded runs
================

``pec_engine_eco`` and ``pec_cluster_eco`` were signed off with
``--record`` in the working build on 2026-12-22 (record X5): SIGNOFF
PASS, ``pec_engine_eco`` at +0.011 ns setup and +0.056 ns hold,
``pec_cluster_eco`` at +0.156 ns and +0.079 ns, with 143.27 ps of clock
slew at the typical corner (150 ps allowed). The other three
configurations keep the rows of record R6: their layouts and RTL did not
change. That working build was lost with the machine before the
release's docs were written, so the figures below come only from the
clean checkout.

2. Clean checkout
=================

A clean clone of commit ``b3e424b`` ran ``make signoff
SIGNOFF_FLAGS=--release ECO_NETLIST_JOBS=12`` with an empty build folder
(``/var/cache/topshell-pec/release14-build``) from 00:15 to 01:51 UTC on
2026-12-23 (96 minutes; the layout tools reused results of identical
inputs). ``make`` ended with ``signoff: every step passed`` and exit 0.

===================  ==========================================  =========  =========  ========================
Configuration        Verdict at the release bars                 Setup      Hold       Mutants (all, control)
===================  ==========================================  =========  =========  ========================
``pec_engine``       SIGNOFF PASS, 30 checks, ``record`` passed  +0.204 ns  +0.057 ns  29 of 30, 19 of 20
``pec_cluster``      SIGNOFF PASS, 31 checks, ``record`` passed  +0.475 ns  +0.100 ns  28 of 30, 20 of 20
``pec_engine_eco1``  SIGNOFF PASS, 31 checks, ``record`` passed  +0.028 ns  +0.055 ns  29 of 30, 19 of 20
``pec_engine_eco``   SIGNOFF PASS, 31 checks, ``record`` passed  +0.011 ns  +0.056 ns  29 of 30, 19 of 20
``pec_cluster_eco``  SIGNOFF PASS, 32 checks, ``record`` passed  +0.156 ns  +0.079 ns  29 of 30, 19 of 20
===================  ==========================================  =========  =========  ========================

Setup is at the slow corner and hold the worst of the three corners, in
mode ``func``. The mutant counts are the caught ones of each run's
``mutants.csv``; an entry set aside by rule is redrawn and counts in
neither column. The ``record`` check of each configuration found its
figures equal to those of ``runs/signoff.csv``. The DEFs of the closed
engine (sha256 ``42c73c0f...``, as in release 1.0.1), ECO 1's engine
(``39f49ab4...``), the hand-off engine (``75ac5e6b...``), the closed
cluster (``28f09bf1...``) and the hand-off cluster (``7e7c9671...``) are
those of this run. In mode ``shift`` at the slow corner, setup is
+7.62 ns (closed engine), +8.76 ns (ECO 1), +5.05 ns (hand-off engine),
+16.93 ns (closed cluster) and +16.89 ns (hand-off cluster).

The own checks of that run, in the order of ``make own-checks`` and
``make own-checks-eco``, all passed:

========================================  ====================================================================================================================
Check                                     Result in the clean checkout
========================================  ====================================================================================================================
``view-check``, closed engine             PASS, 229 pins, 904 figures each corner, 0 beyond 20 ps
``cluster-view-check``, closed cluster    PASS, 170 pins, 678 figures each corner, 0 beyond 20 ps
``xcheck``, closed                        PASS, RTL and netlist
``scan-sim``, closed                      PASS, 8 chains (14,342 scan flops) shift at 40 ns
``flat-timing``, closed                   PASS, setup +0.439 ns (+0.474 ns across), hold +0.056 ns; budgets worst +0.081 ns setup, +0.025 ns hold, 0 beyond
``idle-power``, closed                    PASS, 1.674 mW idle, 59.105 mW workload, 2.8%
``clock-tree``, closed                    top's skew 0.121 ns slow, 0.068 ns typical, 0.055 ns fast
``gate-idle`` and ``gate-idle-bad``       PASS, 0 edges in 3,000 idle cycles in every engine; the copy with the term inverted failed on all four counts
equivalence of the three ECO stages       EQUIVALENT, exit 0, each netlist equal to its patched RTL
floorplan and frozen checks, ECO stages   PASS (engine ECO 1 and ECO 2, the top; frozen tables match each stage's changes)
``eco-sim``                               26 of 26 runs on the patched RTL, ``request_turns`` and ``stray_response`` among them
``eco-netlist-sim``                       PASS, 208 runs on the ECO'd netlists, 772 s at 12 at a time
``eco-request-before``                    PASS: ``request_turns`` (9 times 'made no transfer') and ``stray_response`` (12 times 'was taken') fail without the repair
``eco-gate-idle`` and its failing copy    PASS, as ``gate-idle`` on the patched RTL
``eco-sim-units``                         PASS, longest wait 1,011 cycles
``eco-port-proof`` and its failing copy   PASS, and no PASS on the copy without the flush term (undecided, rc 4)
``view-check``, ECO'd engine              PASS, 229 pins, 904 figures each corner, 0 beyond 20 ps
``cluster-view-check``, ECO'd cluster     PASS, 170 pins, 678 figures each corner, 0 beyond 20 ps
``xcheck``, ECO'd                         PASS, RTL and netlist
``scan-sim``, ECO'd                       PASS, 8 chains (14,524 scan flops) shift at 40 ns
``flat-timing``, ECO'd                    PASS, setup +0.122 ns (+0.263 ns across the engine's edge), hold +0.056 ns; budgets worst +0.038 ns setup, +0.021 ns hold, 0 beyond
``idle-power``, ECO'd                     PASS, 2.498 mW idle, 63.191 mW workload, 4.0%
========================================  ====================================================================================================================

The ECO bench's figures on the patched RTL: workload 510.5 MIPS in
engine order (513.3 in thread order, 512.3 at random phase);
``request_turns`` lowest share 0.992 of an eighth and 7 other transfers
between two of a thread's own in each of its three settings (bounds 22,
57 and 26); ``stray_response`` 12 of 12 strays dropped, from two edges
before the load is first presented to its transfer edge.

3. The kit's extra DRC rules
============================

At the release bars the DRC of the three engine configurations leaves
out the kit's extra rules (``note: the kit's extra rules were not run:
this is a release of over 10,000 cells``); the two cluster runs include
them, with the engine as a black box that its own run checked. After the
release run, ``signoff run CONFIG.toml -j N --only drc`` without the
release bars, each with its own ``--out`` in the same build, ran the
whole deck on the three engine GDS on 2026-12-23 (01:05 to 02:01 UTC):
``pec_engine`` PASS in 549 s, ``pec_engine_eco1`` PASS in 538 s and
``pec_engine_eco`` PASS in 835 s, each with ``ran 862 KLayout rules``
where the release run ran 590 (``PASS  drc  3 of 3 items passed``; the
verdict of such a run is ``SIGNOFF PARTIAL``, not a sign-off). No run checked density
(``note: density was not checked``).

4. Excerpts
===========

The clean checkout's verdict lines and the end of ``make``::

   SIGNOFF PASS pec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pec_cluster_eco: 32 passed; not applicable: rebuilt, faults
   ...
   eco-netlist-sim: 772 s for 208 runs, 12 at a time
   eco-netlist-sim: PASS, 208 runs on rtl-top netlist-top
   ...
   eco-request-before: request_turns failed as it must: 9 times 'made no transfer'
   eco-request-before: stray_response failed as it must: 12 times 'was taken'
   eco-request-before: passed, both runs fail on the design before the repair
   ...
   idle-power: idle 2.498 mW, workload 63.191 mW, ratio 4.0% (limit 15%)
   idle-power: PASS (final netlists and extracted parasitics)
   signoff: every step passed

The mutant check of ``pec_cluster_eco``::

   PASS  mutants      2 of 2 items passed, 469 s
           note: survivor 15 (all): .../eco/rtl/pec_engine.sv:159: '!rst_n' inverted, in the logic of u_engine_2.gate_enable
           note: survivor 94 (control): .../eco/rtl/pec_prefetch.sv:396: 'zero_valid_q && !flush[0]' stuck at 1 in 'if (next_zero_load[r]) begin', in the logic of u_engine_3.u_prefetch.next_zero_valid

The hand-off cluster's port budget check (``build/checks-eco/flat_timing``)::

   mode   corner  setup WNS  ...  across setup  across hold  ...  budget setup  budget hold  beyond
   func   slow        0.122  ...         0.263        0.685  ...         0.038        0.162       0
   func   fast        2.405  ...         2.405        0.222  ...         0.784        0.021       0

   0.038  out max fill_req_thread[1]    u_engine_1   engine    3.528 assembly    3.566  output4360/X
   0.099  out max fill_req_addr[9]      u_engine_3   engine    3.543 assembly    3.641  output4358/X
   0.207  in  max mem_req_ready         u_engine_3   engine    7.042 assembly    6.835  input4283/A

5. Not done
===========

- The DEFs of this run were not compared with the working build's, which
  was lost; the ``record`` check compares the figures only.
- The closed configurations (``pec_engine``, ``pec_cluster``,
  ``pec_engine_eco1``) keep the request path of release 1.2; only the
  hand-off design holds the repair.
