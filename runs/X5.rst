====================================================
X5: Request-path repair on the routed engine and top
====================================================

The request-path repair (*Engine ECO patches*, section 9) changes the
pick of the engine's request slots and adds outstanding tags to the
top's response router. Both patches apply after the four of release 1.2,
so the refill ECO's stages (``make eco2``, ``make cluster-eco``) take
them with the refill changes. This record gives the runs of those stages
in the working build on 2026-12-22, from 21:10 to 22:11 UTC, each from
the same first-ECO engine and closed top as release 1.2. The figures are
the stages' own, on their extraction at sign-off's corner scales, at the
slow corner for setup and the fast corner for hold.

1. Engine stage
===============

Every form of the pick put new logic behind ``mem_req_ready``, which the
engine's constraints gave 60% of the period. The ready reaches the
request output register's load enable through the routed engine's
buffer tree, about 1 ns deep, and the netlist update keeps that tree.

==========================================  ===========  ============  =============================
Pick (``pec_request_slots``)                Ready share   Setup         Worst path
==========================================  ===========  ============  =============================
rotating from the output thread register    60%          -0.096 ns     ``mem_req_ready`` to
(committed form)                                                       ``out_size_q[0]``
the pick registered, both outcomes          60%          -0.068 ns     ``mem_req_ready`` to
selected by the ready                                                  ``out_wdata_q[14]``
the pick registered one-hot, slot           60%          -0.862 ns     ``mem_req_ready`` to
multiplexer without decoder                                            ``pick_select_q[2]``
two pick registers and the registered       60%          -0.382 ns     ``mem_req_ready`` to
load enable                                                            ``out_wdata_q[29]``
rotating from the output thread register    55%          +0.005 ns     ``fill_req_addr[7]``
(committed form)
==========================================  ===========  ============  =============================

In the committed form the new logic on the ready path is two gates after
the old multiplexer (0.23 ns). The registered forms took the rotation
off the ready path but not the select of the slot multiplexer, whose
new gates the update placed between the ready's buffer tree and the old
cells; in the one-hot form synthesis of the patched RTL already put the
ready in the middle of the pick register's cone (-0.849 ns in its own
estimate), and the update kept that structure. The engine's sign-off constraints for the hand-off cluster
now give ``mem_req_ready`` 55% of the period
(``constraints/pec_engine_assembly.sdc``, and the configuration's port
entry), so the committed form meets it. In the closed cluster, ``make
flat-timing`` in the working build gives the ready at the engines' pins
0.736 ns ahead of 60% at the slow corner (``u_engine_2``, the least of
the four):

::

   0.736  in  max mem_req_ready                u_engine_2   engine    7.372 assembly    6.637  input4283/A

A sign-off run of that engine (not recorded) gave +0.011 ns setup and
+0.056 ns hold, worst on ``fill_req_addr`` as in release 1.2. The
engine's Liberty view now asks for the ready 0.175 ns earlier at its
pin (setup 0.575 ns against 0.401 ns at the smallest slew).

2. Top stage
============

============================================  ==========  ==========  ==========================================
Outstanding tags (``pec_response_router``)    Setup       Hold        Worst path
============================================  ==========  ==========  ==========================================
port transfer registered from                 -0.096 ns   +0.010 ns   refill grant ``u_engine_3`` to
``mem_req_valid`` and ``mem_req_ready``                               ``u_engine_2``
the same, the bits' clear term without the    +0.026 ns   -0.005 ns   ``mem_req_ready`` to ``u_engine_2``
tag multiplexer
transfer seen from the request register's     +0.162 ns   -0.015 ns   (hold) ``store_word`` to a bank
valid bit and tag
the same, registers off port paths kept on    +0.166 ns   -0.024 ns   (hold) ``store_word`` to a bank
their leaf (committed form)
============================================  ==========  ==========  ==========================================

A sign-off run of the first form (not recorded) failed setup at
-0.115 ns, on ``mem_rsp_tag[1]`` through the tag multiplexer into the
clear term of ``outstanding[19]``, and also read ``mem_req_ready`` into
``u_engine_2`` at -0.042 ns. That path had gained four hold delay cells
(three ``sg13g2_buf_1`` and a ``sg13g2_dlygate4sd2_1``, about 0.7 ns)
on the ready's port net, which the stage's hold repair placed there for
the new register of the port transfer; the closed top has none there.
The committed form samples no port input for the transfer. The same
sign-off run read hold at the fast corner 0.065 ns more optimistic than
the stage (+0.075 ns against +0.010 ns) and caught 29 of 30 and 19 of
20 mutants, with survivors 15 and 94 as in release 1.2.

The third form was signed off (not recorded) at +0.121 ns setup and
+0.082 ns hold, but failed the clock slew check: 186.69 ps at the clock
pin of ``presented_tag_q[1]`` at the typical corner (150 ps allowed).
The stage moves a new register more than 0.25 ns off the top's clock
mean to a leaf nearer the mean (record X3), and it had moved that one
1,090 um, to ``clknet_leaf_35_clk``. The six registers of the transfer
lie on no port path, which is all that sign-off's 0.5 ns window holds,
so the stage now moves only registers on port paths
(``flow/pec_cluster/eco.tcl``, ``on_port_path``); the six stay on their
leaf, 0.63 to 0.64 ns ahead of the mean. The recorded sign-off of that
layout passed (record R7).

3. Not done
===========

- No form of the pick met 60% of the period for ``mem_req_ready``. The
  split moved 0.375 ns to the engine instead.
- The trial with release 1.2's top RTL and the new engine views, to
  tell the top's own change from the engines' in the first form, stopped
  on a clash of two runs over the engine views' stamp and was not run
  again.
