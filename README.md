# topshell-pec

`pec_cluster` is the packet-engine cluster of a four-port industrial Ethernet
communications processor, built in IHP SG13G2 for 133.33 MHz (7.5 ns). Four
copies of a hardened engine (`pec_engine`), each running RV32I for eight
hardware threads with a zero-cycle thread swap, stand around a shared top. The
top holds the 8 KB control store in four banks, a refill crossbar that shares
one bank read among engines asking for the same pair, the merge of external
memory references onto the chip's memory port and the decoder of in-band
configuration packets. The design holds 16 SRAMs. Release 1.0.1 is the cluster
with the thread-0 priority ECO applied to the closed engine in all four
places.

![pec_cluster layout: four mirrored engines around the spine](doc/images/pec_cluster.png)

The picture is drawn by `make pictures` from the GDS of the cluster with the
ECO'd engines (Metal1 to Metal5; the supply straps on TopMetal1 and TopMetal2
are hidden). The yellow blocks are the SRAMs: three in each engine (two
register-file SRAMs and the local memory) and the four control-store banks in
the spine.

## Release 1.0.1

The release commit is `b15dc62`. It was cloned into an empty folder with an
empty build folder, and `make signoff SIGNOFF_FLAGS=--release` ran there: it
built both levels from the RTL to GDS, applied the ECO, ran the sign-off
command on all four configurations at the release bars against the figures
recorded in `runs/signoff.csv`, wrote the hand-off views and ran the
project's own checks. Record R2 in `runs/` gives the run. Every figure of
release 1.0.1 in this README comes from it; figures of release 1.0 are named
as such, and the split of the late `thread0_busy` loads comes from a trace of
that run (*Engine ECO patches*, section 5.3).

Synthesis, layout, the views, the own checks and sign-off all time with the
standard-cell Liberty of the kit in `$PDK_ROOT`, revision 0.1.4. Release 1.0
was signed off on the reference flow's copy (revision 0.1.3), whose cells are
about 2% faster at the slow corner, so its margins are not comparable one for
one (record R1, section 7).

| configuration | what it signs off | verdict at the release bars |
|---|---|---|
| `pec_engine` | the engine, closed | **SIGNOFF PASS**, 30 checks |
| `pec_cluster` | the cluster with four closed engines | **SIGNOFF PASS**, 31 checks |
| `pec_engine_eco` | the engine after the thread-0 priority ECO | **SIGNOFF PASS**, 31 checks |
| `pec_cluster_eco` | the cluster with the ECO'd engine in all four places | **SIGNOFF PASS**, 31 checks |

The project's own checks ran in the same run. On the closed design the
engine's and the cluster's views against their sign-off timing
(`make view-check`, `make cluster-view-check`: every port within 1 ps and
5 ps, against a tolerance of 20 ps), the four-state run, scan shift through all 8 chains,
flat timing of both levels and idle power pass, and `make clock-tree` wrote
the tree's figures. On the ECO'd design the equivalence proof of the ECO, its
floorplan and frozen-table checks, both view checks, the four-state run, scan
shift, flat timing and idle power pass. The ECO's bench on the patched RTL
(`make eco-sim`) passes 12 runs and fails one, `thread0_busy`, a listed miss
(below), so `make signoff` ended with `signoff: a step failed`; no other
step failed.

## Targets and results

Sign-off timing is in mode `func` with 5% OCV, 225 ps (setup) and 50 ps
(hold) of uncertainty, on the kit's Liberty (revision 0.1.4). All figures are
from the release run of record R2.

| target (customer requirement) | limit | measured | check |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C | 7.5 ns | engine +0.204 ns, cluster +0.458 ns, flat +0.439 ns; ECO'd engine +0.028 ns, cluster +0.505 ns, flat +0.028 ns | sign-off, `make flat-timing` |
| hold at the fast and slow corners | 50 ps uncertainty | engine +0.057 ns, cluster +0.058 ns, flat +0.056 ns (fast); ECO'd engine +0.055 ns, cluster +0.058 ns, flat +0.055 ns | sign-off, `make flat-timing` |
| scan shift, mode shift | 40 ns | engine +8.76 ns, cluster +16.96 ns setup; all 8 chains shift clean | sign-off, `make scan-sim` |
| I/O delays | memory 3.0 ns, configuration 3.75 ns | from the mean clock arrival; sdc check passes | sign-off |
| throughput, bench workload, lowest start order | at least 480 MIPS | 511.1 MIPS (engine order 511.1, thread order 514.7, random phase 512.3); ECO'd 512.3 | bench run `workload` |
| one ready thread per engine | 1 instruction per cycle per engine | 1.000 | bench run `lone` |
| refill loop without contention | 6 cycles or fewer | 3 cycles (`FIGURE refill_loop_cycles`) | bench run `lone` |
| thread-0 priority (ECO) | thread 0 never ready and not picked | `thread0_missed` 0 one engine at a time; 137 with all four engines busy (listed miss) | ECO bench runs `thread0`, `thread0_busy` |
| swap path slack after routing | 0.5 ns kept for the ECO | +2.062 ns after the ECO on the stage's extraction (+2.249 ns before, on sign-off's parasitics) | `make eco` |
| engine outline | die at most 1,076,300 um2 | 1271.04 x 846.72 um, 1,076,215 um2 | sign-off |
| cluster outline | die at most 5,483,500 um2 | 2571.84 x 2131.92 um, 5,482,957 um2 | sign-off |
| engines 2x2, mirrored, channel | 40 um at most | R0, MY, MX, R180; 20.16 um | `make cluster-check-floorplan` |
| layers | Metal1-Metal5 signals, TopMetal1 engine grid, TopMetal2 top | as required; routing check passes | sign-off |
| static IR drop | 1.5% per level | engine 0.067%, cluster 0.060% | sign-off |
| idle standard-cell power | at most 15% of full load | 2.8% (1.659 mW idle, 59.052 mW workload); ECO'd 2.8% (1.659 mW, 59.861 mW) | `make idle-power` |
| size | about 80,000 cells and 16 SRAMs as placed | 76,435 placed (4 x 17,877 + 4,927); ECO'd 78,655 (4 x 18,432 + 4,927); 16 SRAMs | sign-off |
| DRC and LVS, the kit's whole deck | clean | clean at every level; at the release bars the engines' DRC leaves out the kit's extra rules (a release of over 10,000 cells), and no run checked density | sign-off |
| antenna | kit rules | clean at every level | sign-off, record A1 |
| mutants | 85% of 30, 70% of 20 | engine 97%, 95%; cluster 93%, 100%; ECO'd engine 97%, 95%; ECO'd cluster's draw 90%, 100% | sign-off |
| line and branch coverage | -- | 100%, 100% | sign-off |
| power, bench workload, typical corner | -- | engine 37.2 mW, cluster 169.8 mW | sign-off |

The top's clock tree (`make clock-tree`, sign-off's parasitics; record K2 has
the figures of release 1.0 beside them):

| figure | slow | typical | fast |
|---|---|---|---|
| tree buffers and inverters, clock gates | 145, 12 | 145, 12 | 145, 12 |
| tree wire, routed | 30.6 mm | 30.6 mm | 30.6 mm |
| farthest register from its tree driver | 64 um | 64 um | 64 um |
| worst register slew | 100 ps | 67 ps | 48 ps |
| top's insertion delay, least / mean / greatest | 2.297 / 2.769 / 3.197 ns | 1.449 / 1.724 / 1.972 ns | 0.980 / 1.141 / 1.282 ns |
| top's skew | 0.901 ns | 0.523 ns | 0.302 ns |
| arrival at the four engine pins | 1.018 to 1.038 ns | 0.647 to 0.661 ns | 0.438 to 0.448 ns |
| latency shared by the engine pins | 0.867 ns | 0.552 ns | 0.373 ns |

## Closed and open

Closed in this release (records in `runs/`):

- One library revision from synthesis to sign-off: each sign-off corner takes
  the kit's cell Liberty, as the flow, the views and the own checks do. On one
  netlist and SPEF of release 1.0, the ECO'd engine's path from
  `u_request_slots.response_status_q[2]` to `u_issue.keep_thread_q[0]` reads
  +0.222 ns with revision 0.1.3 and +0.028 ns with 0.1.4, which was the
  difference between the ECO'd engine's sign-off and flat timing in 1.0
  (record R1, section 7).
- The top's clock tree stands beside its registers (farthest register 64 um
  from its driver, 542 um before), and the engines hang on one trunk whose
  delay all four share; the logic between engines is repaired as sign-off's
  mode `func` sees it. The worst flat path between engines went from +0.166 to
  +0.460 ns (K2).
- `make cluster-view-check` holds the cluster's Liberty views against its
  sign-off timing at every port, at the slow and fast corners, within 20 ps
  (*Own checks*, section 6); the views are written from sign-off's parasitics.
- The `thread0_busy` bench run times thread 0 of each engine while all four
  engines refill and configuration writes hold banks (*Engine ECO patches*,
  section 5.3). It fails; see below.
- Records R1 and X1 were read against their runs and corrected; the ECO's
  bench patch applies without offset, and `make eco-bench` stops on an offset
  or fuzz; `make -n signoff` only prints the steps.

Open and weak points:

- The `thread0_busy` run fails on the ECO'd RTL with `thread0_missed` 137 (53
  of 168 loads late; 2,439 on the frozen RTL). Thread 0 was picked as soon as
  it held its instruction, but its instruction pairs came late behind the
  refills of threads 1 to 7, other engines and configuration writes. 49 late
  loads follow a start or a taken jump, which *pec_cluster interface* section
  6.3 exempts; 4 follow a response, which it does not (*Engine ECO patches*,
  sections 4 and 5.3). The run is part of `make eco-sim` and of the own checks
  of the ECO'd design, so `make signoff` ends with a failed step. It is not in
  sign-off's bench list, which holds at most 12 runs and has 12.
- The ECO'd engine keeps +0.028 ns of setup on revision 0.1.4, on the ECO's
  path through old cells that the ECO leaves as they are (R2).
- The top's skew is 0.90 ns at the slow corner (0.62 ns in 1.0): the tree
  builder balances the branches behind clock gates against the free ones
  coarsely, and a trial of tapping the gates higher made it worse (K2).
  Sign-off's clocks check passes.
- The engines' trunk is balanced with an allowance of 0.40 ns for the routed
  tree, and the flow repairs hold at the memory inputs against an input
  0.25 ns earlier; both figures were taken from one routed layout (K2).
- The cluster with the ECO'd engines has no `[frozen]` table, because its top
  is the closed cluster's own DEF and the check refuses a start equal to the
  final layout.
- The ECO adds 1,090 cells and removes 535, with 791 of the added from timing
  repair; the layout runner's own ECO command found a change of 86 gates but
  moved old cells, and was not used (X1).
- The flow's own extraction is at nominal RC, while sign-off's slow corner
  takes 1.12 times the capacitance, so the flow's figures are optimistic; the
  views use sign-off's parasitics.
- The four surviving mutants change clock power only (M3, M4).

## Documents

| document | file |
|---|---|
| *pec_cluster specification*: plan, floorplan, clocking, budgets, RTL freeze | `doc/plan.rst` |
| *pec_cluster interface*: ports, packets, ordering rules, thread pick | `doc/interface.rst` |
| *pec_cluster integration notes*: budgets, host and memory rules, views | `doc/integration.rst` |
| *pec_cluster reference model* and throughput figures | `doc/model.rst` |
| *pec_cluster design review*: three reviews and their findings | `doc/design_review.rst` |
| *Engine ECO patches*: the thread-0 priority patches | `eco/README.rst` |
| *Own checks* beside sign-off | `checks/README.rst` |
| run table and records | `runs/index.rst` |
| tools and the step each runs | `tools/README.rst` |

## Using the repository

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst` (every command and option that names them stands in
`tools/`), the open tools Verilator, Yosys, OpenROAD and KLayout, and the IHP
SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks; CI runs them through `.ci/run` |
| `make sim`, `make sim-units` | every cluster bench run, and the crossbar's unit bench, on the RTL |
| `make gds` | the engine from RTL to GDS |
| `make engine-views`, `make cluster-gds` | the engine's timing views, then the top to GDS |
| `make eco`, `make eco-sim` | the thread-0 priority ECO on the closed engine, and the bench on the patched RTL |
| `make signoff` | every level to GDS with the ECO, the sign-off command on all four configurations, the hand-off views and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views` | hand-off views of both designs into `build/views` |
| `make view-check`, `make cluster-view-check`, `make xcheck`, `make scan-sim`, `make flat-timing`, `make idle-power`, `make clock-tree` | the project's own checks and the top tree's figures |

`build/` holds every result and is never committed. Open sign-off items stand
in `signoff/pending`, the recorded sign-off figures in `runs/signoff.csv`, and
the runs that decided something in `runs/`.
