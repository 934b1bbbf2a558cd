=====================================
E5: Engine to routed GDS and sign-off
=====================================

The engine was taken from placement to a merged GDS with ``make gds`` and
signed off with ``signoff run signoff/pec_engine.toml``. Four faults decided
the shape of the flow on the way.

The first early sign-off could not read the flow's DEF (ODB-0421 at the via
rule ``viaTop1Array``). The flow had read the kit's technology LEF, whose
generated via rules have other names and enclosures than the reference flow's
LEF that sign-off reads. The flow now reads the reference flow's technology and
cell LEFs, with the SRAM LEFs from the kit, and the early run passes.

Unbounded, the tree builder spent 473 ps of skew on slack, which the top's
tree would then have had to meet. A skew bound of 0.15 ns kept the tree at
105 ps. A cluster size of 8 with a 100 um diameter held the fan-out limit with
951 clock buffers, where a 60 um diameter had needed 1,458.

Scan is stitched by location after global placement into eight chains of 430
and 431 flops, each ending in a lockup latch (``sg13g2_dllrq_1``, reset tied
inactive) that drives ``scan_out``. The equivalence proof then takes the scan
outputs off both sides. The swap path keeps its ECO reserve by 0.5 ns of extra
setup uncertainty on the SRAM read clocks in the layout steps only.

The figures of the routed engine and its sign-off are listed below.

===============================  ==================  ==================
Figure                           Flow after routing  Sign-off
===============================  ==================  ==================
Setup WNS, slow corner           +0.309 ns           +0.398 ns
Hold WNS, fast corner            +0.082 ns           +0.078 ns
Hold WNS, slow corner            +0.226 ns           +0.325 ns
Setup WNS, shift mode            --                  +8.72 ns
Clock latency, skew              1.48-1.58 ns        1.53 ns, 0.140 ns
Swap path slack                  +1.44 ns            --
Router and DRC violations        0                   0
Cell area, utilization           350,353 um2, 56.0%  same
Power, IR drop                   --                  34.4 mW, 0.032%
===============================  ==================  ==================

Every check of the sign-off run passed. The first whole run failed only its
gate-level simulation, because the bench counted a request at cycle 2 from a
random start, before reset had acted; the bench now holds ``mem_req_ready`` low
until the power-up reset has acted. The run that wrote ``runs/signoff.csv``
failed only its record check, on a pending row that the file made stale.
