=================================================
X1: Thread-0 priority ECO on the routed engine
=================================================

The thread-0 priority rule (*pec_cluster interface*, section 6.3) was applied
to the closed engine database with ``make eco`` at commit ``52f1321``, as
*pec_cluster integration notes*, section 8, steps 1 and 2, ask. The frozen RTL
and the closed database were not changed: the patch goes to a copy of
``rtl/`` under ``build/eco``, and the stage writes its own database into
``build/pec_engine_eco/eco``. Every figure below is from that run (called X1),
unless a row names another source.

1. What the stage does
======================

``flow/pec_engine/eco.mk`` holds five targets:

=======================  ========================================================
Target                   Work
=======================  ========================================================
``eco-rtl``              copies ``rtl/`` to ``build/eco/rtl`` and applies
                         ``eco/engine_thread0.patch``; content-stamped
``eco-synth``            synthesizes the patched copy with the synthesis script
                         into ``build/pec_engine_eco/synth`` (12,876 cells,
                         3,447 registers)
``eco``                  the ECO stage, ``flow/pec_engine/eco.tcl``, and the
                         GDS from its DEF
``eco-equivalence``      proves the ECO netlist equal to the patched RTL, with
                         the scan outputs off both sides; only exit 0 passes
``eco-check-floorplan``  the floorplan and scan checks of
                         ``checks/check_floorplan.tcl`` on the ECO database
=======================  ========================================================

The stage reads the closed database and the parasitics of the engine's
sign-off run, one SPEF a corner, and stops with a message when they are
missing. ``ECO_PARASITICS`` may name the flow's own SPEF for a trial; the
stage then prints a ``TRIAL`` line, and its timing before the ECO reads that
file.

The changed logic is found by function, not by name
(``flow/pec_engine/eco_cones.py``). The routed netlist and the patched
synthesis are cut at the same boundary (input ports, register, macro and
clock-gate outputs, each known by its name) and compared at every endpoint
(register data, reset and clock pins, macro and clock-gate inputs, output
ports) by simulation on 16,384 random patterns and by a SAT sweep of a
miter of both netlists in ABC. The sweep found 71 endpoints that differ only
on values too rare for random patterns (decoded opcodes); their
distinguishing patterns joined the simulation. 385 of 11,340 endpoints
changed, and the new register adds three.

The routed cones are then patched, not replaced. Each routed net of the
changed cones is paired with the net of the patched synthesis that agrees
with it wherever both netlists agree at every endpoint and reaches the most of
the same endpoints; where the routed net would carry other values, its loads
in the cones take the paired values (a patch point), so that the routed cells
behind it keep their work. 2,720 of the 5,638 routed cells of the changed
cones stay and compute new values. A load that then needs other values moves
to a routed net that carries them, or to a copy of the cells that make them in
the patched synthesis (``eco_*``). Routed cells left without loads are
removed. The patched netlist is proved against the patched synthesis at all
11,343 endpoints with the same SAT sweep before the edits are used; the first
three rounds of the run missed endpoints, whose patterns joined the
simulation, and the fourth passed.

The database is then edited with every unchanged cell left in place:

- the fillers come out, and the new cells start at the mean of the cells they
  connect to, pulled towards the pick registers (``u_issue.keep_*``,
  ``u_issue.swap_*``), and are legalized with every unchanged cell
  ``LOCKED``, which is set back to its own status afterwards;
- the new register ``u_issue.thread0_q`` is a scan flop, stitched into a scan
  chain (section 3);
- setup and hold are repaired at both corners with every unchanged cell held
  (``dont_touch`` and ``LOCKED``), so sizing and buffering act on the new
  logic and its nets;
- the touched nets lose their wires and are routed again
  (``global_route -start_incremental`` / ``-end_incremental``, then
  ``detailed_route``), antennas are repaired and routed, and the fillers come
  back;
- the stage writes ``pec_engine.odb``, ``.def``, ``.v``, ``.spef``, the final
  stage's reports (``write_stage_reports``), ``cones.rpt``,
  ``timing_eco.txt`` and ``eco_changes.txt``, and the GDS with
  ``flow/common/gds.py``.

2. Cells
========

=====================================  =========  ==========================
Figure                                 Count      Source
=====================================  =========  ==========================
Endpoints changed, added               385, 3     ``cones.rpt``
Routed cells removed                   535        ``eco_changes.txt``
Cells added                            1,008      ``eco_changes.txt``
of which copied from the patched       373        ``eco_*`` and the register
synthesis and left after repair
of which added by timing repair        635        buffers and rebuilt cones
Loads moved to another net             90         ``cones.rpt``
Unchanged cells moved                  0          ``eco_changes.txt``
Unchanged cells resized                0          ``eco_changes.txt``
Cells of the engine after the ECO      18,350     ``summary.rpt``
(17,877 before)
Cell area                              360,222    um2, ``summary.rpt``
                                                  (356,530 before)
=====================================  =========  ==========================

The cone script copied 584 cells; timing repair rebuilt 186 cones of the new
logic, sized 639 new cells and inserted 416 buffers, so that 373 copies stay.
Half of the copied cells lie within 66 um (Manhattan) of the pick registers'
centre and nine in ten within 257 um; repair buffers on long nets reach
567 um. The worst swap path now runs through the two cells of the new select
(``remap7887``, ``remap7888``) right after the routed current-thread mux.

3. Scan
=======

``u_issue.thread0_q`` is an ``sg13g2_sdfrbpq`` (the repair took it to size 2)
in chain 4, between ``u_issue.keep_thread_q[1]`` and
``u_issue.swap_thread_q[0]``, which adds 22.6 um of scan wire. The stage
picks, among the shortest chains (430 flops), the pair of neighbours that adds
the least wire, and never the last flop, so each lockup latch keeps its clock
and scheme. Its scan enable is its neighbour's. Chain lengths after the ECO
are 430, 431, 431, 431, 431, 431, 431 and 431. ``make eco-check-floorplan``
passes: 3,447 of 3,447 scan flops in 8 chains, spread 1, root gate 11.4 um
from the clock pin, macros, pins and keep-outs as before.

4. Timing
=========

Setup is at the slow corner and hold at both, with 5 % OCV; the swap path
slack is given with the 0.5 ns reserve of *pec_cluster specification*,
section 8.2, handed back, as ``swap_path_slack`` reports it.

===============================  ==============  ==============  ==============
Figure                           Before, sign-   Before, flow    After, flow
                                 off SPEF        extraction      extraction
===============================  ==============  ==============  ==============
Setup WNS, slow                  +0.189 ns       +0.221 ns       +0.147 ns
Setup TNS, slow                  0.000 ns        0.000 ns        0.000 ns
Hold WNS, slow                   +0.189 ns       +0.144 ns       +0.141 ns
Hold WNS, fast                   +0.056 ns       +0.064 ns       +0.063 ns
Swap path slack                  +2.249 ns       +2.436 ns       +1.916 ns
===============================  ==============  ==============  ==============

The first column is the closed database timed in the X1 stage on the
parasitics of the engine's sign-off run, read per corner. The second is the
final stage's ``summary.rpt`` of the same closed database, on the flow's own
extraction. The third is the X1 stage's ``summary.rpt`` on its own
extraction, as the final stage times. On the same extraction the ECO took
0.520 ns from the swap path, 20 ps more than the 0.5 ns kept for it; the path
keeps +1.916 ns, and +1.416 ns with the reserve still held. On global routes
the freshly placed copies missed setup by 3.028 ns at 302 endpoints before
repair, and met it by +0.244 ns after.

5. Routing
==========

The last incremental global route ended with 63 gcell edges over the
reduced capacity of the layer adjustments, each with free tracks, and
detailed routing ended with 0 violations. Antenna repair added 33 jumpers
and ``check_antennas`` found 0 net and 0 pin violations. The GDS holds
229,857 instances of 78 cell layouts.

6. Equivalence
==============

``make eco-equivalence`` proved the ECO netlist equal to the patched RTL
(exit 0, mode replace, registers free, ``scan_en`` held at 0, the three SRAMs
compared at their pins) in 8 s. It was seen to fail on a bad input: the
closed engine's netlist against the patched RTL ended not equivalent
(exit 1), and the target failed.

7. Checks seen to fail
======================

- The stage stopped with its message when the slow corner's sign-off SPEF was
  missing (once while the engine's sign-off rewrote it, once with
  ``ECO_SPEF_fast`` pointed at a file that does not exist).
- The cone script, limited to one round (``--rounds 1``) on the run's inputs,
  ended with "no patch proved equal to the patched synthesis in 1 rounds"
  and exit 1.
- With ``ECO_PARASITICS`` set to the final stage's SPEF the stage printed its
  ``TRIAL`` line and timed the closed database at +0.221 ns setup, as the
  final stage's report gives.

8. Run time
===========

From a clean ``build/pec_engine_eco/eco``, ``make eco`` took 3 min 38 s on 4
threads, of which the stage took 213 s; the cone script's four rounds of
simulation and SAT sweeps take most of it, and a rerun that finds its
distinguishing patterns in ``cones/patterns.json`` takes about 50 s in all.
``make eco-synth`` took 28 s, ``make eco-equivalence`` 8 s and
``make eco-check-floorplan`` under 1 s.

9. Faults on the way
====================

- Copying the whole input cones of the changed endpoints would have replaced
  4,720 cells, since the new current-thread select feeds the head
  multiplexers and everything behind them. Pairing nets and patching at the
  pairs replaced that.
- Random patterns alone missed 71 changed endpoints; the SAT sweep and its
  distinguishing patterns close that gap, and no edit is written before the
  patched netlist proves equal at every endpoint.
- A first patch closed a combinational loop, because a moved load took a
  source behind itself. A load now never takes a net that it reaches through
  the patched netlist's fan-out.
- The new register's reset pin was first wired to the port net ``rst_n``,
  which the flow holds (ODB-0373). Nets and cells that the flow holds are now
  never sources, never removed and never moved.
- The distinguishing patterns were first stored in full for every pattern
  (98 MB); they are now kept as one string of bits per boundary signal.

10. Not done
============

The items below were open after this run. Where later work closed one, the
item names the commit and the record.

- The ECO database has no sign-off run of its own, and the ECO has no sign-off
  configuration with a ``[frozen]`` table yet (*pec_cluster integration
  notes*, section 8, step 5). The timing after the ECO is the flow's own
  extraction, not sign-off's. Done later: commit ``2e64950`` added the
  configurations ``pec_engine_eco`` and ``pec_cluster_eco`` and the engine's
  ``[frozen]`` table, and record R1 gives their sign-off runs and sign-off's
  timing after the ECO (section 11).
- The engine views were not rewritten, the cluster was not reassembled with
  the ECO engine, and flat timing across both levels was not rerun (steps 3
  and 4). Done later: commit ``2e64950`` writes the ECO'd engine's views and
  reassembles the cluster with it, commit ``82485a3`` runs the own checks,
  flat timing included, on the ECO'd layouts, and record R1 gives the
  results.
- No simulation of the ECO netlist was run: neither the testbench nor a scan
  shift through chain 4. Done later, in record R1: the sign-off runs of
  ``pec_engine_eco`` ran the bench's twelve runs on the ECO'd engine's
  synthesis and final netlists (24 of 24 passed), and ``make scan-sim``
  (commit ``82485a3``) shifted a pattern through every chain of the cluster
  with the ECO'd engine's netlist, chain 4 included.
- The patch is not minimal. From the same patched netlist, the layout runner's
  own netlist update (scratch scripts, not kept) found 86 new gates and 65
  cells to remove, against the script's 584 and 535; it moved 42 unchanged
  cells and resized 32, and with the unchanged cells locked it still moved 3
  and resized 1, so the stage keeps its own steps, which move and resize none.
  Still open in record R1 (section 6).
- Cells that timing repair adds keep the repair's names (``rebuffer*``,
  ``remap*``, ``hold*``); only the copied cells are named ``eco_*``. Still so
  in the stage of the release.

11. The stage of the release
============================

The sections above describe the first ECO run (X1 at commit ``52f1321``). Two
changes followed, each made after a sign-off run found a fault, and the
release (record R1) uses the stage with both.

- Commit ``4eab1ce``: the ECO'd engine's sign-off found one buffer of the
  timing repair driving nine loads, over Liberty's fanout limit of 8
  (``fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer2686/X 9 (at
  most 8)``). The stage now repairs slew, capacitance and fanout of the new
  logic after its timing, with the old cells still held.
- Commit ``84169bf``: the views of that ECO'd engine gave a minimum period of
  7.54 ns, and the sign-off of the cluster with it failed
  (``fail min_period/func/slow_1p08V_125C: -0.04018 ns (at least 0),
  u_engine_0/clk``). The longest new path, from
  ``u_request_slots.response_status_q[2]`` through the new select to
  ``u_issue.keep_thread_q[1]``, read 0.17 ns slower on sign-off's parasitics
  than on the stage's own extraction. The new logic is now repaired with
  0.25 ns more setup margin; the views then give 7.472 ns.

The stage of the release, on the closed engine of the release commit:

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Cells added, removed, moved, resized   --              1,090, 535, 0, 0
of the added: copies, repair           --              299, 791
Setup WNS, slow, stage's extraction    +0.221 ns       +0.194 ns
Hold WNS, fast, stage's extraction     +0.064 ns       +0.064 ns
Swap path slack, stage's extraction    +2.436 ns       +2.062 ns
Setup WNS, func, slow, sign-off        +0.344 ns       +0.222 ns
Hold WNS, func, fast, sign-off         +0.071 ns       +0.070 ns
Placed cells                           17,877          18,432
Cell area (um2)                        356,530         360,688
=====================================  ==============  ==============

The swap path keeps +2.062 ns after the ECO on the stage's extraction, or
+1.562 ns with the 0.5 ns reserve still held, so the ECO took 0.374 ns of
it. The sign-off rows come from the runs of record R1 (``pec_engine`` and
``pec_engine_eco``), whose frozen check passed with the 535 removed cells as
its only exceptions (``signoff/pec_engine_eco.frozen.toml``) and whose goal
``bench_thread0_missed`` is 0.
