=======================================================
K3: The top's clock skew behind the clock gates
=======================================================

After record K2 the top's registers behind the bank read gates, the memory
request gate and the response gate arrived 0.45 to 0.65 ns after the free
ones at the slow corner, and the top's skew was 0.901 ns on the sign-off
parasitics of run C13-S. The tree builder's own estimate had every branch
within 0.08 ns. This record finds where the two part, mends it in the tree
step, and derives the engines' trunk allowance and the flow's memory port
offset from the routed tree.

1. Cause
========

The clock gates belong to the placement region ``middle_of_spine``, and
their registers stand in the port regions and beside the bank pins. With the
regions lifted, the tree builder moves each gate beside its registers and
balances it there:

::

    [WARNING CTS-0912] The tree of clk has a skew of 78.7 ps, and routing may add 137.9 ps.

Putting the regions back made each gate a member of ``middle_of_spine`` again,
and the legalizer pulled it back to the region's edge (``max displacement
747.0 u``). The response gate went from (1496.2, 1039.5) um at placement to
(1764.0, 1016.8) um, 754 um from the first buffer of its own branch at
(2520.5, 1020.6) um. Its size-1 output then drove that distance alone. The
gate's net ``_0622_`` in C13's routed DEF has 752.7 um of wire, 750 um of it
on Metal5 under the rule ``CTS_NDR_0``, and sign-off's slow setup report of
C13-S gives (fanout, capacitance in fF, slew, delay, time):

::

     2   94.2152    0.0963    0.2303    1.9687 ^ clkbuf_leaf_8_clk/X (sg13g2_buf_8)
     1  107.9985    0.6838    0.6681    2.6368 ^ u_response_router.u_response_gate.u_cell/GCLK (sg13g2_slgcp_1)
     7   45.6911    0.0819    0.3656    3.0025 ^ clkbuf_0__0622_/X (sg13g2_buf_8)

Timed with placement estimates in the tree step itself, the top's skew was
0.074 ns after the builder and 0.711 ns after legalization, so the estimate
was right for the placement it was given. The rest of the gap to the route
is the wire of those long gate nets. The estimate prices a clock net by the
layer that it will be routed on, and Metal5's layer value is 0.086 fF/um,
where extraction gives 0.12 (flow, nominal) to 0.13 fF/um (sign-off, slow).
On ``_0622_`` that is 64 fF estimated against 90 and 99 fF extracted, which a
size-1 output turns into 0.12 ns more gate delay and a slower edge into the
next buffer.

2. Fixes
========

==========  ================================================================
Commit      Change
==========  ================================================================
9f3541d     A clock gate that the builder moved out of its region, and the
            buffer that such a gate drives alone, stay out of the region
            when it is put back. The buffer of a gate with ten sinks or fewer
            goes in ahead of the tree, which then balances it too.
b75e368     ``make clock-tree`` also gives the engines' mean register
            arrival against the top's mean and the latency where the
            engines' clock parts from the top's.
f933508     The trunk's allowance is 0.10 ns, and the last delay buffer in
            front of the trunk takes the drive that lands nearest the aim.
9fd9034     The cells of the top's shared chain take at least drive 4 (an
            inv_1 and a buf_2 before).
088b154     In the flow's mode the memory inputs and outputs are repaired
            against 0.25 ns more hold, and the bank inputs against 0.15 ns
            more hold uncertainty.
==========  ================================================================

Once the gates stay where the builder balanced them, the estimate and the
route agree to within the allowance, and the engines' trunk no longer needs
the 0.40 ns that covered the legalizer's pull. The derivations of the
allowance (0.10 ns) and of the memory port offset (0.25 ns) are in
*pec_cluster integration*, section 4.3. The chain's cells are shared by every
register of the top and by no engine; their new drive changed no flat figure
beyond the spread between layouts, since the flat derate is the same for
every cell.

3. Trial layouts
================

Each trial was a layout of the working tree on its way to the commits above,
with a run of ``signoff run signoff/pec_cluster.toml --only
slack,electrical,clocks`` into a folder of its own and ``make clock-tree`` on
its parasitics:

======================================  ==========  ==========  ================================
Layout                                  Skew slow   Sign-off    Note
======================================  ==========  ==========  ================================
Gates beside registers, allowance 0.40  0.102 ns    fails       setup -0.237 ns from engine 1 to
                                                                the merge, engines 0.263 ns late
Allowance 0.10, last buffer trimmed     0.095 ns    passes      flat hold +0.016 ns at the memory
                                                                outputs, fast corner
Chain sized, ports offset 0.21          0.106 ns    passes      sign-off hold +0.022 ns at the
                                                                bank inputs
Ports offset 0.23                       --          fails       hold -0.017 ns at
                                                                ``g_bank[1]`` ``A_DIN[4]``, fast
Bank inputs with 0.15 ns more margin    0.100 ns    passes      offset bound 0.245 ns at slow
Ports offset 0.16 (fast corner only)    --          fails       setup -0.022 ns, engine 3
                                                                ``fill_req_addr`` to
                                                                ``fill_req_ready``
C14, ports offset 0.25                  0.121 ns    passes      run of record
======================================  ==========  ==========  ================================

The two failures after the tree was fixed are on data paths that the tree
does not touch. On the bank inputs the global-route estimate of the long
wires from the spine was up to 0.25 ns slower than their extraction; the path
to ``g_bank[1]`` ``A_DIN[4]`` had +0.183 ns of hold estimated and +0.005 ns
on the flow's extraction at the fast corner. The setup miss runs through the top's compare
logic on size-1 cells, whose global-route estimate was 0.99 ns of slack
against 0.28 ns on the flow's extraction and -0.022 ns at sign-off.

4. Result
=========

The "before" column is run C13-S (release 1.0.1's cluster, record K2), the
"after" column run C14-S, the layout of commit ``088b154``. Both are timed by
``make clock-tree`` on their sign-off parasitics; for C13-S the database was
read back from that run's DEF. Flat timing is ``make flat-timing`` on the
same runs and the closed engine's sign-off run. Hold buffers are the top's
cells named ``hold``, counted in each run's final netlist.

=================================================  =================  =================
Figure                                             Before (C13-S)     After (C14-S)
=================================================  =================  =================
Tree buffers and inverters, clock gates            145, 12            155, 12
Tree wire, routed                                  30.6 mm            23.9 mm
Worst register slew, slow / typical / fast         100 / 67 / 48 ps   92 / 60 / 40 ps
Top's insertion delay, mean, slow / fast           2.769 / 1.141 ns   2.474 / 1.017 ns
Top's skew, slow                                   0.901 ns           0.121 ns
Top's skew, typical                                0.523 ns           0.068 ns
Top's skew, fast                                   0.302 ns           0.055 ns
Engine pin arrival, slow                           1.018 to 1.038 ns  0.859 to 0.869 ns
Engines' mean minus top's mean, slow / fast        -0.095 / +0.024    +0.040 / +0.067
Latency where the engines part, slow / fast        0.401 / 0.168 ns   0.503 / 0.198 ns
Cluster sign-off, setup / hold                     +0.458 / +0.058    +0.475 / +0.100
Sign-off's clock skew / port skew                  0.856 / 0.448 ns   0.115 / 0.064 ns
Flat, setup slow                                   +0.439             +0.439
Flat, worst path between engine and top, setup     +0.460             +0.474
Flat, hold slow / fast                             +0.189 / +0.056    +0.189 / +0.056
Flat, hold at memory outputs / inputs, fast        +0.123 / +0.235    +0.267 / +0.263
Hold buffers of the top                            385 (5,002 um2)    441 (5,490 um2)
=================================================  =================  =================

All figures are in ns unless named. Sign-off's clock and port skew are the
figures of its ``clocks`` check (``report.json``). The flat setup and hold at
both corners are paths inside the engines, the same in both columns. Of the top's hold
buffers, 111 stand in front of the memory outputs (19 before), 128 in front of
the bank inputs (131 before) and 202 elsewhere (235 before): the outputs are
now repaired against the offset as well. A whole run of ``signoff run
signoff/pec_cluster.toml`` on C14 passed every check but ``record``, whose
one miss is the count of endpoints under exceptions (2, recorded as 4: the
antenna diodes on the ``rst_n`` net differ). Its clock power on the bench
workload is 1.420 mW, against 1.473 mW on C13-S. ``make
cluster-check-floorplan`` passes on the layout.

5. Not done
===========

- No ECO'd cluster, hand-off views or idle power were made on this layout,
  and ``runs/signoff.csv`` still holds the figures of release 1.0.1.
- The engines' balance spreads by about 0.04 ns between layouts (section 3 of
  this record, and *pec_cluster integration*, section 4.3), and at the fast
  corner the engines land 0.07 ns after the top's mean, since the trunk is
  balanced at the slow corner only.
- The global-route estimates of long data wires are off in both directions:
  too slow on the wires to the bank inputs (hold) and too fast on the compare
  logic between the engines (setup). The flow covers the first with margin;
  the second is left to the setup margin, which one trial layout missed.
