================
pec_cluster runs
================

1. Run table
============

Every layout run that reached a stage is listed below, with the commit it
was made from. Timing is at the slow corner with 5% OCV and 225 ps of
uncertainty, and hold at the fast corner. Before the clock tree the clocks are
ideal, and hold has not been repaired.

==========  ===========  =========  ========  ========  =========  ========  =====  ==========
Run         Level        Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
==========  ===========  =========  ========  ========  =========  ========  =====  ==========
E1          pec_engine   place      +0.303    0.000     -0.068     not run   --     332,396
C1          pec_cluster  place      +0.441    0.000     -0.196     not run   --     70,480
==========  ===========  =========  ========  ========  =========  ========  =====  ==========

Area is the placed standard-cell area of the level's own logic, without
macros. The cluster's area leaves out the four engines.

2. Records
==========

The runs that decided something have a record of their own.

=========  ======================================================
Record     Subject
=========  ======================================================
E1         *Engine placement on the planned floorplan*
C1         *Cluster placement around the spine*
B1         *Bench: beat lost at reset entry*
B2         *Bench: refill starvation by spinning threads*
M1         *First mutant run*
M2         *Mutant runs after the directed phases*
=========  ======================================================
