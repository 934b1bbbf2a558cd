=================================
C10: Cluster routing and sign-off
=================================

The top was taken from placement to a merged GDS with ``make cluster-gds``
and signed off with ``signoff run signoff/pec_cluster.toml``.

The first global route failed with 5,937 overflowed edges (C4). The middle
region of the spine held only the named registers, and the placer keeps other
cells off a region, so every unnamed gate of the return and merge multiplexers
(about 1,600 cells) sat in the two bands beside the banks, and 935 nets crossed
the band's edge over 562 tracks. The band interiors are now closed to cells by
placement blockages, with ten rows kept beside each bank pin edge, and all
spine logic stands in the middle region. Overflow fell to 150 (C5).

The timing-driven tree then skewed the top's registers late for the
``scan_en`` paths, and their mean latency rose from 2.39 to 3.05 ns. A tree
built without timing and balanced to the engines' clock pins (0.40 to 0.60 ns
at the engine pins plus 1.49 ns inside) met setup (C6). Layer adjustments of
0.30 on Metal2 and Metal3 and 0.10 above left 24 overflowed edges, all with
free tracks, and detailed routing finished with no violation (C7).

Sign-off's antenna check read the engine abstract's gate areas without their
layer, so 34 engine input nets broke the ratio (up to 673) while the router
saw them protected. The views now write the gate areas without a layer, and
the antenna check passes (C9). The reset register ``rst_settle`` was kept out
of the scan chains after the scan shift check found it pulsing the engine
resets during shift (C10).

The figures of the last layout are listed below.

=============================  =====================
Figure                         Sign-off
=============================  =====================
Setup WNS, slow corner         +0.534 ns
Hold WNS, fast corner          +0.109 ns
DRC, LVS, router, antenna      clean
Power                          158.75 mW
Die                            2570.88 x 2131.92 um
Top cells, cell area           5,165, 79,384 um2
=============================  =====================

The cluster is timed with the engine's timing views. A first whole run on an
older layout ended in DRC without a verdict after 100 minutes, with 2,048
off-grid markers inside the engines' SRAMs; the engine's own run was then FAIL,
so its GDS was not taken as checked. With the engine's run OPEN on its record
alone, the cluster's DRC took 12 minutes and found nothing.
