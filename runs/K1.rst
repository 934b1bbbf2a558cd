====================================================
K1: The top's clock tree and sign-off's clocks check
====================================================

After the shared bank reads (record T1) changed the top, and the engine
views took the engine's wires (record V2), sign-off's ``clocks`` check failed
on the cluster in three ways in turn. Each was traced to the tree and fixed in
the cluster's tree step (``flow/pec_cluster/cts.tcl``). The runs were
``signoff run signoff/pec_cluster.toml --only clocks,antenna`` (and
``slack,electrical``) on the flow's layouts, and ``make flat-timing
FLAT_STAGE=final`` for the flat figures.

1. Causes
=========

- Clock slew. The tree builder places its cells clear of the placement
  regions (the middle of the spine and the port registers along the east and
  west edges), where most of the spine's registers stand. Many leaves drive
  their registers from 300 to 600 um away. One ``sg13g2_buf_2`` leaf drove
  five crossbar registers from 350 um:

  ::

     fail slew/func/typ_1p20V_25C: 156.37 ps (at most 150),
       u_refill_crossbar.return_select[3]$_DFF_PN0_/CLK; 5 of 567 pins over

- Port skew. With a slew aim at the register pins given to the tree builder,
  one bank's read registers arrived 0.54 ns after the top's mean, behind an
  ``sg13g2_buf_1`` (0.41 ns) in front of the bank's read clock gate, whose own
  delay then grew to 0.51 ns:

  ::

     fail port_skew/func/slow_1p08V_125C/clk: 0.53489 ns (at most 0.5),
       u_control_store.g_bank[1].read_register[46]$_DFF_P_/CLK at 3.029,
       mean 2.494; 1 of 160 port registers over

- Clock slew again, after the engine views were written from sign-off's
  parasitics and the top rebuilt (a new tree):

  ::

     fail slew/func/typ_1p20V_25C: 155.19 ps (at most 150),
       u_refill_crossbar.g_bank[1].u_arbiter.read_valid$_DFF_PN0_/CLK; 4 of 567 pins over

2. Fixes
========

==========  ================================================================
Commit      Change
==========  ================================================================
b6b7a5e     The tree builder's own options come from the tool layer, with a
            slew aim at the register pins.
35626dd     Every tree buffer of the smallest drive in front of a clock gate
            takes the size of the tree's buffer (two in that tree).
3b75185     A leaf whose registers see more than 0.20 ns of slew at the slow
            corner (about two thirds of that at the typical corner) takes the
            next drive until they see less (seven steps, worst 0.189 ns).
==========  ================================================================

A further trial lifted the regions while the tree was built and put them
back after, with every new tree cell inside a region joining it. The tree's
wire fell from 38.4 to 20.6 mm and the largest slew at a register from 293 to
92 ps (the builder's own figures), and sign-off's clocks check passed. But the
response router's registers then arrived 0.38 ns after the engines' at the
fast corner, and flat hold at the memory response inputs failed:

::

   flat-timing: func/fast: hold WNS -0.072 ns

The trial was not kept. The tree stays with the regions in place, which costs
wire and clock power; that is listed as open in the README. Record K2 later
took the tree into the regions, balanced the engines on a trunk of their own
and repaired hold at the memory inputs in the top.

3. Result
=========

=========================================  ============  ============
Figure (the flow's layout)                 Before        After
=========================================  ============  ============
Clock slew at registers, typical, worst    156.37 ps     under 150 ps
Port registers over 0.5 ns from the mean   1 (0.535 ns)  0
Sign-off clocks check (``--only``)         fail          pass
Flat setup WNS, func, slow                 +0.413 ns     +0.448 ns
Flat hold WNS, func, fast                  +0.063 ns     +0.074 ns
=========================================  ============  ============

The "before" column is the layout that the engine views from sign-off's
parasitics first gave, before the leaf sizing. The figures of the whole
sign-off run are in record R1.
