# topshell-pec

`pec_cluster` is the packet-engine cluster of a four-port industrial Ethernet
communications processor, built in IHP SG13G2 for 133.33 MHz (7.5 ns). Four
copies of a hardened engine (`pec_engine`), each running RV32I for eight
hardware threads with a zero-cycle thread swap, stand around a shared top. The
top holds the 8 KB control store in four banks, a refill crossbar that shares
one bank read among engines asking for the same pair, the merge of external
memory references onto the chip's memory port and the decoder of in-band
configuration packets. The design holds 16 SRAMs. Release 1.0 is the cluster
with the thread-0 priority ECO applied to the closed engine in all four
places.

![pec_cluster layout: four mirrored engines around the spine](doc/images/pec_cluster.png)

The picture is drawn by `make pictures` from the GDS of the cluster with the
ECO'd engines (Metal1 to Metal5; the supply straps on TopMetal1 and TopMetal2
are hidden). The yellow blocks are the SRAMs: two in each engine, the four
control-store banks in the spine.

## Release 1.0

The release commit is `5cf1834`. `make signoff SIGNOFF_FLAGS=--record` ran
on a clean checkout of it (build folder empty), and then each configuration
ran again at the release bars (`signoff run ... --release`); record R1 in
`runs/` gives the run. The engine and the cluster of record are closed:

| configuration | what it signs off | verdict at the release bars |
|---|---|---|
| `pec_engine` | the engine, closed | **SIGNOFF PASS**, 30 checks |
| `pec_cluster` | the cluster with four closed engines | **SIGNOFF PASS**, 31 checks |
| `pec_engine_eco` | the engine after the thread-0 priority ECO | **SIGNOFF PASS**, 31 checks |
| `pec_cluster_eco` | the cluster with the ECO'd engine in all four places | **SIGNOFF PASS**, 31 checks |

The closed levels come from a clean checkout of `5cf1834`. That run found two
faults in the ECO's part: the ECO'd engine's views gave a minimum period of
7.54 ns, and the frozen check refused the reassembled cluster's start file.
Both were fixed in `84169bf` and `24773df`, which change no file that the
closed levels are built from; the ECO'd configurations were then signed off
at `24773df` in a working build whose closed layouts equal the clean run's
(R1, section 1). The cluster with
the ECO'd engines has no `[frozen]` table, because its top is the closed
cluster's own DEF and the check refuses a start equal to the final layout.

The project's own checks (the engine views against the engine's timing, the
four-state run, scan shift through every chain, flat timing of both levels,
idle power, and for the ECO its equivalence proof, floorplan and scan checks,
frozen table and the bench on the patch) pass on the closed and on the ECO'd
layouts (R1).

## Targets and results

Figures come from the runs of record R1: the closed levels from the clean
run of commit `5cf1834`, the ECO'd ones from commit `24773df`, as R1 says.
Sign-off timing is in mode `func` with 5% OCV, 225 ps (setup) and 50 ps
(hold) of uncertainty.

| target (customer requirement) | limit | measured | run |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C | 7.5 ns | engine +0.344 ns, cluster +0.258 ns, flat +0.166 ns; ECO'd engine +0.222 ns, cluster +0.306 ns, flat +0.028 ns | R1, `make flat-timing` |
| hold at the fast and slow corners | 50 ps uncertainty | engine +0.071 ns, cluster +0.090 ns, flat +0.056 ns (fast); ECO'd engine +0.070 ns, cluster +0.090 ns, flat +0.055 ns | R1 |
| scan shift, mode shift | 40 ns | engine +8.76 ns, cluster +16.59 ns setup; all 8 chains shift clean | R1, `make scan-sim` |
| I/O delays | memory 3.0 ns, configuration 3.75 ns | from the mean clock arrival; sdc check passes | R1 |
| throughput, bench workload, lowest start order | at least 480 MIPS | 511.1 MIPS (engine order 511.1, thread order 514.7, random phase 512.3); ECO'd 512.3 | R1, bench run `workload` |
| one ready thread per engine | 1 instruction per cycle per engine | 1.000 | R1, bench run `lone` |
| refill loop without contention | 6 cycles or fewer | 3 cycles (`FIGURE refill_loop_cycles`) | R1, bench run `lone` |
| thread-0 priority (ECO) | thread 0 never ready and not picked | `thread0_missed` 0 | R1, ECO bench run `thread0` |
| swap path slack after routing | 0.5 ns kept for the ECO | +2.436 ns before, +2.062 ns after the ECO (flow's extraction) | X1 |
| engine outline | die at most 1,076,300 um2 | 1271.04 x 846.72 um, 1,076,215 um2 | R1 |
| cluster outline | die at most 5,483,500 um2 | 2571.84 x 2131.92 um, 5,482,957 um2 | R1 |
| engines 2x2, mirrored, channel | 40 um at most | R0, MY, MX, R180; 20.16 um | `make cluster-check-floorplan` |
| layers | Metal1-Metal5 signals, TopMetal1 engine grid, TopMetal2 top | as required; routing check passes | R1 |
| static IR drop | 1.5% per level | engine 0.066%, cluster 0.062% | R1 |
| idle standard-cell power | at most 15% of full load | 3.1% (1.834 mW idle, 59.277 mW workload); ECO'd 3.1% (1.834 mW, 60.087 mW) | R1, `make idle-power` |
| size | about 80,000 cells and 16 SRAMs as placed | 76,495 placed (4 x 17,877 + 4,987); ECO'd 78,715 (4 x 18,432 + 4,987); 16 SRAMs | R1 |
| DRC and LVS, the kit's whole deck | clean | clean at every level | R1 |
| antenna | kit rules | clean at every level | R1, record A1 |
| mutants | 85% of 30, 70% of 20 | engine 97%, 95%; cluster 93%, 100%; ECO'd cluster's draw 90%, 100% | R1 |
| line and branch coverage | -- | 100%, 100% | R1 |
| power, bench workload, typical corner | -- | engine 36.9 mW, cluster 169.0 mW | R1 |

## Closed and open

Closed in this release (records in `runs/`):

- Throughput no longer depends on the start order: a bank read is shared with
  the engines right behind the round-robin winner that ask for the same pair
  (T1; the third review, R3-1 to R3-7 in *pec_cluster design review*, with
  the tests it asked for).
- The engine views carry the engine's wires, from sign-off's parasitics, and
  `make view-check` holds them against the engine's own timing (V2); the top's
  tree is balanced to the engines' mean register latency (V2).
- The cluster's antenna misses, by a diode at every engine input (A1).
- The top's clock slew and port skew (K1).
- Mutant survivors have tests or written arguments (M3, M4).
- The thread-0 priority ECO on the closed engine, with its patch, bench run,
  equivalence proof and frozen check (X1).

Open and weak points:

- The cluster's Liberty views of release 1.0 were written from the flow's own
  extraction and miss the cluster's sign-off timing by up to 0.28 ns. They are
  now written from sign-off's parasitics, and `make cluster-view-check` holds
  them within 20 ps of it (*pec_cluster integration notes*, section 9;
  *Own checks*, section 6).
- The top's tree builder keeps its cells off the placement regions, so some
  leaves drive spine registers from 300 to 600 um away; this costs wire and
  clock power. A trial that lifted the regions broke flat hold (K1).
- The ECO adds 1,090 cells and removes 535, with 791 of the added from timing
  repair; the layout runner's own ECO command found a change of 86 gates but
  moved old cells, and was not used (X1).
- The flow's own extraction reads 40 to 70 ps faster than sign-off's (V2), so
  the flow's figures are optimistic; the views use sign-off's.
- Flat hold at the fast corner has +0.056 ns, inside an engine (R1).
- The four surviving mutants change clock power only (M3, M4).
- The `thread0` bench run times one engine at a time. The `thread0_busy` run
  times the same events while all four engines refill and configuration
  writes hold banks, and fails with 137 cycles late on the ECO'd RTL (2,439
  frozen). Thread 0 was picked as soon as it held its instruction, but its
  pairs came late, which the interface does not exempt for a load after a
  response (*Engine ECO patches*, sections 4 and 5.3).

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
| `make view-check`, `make cluster-view-check`, `make xcheck`, `make scan-sim`, `make flat-timing`, `make idle-power` | the project's own checks |

`build/` holds every result and is never committed. Open sign-off items stand
in `signoff/pending`, the recorded sign-off figures in `runs/signoff.csv`, and
the runs that decided something in `runs/`.
