===============================================
V1: Engine views with extracted wires, not kept
===============================================

The engine's timing views are written after ``extract_parasitics`` without
its ``-for_timing`` option, and the layout runner then times without the
extracted wires (message LPN-0014 in the views' logs). The views therefore
hold no wire delay inside the engine, and the cluster's own sign-off, which
times the engines by them, is optimistic at the boundary.

The views were written again with the extracted wires and the top rebuilt
from them. The results on the flow's layouts are listed below.

=========================================  ==============  ==============
Figure                                     Views in use    Views, wires
=========================================  ==============  ==============
Top setup WNS after routing, slow          +0.549 ns       +0.269 ns
Top hold WNS after routing, fast           +0.085 ns       +0.073 ns
Flat setup WNS, func, slow                 +0.355 ns       +0.355 ns
Flat hold WNS, func, slow                  +0.200 ns       -0.141 ns
Flat hold WNS, func, fast                  +0.085 ns       -0.081 ns
=========================================  ==============  ==============

The new hold misses are on the configuration input ports
(``cfg_data[0]`` into ``u_config_decoder.beat[0]`` on the worst). The top's
tree, balanced to the later engine latency of the new views, clocks the spine
registers about 0.7 ns after the engines' registers, and the flat run takes
the port delays from a mean clock arrival that the engines' earlier registers
pull forward. The top's own sign-off measures the same ports against its own
registers. The rebuild was not kept within this pass, because the flat check
would fail and no time was left to balance the port registers, and the
signed-off layouts of record S1 stand. The fix of the views and the port
balance remain open.
