======================================
C1: Cluster placement around the spine
======================================

The top was placed with the engines' placed timing views at commit
``a6a1fde`` with ``make cluster-place``.

The die is 2568.00 x 2131.92 um. The spine is 430.92 um tall, which is two banks
of 118.78 um with 11.34 um gaps and a band of 170.68 um for the read-data
registers and the spine logic. The channel between west and east engines is
20.16 um. The results are listed below.

==============================  ==============
Figure                          Value
==============================  ==============
Top cells after placement       4,398
Top cell area                   70,480 um2
Setup WNS, slow corner          +0.441 ns
Setup TNS, slow corner          0.000 ns
Hold WNS, fast corner           -0.196 ns
==============================  ==============

In the first placements the bank outputs broke their 0.06 pF load limit,
because the placer spread the 256 read-data registers over the band. They are
now fixed at the output pins, with even bits in the nearest row and odd bits
in the next, at most 17 um away. The configuration decoder also drifted to the
west edge, so the crossbar, merge and decoder registers are held in a region
between the inner ends of the banks, and registers on port nets stay beside
their pins.

The worst path runs from one engine's ``fill_req_addr`` through the bank
arbiter to another engine's ``fill_req_ready``. The engine pins carry 0.17 to
0.24 pF there, which costs 1.1 to 1.4 ns of clock-to-output because the
placed engine has no port buffers yet.

Not checked in this run: the engine views came from a database without a clock
tree, so their pulse-width checks on ``clk`` are meaningless, and the engine
views and the top's constraints may both apply the 5% derate to the engine's
arcs.
