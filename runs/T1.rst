===========================================
T1: Start-order lock-in of the refill banks
===========================================

The reference model gave the bench workload 0.822 instructions per cycle on
every engine (438 MIPS) at ``PREFETCH_DEPTH`` 6 when the threads were started
in thread order, against 0.936 in engine order and the gate of 0.92. The
requirement of 480 MIPS holds whatever the start order, so the top's refill
arbitration was changed after the RTL freeze.

Cause
=====

In thread order the start packets reach engine *e* thread *t* in cycle
4\ *t* + *e*. Every engine then runs the same threads through the same loop
words one cycle after the engine before it, and all four ask one bank for one
pair at the same time. The lines below come from ``python3 model/pec_sched.py
trace "round robin" thread 3001 8`` (thread, pair and bank of each engine's
refill request, a star for a grant).

.. code-block:: text

     3003  t1 p14 b2     t1 p14 b2     t1 p14 b2     t0 p6  b2*
     3004  t1 p14 b2*    t1 p14 b2     t1 p14 b2     t1 p14 b2
     3005  t2 p14 b2     t1 p14 b2*    t1 p14 b2     t1 p14 b2
     3006  t2 p14 b2     t2 p14 b2     t1 p14 b2*    t1 p14 b2
     3007  t2 p14 b2     t2 p14 b2     t2 p14 b2     t1 p14 b2*
     3008  t2 p14 b2*    t2 p14 b2     t2 p14 b2     t2 p14 b2

The bank grants one engine a cycle, and round robin serves them in the order
0, 1, 2, 3, so each engine leaves the queue one cycle after the engine before
it. That is the spacing that made them collide, and the next request of each
engine, for its next thread at the same pair, meets the same queue. The
threads of an engine that wait behind it reach the same loop word, and the
four banks are used one after the other. The pattern holds for the whole run.
Over the first 3,000 cycles every engine issues exactly what the engine before
it issued one cycle earlier. Per cycle, 2.03 requests wait for a bank, 1.43 of
them for the pair that was just granted, against 0.61 and 0.13 in engine
order.

Remedies tried
==============

Bank policies were added to the scheduler and measured at depth 6 with
``python3 model/pec_sched.py policies`` (8 random phase sets) and ``python3
model/pec_sched.py policies 20000 32`` (32 sets). The table gives the worst
engine of each start order.

================  ============  ============  =============  ==============
Policy            Engine order  Thread order  8 random sets  32 random sets
================  ============  ============  =============  ==============
round robin       0.930         0.822         0.926          0.926
shared            0.939         0.938         0.936          0.933
shared by all     0.945         0.945         0.923          0.923
reuse             0.935         0.960         0.932          0.932
shared and reuse  0.943         0.948         0.940          0.940
random priority   0.932         0.935         0.927          0.915
================  ============  ============  =============  ==============

Shared by all grants every engine that asks for the round-robin winner's pair
in the same cycle. Shared grants the winner and the engines right behind it in
the rotation that ask for its pair, up to the first engine that asks the bank
for another pair. Reuse serves one more engine from the read of the previous
cycle, which needs a second 64-bit register per bank because returns have a
fixed latency, and a control-store write must clear it. Random priority starts
each bank's rotation from an LFSR, which costs almost no logic but misses the
gate on the 32 random sets. Shared reads are the simplest policy that passes
every start order. Shared by all was taken first, and shared replaced it for
the timing reasons below. The means and the other depths are in *pec_cluster
reference model*, sections 4 and 4.2.

RTL change
==========

Each bank arbiter grants an engine when no engine ahead of it in the rotation
asks the bank for another row. The crossbar compares the rows of every two
engines for the arbiters. The round robin, the bank address and the pointer
update are as before. The return select moves from the banks to the engines:
each engine registers its own grant, bank and thread, and its pair returns two
edges after its grant from the bank that the pair names, so returns stay in
request order. A configuration write still takes its bank for one cycle and
blocks every grant of the bank, so a shared read follows the write ordering of
a single read.

Shared by all was written twice before. Decided inside each arbiter after its
round robin, it made synthesis report -0.021 ns on
``u_engine_0/fill_req_ready``. Added after the arbiters in the crossbar
(commit ``98b4a38``), it met timing, but the top's part of the grant path grew
to 1.964 ns on ideal wires, over the 1.875 ns (25% of the period) that
*pec_cluster specification*, section 8.4, gives the top with its wires. The
shared rule needs no winner, so each arbiter decides it beside the round robin
(commit ``eb0ecff``).

Results
=======

The bench was run with ``make sim SIM_DIR=build/a_bench`` on the working tree
and on a checkout of the change. All eleven runs pass in both, and the
``lone`` run reports a refill loop of 3 cycles. The workload figures are
listed below. Before is the RTL of ``0f45adc`` with the same bench.

=========================  ==========  =============  ==========
FIGURE                     Before      Shared by all  Shared
=========================  ==========  =============  ==========
``mips_engine_order``      496.1       511.6          511.1
``mips_thread_order``      380.5       517.9          514.7
``mips_random_phase``      506.7       512.0          512.3
``mips``                   380.5       511.6          511.1
=========================  ==========  =============  ==========

The top was synthesized with ``make -o build/pec_engine/views/inputs.sum
cluster-synth CLUSTER_BUILD=build/a_top``, against the engine views in
``build/pec_engine/views``. The views' stamp differs from the committed views
script, and ``-o`` keeps make from writing new views. The arrivals at the
engine's ``fill_req_ready`` pin and at a bank's address pin were read from a
timing run of each netlist with the slow libraries, the top's constraints and
ideal wires, which is not kept in the project. The top's part is the grant
arrival less the engine's clock-to-output at the start of the path. The
results are listed below.

=====================================  =========  =============  =============  =========
Figure                                 Before     By all,        By all,        Shared
                                                  in arbiter     in crossbar
=====================================  =========  =============  =============  =========
Cells of the top                       2,377      2,423          2,375          2,431
Registers of the top                   563        571            567            567
Area with macros and engines (um2)     4,536,759  4,537,855      4,537,160      4,537,726
Worst slack, synthesis (ns)            +0.386     -0.021         +1.093         +1.147
``fill_req_ready`` arrival (ns)        2.263      3.083          2.352          1.947
Top's part of the grant path (ns)      1.885      2.710          1.964          1.643
Bank address arrival (ns)              2.700      2.785          2.038          2.733
=====================================  =========  =============  =============  =========

The final top has 54 cells and 4 registers more than before. The worst
synthesis endpoint moved from the configuration decoder to the ``scan_out``
ports, and neither is touched by the change. The worst grant path now starts
at the engines' ``fill_req_addr`` pins and runs through the row compare. The
top's part of it is 0.232 ns inside its share before wires, where it was
0.010 ns over before the change. The bank address path, the worst path of
the flat run in record F1, arrives 0.033 ns later. The four new registers are
the engines' grant bits on the free clock, so 125 of the top's 567 flops are
ungated.

A random check of the crossbar alone, outside the project's bench, drove
20,000 cycles of random requests and configuration writes and compared every
grant and return with the rule above: 48,251 grants, 4,005 pairs of engines
sharing a read, no mismatch. It failed on a copy without the row compare, on
one with the rotation off by one and on one that ignores the configuration
write. It is not kept in the project.

Not checked
===========

- The top was not placed, routed or signed off with the change, and flat
  timing was not run. The layouts and sign-off of records C10 and S1 are from
  the RTL before it.
- Equivalence of a netlist with the changed RTL was not run.
- The ``config`` run has no shared grant. A counter in a copy of the crossbar
  found 3,235 shared grants of 54,382 in the ``workload`` run, 430 of 13,085
  in ``backpressure`` and none of 75 in ``config``, so the bench does not
  cover a configuration write against a shared read.
- The change has not had the design review that a change of the architecture
  gets.
