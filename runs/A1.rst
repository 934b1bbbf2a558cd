=========================================
A1: Cluster antenna, diodes in the engine
=========================================

Record S1 left the cluster's antenna check failing on two nets, and three
attempts at the top had not cured them. This record gives the fourth attempt,
which was kept.

1. Cause
========

The two nets were the top's wires to ``fill_rsp_data[61]`` of ``u_engine_1``
and ``u_engine_3``. The engine's abstract stated a gate area for every input
and no diffusion, because the engine had no diode on its input nets, so every
wire of the top that reached an engine input counted against the gate ratio
alone (200 on Metal2). The pins stand over the inner ends of the banks, where
the top has no row for a diode beside them, and the router's repair reached
only some of the nets (S1, three attempts: 7, 4 and 47 nets left).

2. Fix
======

An antenna diode (``sg13g2_antennanp``, 2.015 um2 of diffusion) stands inside
the engine on the net of each of its 136 inputs, packed into the free site
nearest the pin by the engine's placement step (commit ``48e2650``), with the
port buffers, which are kept fixed there. The port nets are kept from later
repairs (commit ``bee05c8``): the first trial had rebuffered ``scan_en`` and
left its diode on another net. The engine's view session checks that the
abstract states a diffusion area for every input and stops otherwise; on the
views of record S1 it found 109 inputs without one. The abstract of the
engine now reads, for the pin of the two nets:

::

   PIN fill_rsp_data[61]
     ...
     ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.180700 ;

3. Result
=========

==========================================  ==============  ====================
Figure                                      Record S1       This fix
==========================================  ==============  ====================
Engine inputs with diffusion in the LEF     27 of 136       136 of 136
Cluster nets over the ratio, sign-off       2 (238, 242)    0
Cluster nets over the ratio, flow's check   0               0
Engine antenna check, sign-off              pass            pass
Farthest port cell from its pin             --              30.2 um
Engine cells                                17,482          17,877
==========================================  ==============  ====================

The sign-off lines of the cluster, from its run at commit ``35626dd``
(``build/signoff/pec_cluster``, whole run, SIGNOFF PASS):

::

   PASS  antenna      1 of 1 items passed, 19 s

The row ``pec_cluster:antenna:nets`` was removed from ``signoff/pending`` in
commit ``35626dd``. The release run (record R1) repeats the check on the
release commit.
