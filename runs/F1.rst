==================================
F1: Flat timing across both levels
==================================

``make flat-timing`` reads the engine's netlist four times with its
parasitics (by instance path) and the top's netlist with its own, and times
both modes at the slow and fast corners. The run listed here used the flow's
routed layouts of E5 and C10 with their extracted parasitics, since the
figures of sign-off's parasitics are given in the README once they exist.

The results are listed below.

======  ======  =========  =========  ========  ===================
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Setup across engine
======  ======  =========  =========  ========  ===================
func    slow    -0.460     -4.877     +0.195    -0.460
func    fast    +2.320     0.000      +0.059    +2.320
shift   slow    +16.749    0.000      +0.195    +16.749
shift   fast    +18.570    0.000      +0.059    +18.570
======  ======  =========  =========  ========  ===================

Every failing path crosses the engine boundary into a control-store bank's
address pins. On the worst, ``u_engine_3``'s refill request register reaches
its port through an ``sg13g2_buf_1`` output buffer (0.82 ns) that drives the
wire into the spine, then the bank arbiter, and then three
``sg13g2_dlygate4sd3_1`` cells (2.5 ns) that hold repair put on the bank's
``A_ADDR`` pin for its hold time of about 1 ns at the slow corner. The same
delay cells lie on the short and the long paths to that pin. The top alone,
timed with the engine's Liberty view, meets the path with +0.534 ns, because
the view does not show the weak output buffer under the real wire load.

A repeater of ``sg13g2_buf_4`` beside every engine output in the top, which
the engine's constraints had assumed with a 10 fF load, made the worst path
-0.908 ns, since it added a stage and left the engine's buffer as weak. The
cause is that the engine's outputs were sized for 10 fF while the top's wire
into the spine carries 0.17 to 0.24 pF. The engine's constraints now load the
refill and request outputs with 0.25 pF, so the engine's own repair sizes
their buffers for the real wire. The scan outputs keep 10 fF. The engine and
the top were rebuilt, and the results on the flow's layouts are listed below.

======  ======  ==================  ==================  ===================
Mode    Corner  Setup WNS, before   Setup WNS, after    Setup across engine
======  ======  ==================  ==================  ===================
func    slow    -0.460              +0.355              +0.544
func    fast    +2.320              +2.361              +2.361
shift   slow    +16.749             +16.891             +16.891
======  ======  ==================  ==================  ===================

Hold stays at +0.200 ns (slow) and +0.085 ns (fast). On sign-off's parasitics
of the layouts before the change the worst setup path read -0.669 ns, about
0.2 ns below the flow's figure, so the flat result on sign-off's parasitics of
the new layouts is given in the README.
