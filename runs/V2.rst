=====================================================
V2: Engine views with wires, and the top balanced
=====================================================

Record V1 left two faults open: the engine's Liberty views held no wire delay
inside the engine, and a top rebuilt from views with wires missed flat hold at
its configuration ports. Both were taken up at their causes, in the commits
named below, and each step was judged by ``make view-check`` (*Own checks*,
section 5) and by ``make flat-timing FLAT_STAGE=final`` on the flow's
layouts. The sign-off figures of the result are in record S2.

1. Causes
=========

- The view session extracted the wires without handing them to the timer
  (V1). With the extraction read, the views still read 0.1 to 0.2 ns earlier
  outputs than the engine timed on sign-off's parasitics. The reference flow's
  layer values, which the flow sources for its estimates, also set the
  resistance of Via1 to Via4 in the database to 2 ohms, against the
  technology LEF's 20; sign-off's extraction takes the LEF's.
- Output arcs of a view are tabled against the top's load alone. The engine's
  own wire between a port buffer and its pin is in the engine's timing but in
  no arc, and on the crowded memory bus, whose buffers the later repairs had
  moved up to 50 um from their pins and shrunk to ``sg13g2_buf_2``, it cost up
  to 84 ps.
- The cluster's tree builder balances an engine's clock pin to the latest
  clock tree path of the view. The engine's registers then arrive 0.19 to
  0.33 ns (slow corner) before the top's on the mean. Flat timing references
  the port budgets to the mean arrival of all registers, most of which are
  the engines', and hold on the configuration and memory inputs into the
  top's registers fell.

2. Fixes
========

==========  ==============================================================
Commit      Change
==========  ==============================================================
ac784c4     The view session hands the extraction to the timer; every
            extraction of the flow first takes the cut resistances from the
            technology LEF again.
48e2650     An antenna diode on every engine input, and every port buffer,
            packed into the free sites nearest its pin; the buffers are kept
            fixed and untouched by later repairs, and outputs with the
            0.25 pF load get ``sg13g2_buf_4`` at least.
bee05c8     The view session writes the mean register latency of each
            corner; the cluster's tree step delays each engine's clock pin
            with clock buffers until the engine's mean is within half a
            buffer of the top's. The engine's port nets are kept from later
            repairs.
==========  ==============================================================

3. Results
==========

The view check, 229 engine pins at the slow and fast corners, 20 ps
tolerance:

===========================================================  ==================
Views                                                        Result
===========================================================  ==================
Without wires (views of record S1)                           881 misses on 226
                                                             pins, up to 1.27 ns
With wires, the flow's via resistance, buffers where placed  22 outputs, up to
                                                             84 ps
With wires, the LEF's via resistance, buffers at their pin   2 outputs, 27 ps
As above, buffers fixed and sized, port nets kept            pass, 0 misses
===========================================================  ==================

The cluster on the flow's layouts, with the final engine:

======================================  ==============  ==============
Figure                                  Pins balanced   Engines' mean
                                        to latest path  balanced
======================================  ==============  ==============
Engines' registers before top's mean    0.19 to 0.33    -0.06 to 0.06
Top setup WNS after routing, slow       +0.186 ns       +0.268 ns
Top hold WNS after routing, fast        +0.078 ns       +0.097 ns
Flat setup WNS, func, slow              +0.186 ns       +0.268 ns
Flat hold WNS, func, slow               +0.103 ns       +0.144 ns
Flat hold WNS, func, fast               +0.016 ns       +0.079 ns
Clock buffers added at engine pins      0               7
======================================  ==============  ==============

The worst flat hold path before the balance ran from ``mem_rsp_rdata[3]`` into
``u_response_router.engine_rsp_rdata[3]``, whose clock arrived at 1.310 ns at
the fast corner against a reference of 0.999 ns that the engines' registers
set; the hold buffer on it left +0.016 ns.

The engine's own timing after the port cells (flow, final stage): setup
+0.221 ns, hold +0.064 ns at the fast corner, swap path +2.436 ns (timed
without its 0.5 ns reserve), 17,877 cells.
