================
pec_cluster runs
================

1. Run table
============

Every layout run that reached a stage is listed below. E1 and C1 were made
from the commits named in their records. The later runs were made from the
working tree while the flow scripts were written, and the flow that made E5
and C10 is the one committed with this table. Timing is at the slow corner with
5% OCV and 225 ps of uncertainty, and hold at the fast corner. Before the clock
tree the clocks are ideal, and hold has not been repaired.

==========  ===========  =========  ========  ========  =========  ========  =====  ==========
Run         Level        Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
==========  ===========  =========  ========  ========  =========  ========  =====  ==========
E1          pec_engine   place      +0.303    0.000     -0.068     not run   --     332,396
E2          pec_engine   place      +0.438    0.000     -0.089     not run   --     336,216
E3          pec_engine   cts        +0.038    0.000     +0.100     not run   --     350,012
E4          pec_engine   route      +0.191    0.000     +0.083     2 edges   0      353,120
E5          pec_engine   route      +0.309    0.000     +0.082     1 edge    0      350,353
E5-S        pec_engine   sign-off   +0.398    0.000     +0.078     --        0      350,353
E6          pec_engine   route      +0.311    0.000     +0.085     1 edge    0      352,752
E6-S        pec_engine   sign-off   +0.346    0.000     +0.073     --        0      352,752
C1          pec_cluster  place      +0.441    0.000     -0.196     not run   --     70,480
C2          pec_cluster  place      -0.237    -0.514    -0.164     not run   --     68,976
C3          pec_cluster  cts        +0.018    0.000     +0.102     not run   --     73,253
C4          pec_cluster  groute     --        --        --         5,937     --     --
C5          pec_cluster  groute     -0.235    -0.783    +0.110     150       --     81,724
C6          pec_cluster  groute     +0.246    0.000     +0.099     137       --     81,686
C7          pec_cluster  route      +0.120    0.000     +0.084     24        0      83,548
C8          pec_cluster  final      +0.178    0.000     +0.065     24        0      85,211
C9          pec_cluster  final      +0.512    0.000     +0.108     26        0      78,943
C10         pec_cluster  final      +0.439    0.000     +0.042     26        0      79,384
C10-S       pec_cluster  sign-off   +0.534    0.000     +0.109     --        0      79,384
C11         pec_cluster  route      +0.549    0.000     +0.085     26        0      75,628
C11-S       pec_cluster  sign-off   +0.514    0.000     +0.049     --        0      75,628
E7          pec_engine   final      +0.221    0.000     +0.064     9 edges   0      356,530
E7-S        pec_engine   sign-off   +0.344    0.000     +0.071     --        0      356,530
C12         pec_cluster  final      +0.319    0.000     +0.074     13 edges  0      78,504
C12-S       pec_cluster  sign-off   +0.258    0.000     +0.090     --        0      78,504
X1          pec_engine   eco        +0.194    0.000     +0.064     --        0      360,688
X1-S        pec_engine   sign-off   +0.222    0.000     +0.070     --        0      360,688
C12X-S      pec_cluster  sign-off   +0.306    0.000     +0.090     --        0      78,504
E7-S2       pec_engine   sign-off   +0.204    0.000     +0.057     --        0      356,530
X1-S2       pec_engine   sign-off   +0.028    0.000     +0.055     --        0      360,688
C13         pec_cluster  final      +0.340    0.000     +0.062     8 edges   0      77,375
C13-S       pec_cluster  sign-off   +0.458    0.000     +0.058     --        0      77,375
C13X-S      pec_cluster  sign-off   +0.505    0.000     +0.058     --        0      77,375
C14         pec_cluster  final      +0.038    0.000     -0.010     7 edges   0      78,328
C14-S       pec_cluster  sign-off   +0.475    0.000     +0.100     --        0      78,328
X2          pec_engine   eco        +0.136    0.000     +0.062     --        0      363,842
X2-S        pec_engine   sign-off   +0.040    0.000     +0.056     --        0      363,842
C15         pec_cluster  eco        -0.223    -2.055    +0.027     --        0      95,566
C15-S       pec_cluster  sign-off   -0.549    -8.370    +0.111     --        --     95,566
X3          pec_engine   eco        +0.119    0.000     +0.063     --        0      367,409
X3-S        pec_engine   sign-off   +0.019    0.000     +0.056     --        0      367,409
C16         pec_cluster  eco        +0.335    0.000     +0.034     --        0      94,926
C16-S       pec_cluster  sign-off   +0.099    0.000     +0.111     --        --     94,926
X4          pec_engine   eco        +0.003    0.000     +0.057     --        0      369,174
X4-S        pec_engine   sign-off   +0.009    0.000     +0.056     --        0      369,174
C17         pec_cluster  eco        +0.156    0.000     +0.010     --        0      92,104
C17-S       pec_cluster  sign-off   +0.202    0.000     +0.111     --        0      92,104
X5          pec_engine   eco        +0.005    0.000     +0.057     --        0      370,236
X5-S        pec_engine   sign-off   +0.011    0.000     +0.056     --        0      370,236
C18         pec_cluster  eco        +0.166    0.000     -0.024     --        0      98,373
C18-S       pec_cluster  sign-off   +0.156    0.000     +0.079     --        0      98,373
==========  ===========  =========  ========  ========  =========  ========  =====  ==========

Runs up to detailed routing give the flow's own timing (estimated parasitics
at placement and global route, extracted at nominal RC after routing). The
rows marked S are whole sign-off runs of the row above, which extract their
own parasitics and time each corner. The overflow of C7 to C10 is counted
against the reduced capacity of the global router's layer adjustments, and
every edge in it still had free tracks. The cluster's slack is timed with the
engine's timing views, so it leaves out paths inside the engines. The flat
timing of both levels together is in record F1. E7, C12 and X1 are the
layouts of the release commit, built by ``make signoff`` from a clean
checkout (record R1); E6 to C11 are those of record S1. X1 is the thread-0
ECO on the closed engine database (``make eco``), timed on the flow's own
extraction like the final stage; its incremental global routes report their
overflow only before the router's last passes, so none is given. C12X-S is
the sign-off of the cluster layout C12 with the ECO'd engine in all four
places. Release 1.0.1 (record R2) signs off on the kit's cell Liberty
(revision 0.1.4) where the earlier rows used the reference flow's copy
(revision 0.1.3): E7-S2 and X1-S2 are the layouts E7 and X1 on it, C13 is the
cluster with the top's tree beside its registers and the engines' trunk
(record K2), and C13X-S its sign-off with the ECO'd engine. C14 is the cluster
with its clock gates beside their registers (record K3); its flow figures are
timed in the flow's own mode, in which ``scan_en`` is timed at the functional
period and the memory ports carry the offset of *pec_cluster integration*,
section 4.3. C14-S is a whole sign-off run, in which every check passed but
``record``. X2 is the refill ECO on X1's database (``make eco2``) and C15 the
refill ECO on C14's top (``make cluster-eco``), both timed on the stage's own
extraction. C15's top holds 6,510 cells against C14's 5,001. X2-S and C15-S are their sign-off runs
in the recorded runs of record R3; C15-S had not ended its DRC when the
table was written, and its hold is the worst of its timing tables. X3 and
C16 are the same stages with the engine's refill port registers (record
X3), and X3-S and C16-S their sign-off runs in the working build (record
R4); C16-S is the run of the slack, electrical and clocks checks. X4 and
C17 are the stages of release 1.2 (record X4), timed on their extraction
at sign-off's corner scales and, for the engine, with the hand-off
cluster's budgets, and X4-S and C17-S their recorded sign-off runs
(record R5). X5 and C18 are the same stages with the request-path repair
(record X5), and X5-S and C18-S their recorded sign-off runs; the hold
miss of C18's own extraction at the fast corner (-0.024 ns, on a store
path into a bank) reads +0.079 ns at sign-off (record R7).

Area is the placed standard-cell area of the level's own logic, without
macros. The cluster's area leaves out the four engines.

2. Records
==========

The runs that decided something have a record of their own.

=========  ======================================================
Record     Subject
=========  ======================================================
E1         *Engine placement on the planned floorplan*
E5         *Engine to routed GDS and sign-off*
C1         *Cluster placement around the spine*
C10        *Cluster routing and sign-off*
F1         *Flat timing across both levels*
S1         *Sign-off of both levels*
V1         *Engine views with extracted wires, not kept*
V2         *Engine views with wires, and the top balanced*
A1         *Cluster antenna, diodes in the engine*
K1         *The top's clock tree and sign-off's clocks check*
B1         *Bench: beat lost at reset entry*
B2         *Bench: refill starvation by spinning threads*
M1         *First mutant run*
M2         *Mutant runs after the directed phases*
M3         *Mutant run after the start-order and refill probes*
M4         *Engine mutant draw of the sign-off run*
T1         *Start-order lock-in of the refill banks*
X1         *Thread-0 priority ECO on the routed engine*
R1         *Release 1.0*
K2         *The top's clock tree beside its registers*
R2         *Release 1.0.1*
K3         *The top's clock skew behind the clock gates*
X2         *Refill ECO on the routed engine and top*
R3         *Release 1.1*
X3         *Port registers for the refill request*
R4         *Release 1.1, the clean checkout*
X4         *The refill grant's budgets and the ECO stages' wires*
R5         *Release 1.2, the recorded runs*
R6         *Release 1.2, the edge runs in sign-off and the clean checkout*
X5         *Request-path repair on the routed engine and top*
R7         *Release 1.3, the clean checkout*
=========  ======================================================
