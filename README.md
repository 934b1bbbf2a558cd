# topshell-pec

`pec_cluster` is the packet-engine cluster of a four-port industrial Ethernet
communications processor, built in IHP SG13G2 for 133.33 MHz (7.5 ns). Four
copies of a hardened engine (`pec_engine`), each running RV32I for eight
hardware threads with a zero-cycle thread swap, stand around a shared top. The
top holds the 8 KB control store in four banks, a refill crossbar that shares
one bank read among engines asking for the same pair, the merge of external
memory references onto the chip's memory port and the decoder of in-band
configuration packets. The design holds 16 SRAMs. Release 1.1 is the cluster
with two late ECOs: the thread-0 priority of the pick (ECO 1) and thread 0's
refill pairs ahead of other refills (ECO 2), taken as ECOs on the routed
engine, in all four places, and on the closed cluster's routed top.

![pec_cluster layout: four mirrored engines around the spine](doc/images/pec_cluster.png)

The picture is drawn by `make pictures` from the GDS of the cluster after
both ECOs (Metal1 to Metal5; the supply straps on TopMetal1 and TopMetal2
are hidden). The yellow blocks are the SRAMs: three in each engine (two
register-file SRAMs and the local memory) and the four control-store banks in
the spine.

## Release 1.1

The release commit is `10d7739`, which holds the sign-off figures of all
five configurations in `runs/signoff.csv`. A clean clone of that commit
with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release
ECO_NETLIST_JOBS=10` from 19:59 UTC on 2026-12-21 (record R4; the variable
runs ten netlist bench runs at a time where the default is eight). Every configuration ended **SIGNOFF
PASS** at the release bars, and each sign-off's `record` check found its
figures equal to the committed ones:

| configuration | what it signs off | verdict of the release run |
|---|---|---|
| `pec_engine` | the engine, closed | **SIGNOFF PASS**, 30 checks |
| `pec_cluster` | the cluster with four closed engines | **SIGNOFF PASS**, 31 checks |
| `pec_engine_eco1` | the engine after ECO 1 alone | **SIGNOFF PASS**, 31 checks |
| `pec_engine_eco` | the engine after both ECOs, the hand-off engine | **SIGNOFF PASS**, 31 checks |
| `pec_cluster_eco` | the top after ECO 2 with the ECO'd engine in all four places, the hand-off cluster | **SIGNOFF PASS**, 32 checks |

The run then passed every own check of both designs and ended with
`signoff: every step passed` (exit 0) after 154 minutes. On the closed
design: both view checks, the four-state run, scan shift through all 8
chains, flat timing, idle power, and `make clock-tree` wrote the tree's
figures. On the ECO'd design: equivalence of both ECO'd engines and of the
ECO'd top with their patched RTL, the floorplan and frozen-table checks of
all three ECO stages, `make eco-sim` (20 of 20), `make eco-netlist-sim`
(128 runs on the ECO'd netlists from eight start states each, `thread0`
and `thread0_busy` among them), `make eco-sim-units`, the port register
proof and its failing copy, both view checks, the four-state run, scan
shift, flat timing and idle power. Every figure below is from that run.

## Targets and results

Sign-off timing is in mode `func` with 5% OCV, 225 ps (setup) and 50 ps
(hold) of uncertainty, on the kit's Liberty (revision 0.1.4). All figures are
from the release run of record R4 (sign-off and the own checks), unless a
row names another run; they equal those of the recorded runs in
`runs/signoff.csv`.

| target (customer requirement) | limit | measured | check |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C | 7.5 ns | engine +0.204 ns, cluster +0.475 ns, flat +0.439 ns; ECO'd engine +0.019 ns (ECO 1 alone +0.028 ns); ECO'd cluster +0.099 ns, flat +0.021 ns (+0.098 ns across the engine's edge) | sign-off, `make flat-timing` |
| hold at the fast and slow corners | 50 ps uncertainty | engine +0.057 ns, cluster +0.100 ns, flat +0.056 ns (fast); ECO'd engine +0.056 ns, ECO'd cluster +0.111 ns, flat +0.056 ns (fast) | sign-off, `make flat-timing` |
| scan shift, mode shift | 40 ns | engine +8.76 ns, cluster +16.93 ns setup; all 8 chains shift clean, closed and ECO'd | sign-off, `make scan-sim` |
| I/O delays | memory 3.0 ns, configuration 3.75 ns | from the mean clock arrival; sdc check passes at every level | sign-off |
| throughput, bench workload, lowest start order | at least 480 MIPS | 511.1 MIPS (engine order 511.1, thread order 514.7, random phase 512.3); ECO'd 510.5 (510.5, 513.3, 512.3) | bench run `workload` |
| one ready thread per engine | 1 instruction per cycle per engine | 1.000, closed and ECO'd | bench run `lone` |
| refill loop without contention | 6 cycles or fewer | 3 cycles (`FIGURE refill_loop_cycles`) | bench run `lone` |
| thread-0 priority (ECO 1) | thread 0 never ready and not picked | `thread0_missed` 0, one engine at a time and with all four busy (137 in release 1.0.1) | ECO bench runs `thread0`, `thread0_busy`, on RTL and netlists |
| swap path slack after routing | 0.5 ns kept for the ECO | +2.049 ns after ECO 2 on the stage's extraction (+1.843 ns before, on sign-off's parasitics) | `make eco2` |
| engine outline | die at most 1,076,300 um2 | 1271.04 x 846.72 um, 1,076,215 um2 | sign-off |
| cluster outline | die at most 5,483,500 um2 | 2571.84 x 2131.92 um, 5,482,957 um2 | sign-off |
| engines 2x2, mirrored, channel | 40 um at most | R0, MY, MX, R180; 20.16 um | `make cluster-check-floorplan` |
| layers | Metal1-Metal5 signals, TopMetal1 engine grid, TopMetal2 top | as required; routing check passes | sign-off |
| static IR drop | 1.5% per level | engine 0.067%, cluster 0.062%; ECO'd engine 0.067%, ECO'd cluster 0.077% | sign-off |
| idle standard-cell power | at most 15% of full load | 2.8% (1.674 mW idle, 59.105 mW workload); ECO'd 3.0% (1.838 mW, 62.132 mW) | `make idle-power` |
| size | about 80,000 cells and 16 SRAMs as placed | 76,509 placed (4 x 17,877 + 5,001); ECO'd 82,408 (4 x 19,017 + 6,340); 16 SRAMs | sign-off |
| DRC and LVS, the kit's whole deck | clean | clean in all five configurations, the kit's extra rules included (the ECO'd cluster's DRC took 1,136 s) | sign-off |
| antenna | kit rules | clean at every level | sign-off, record A1 |
| mutants | 85% of 30, 70% of 20 | engine 97%, 95%; cluster 93%, 100%; ECO'd engine 97%, 95%; ECO'd cluster 87%, 90% | sign-off |
| line and branch coverage | -- | 100%, 100% | sign-off |
| power, bench workload, typical corner | -- | engine 37.2 mW, cluster 169.9 mW; ECO'd engine 37.4 mW, ECO'd cluster 171.5 mW | sign-off |

The top's clock tree (`make clock-tree`, sign-off's parasitics of the closed
cluster; record K3 gives the figures of release 1.0.1 beside them):

| figure | slow | typical | fast |
|---|---|---|---|
| tree buffers and inverters, clock gates | 155, 12 | 155, 12 | 155, 12 |
| tree wire, routed | 23.9 mm | 23.9 mm | 23.9 mm |
| worst register slew | 92 ps | 60 ps | 40 ps |
| top's insertion delay, least / mean / greatest | 2.401 / 2.474 / 2.522 ns | 1.490 / 1.535 / 1.558 ns | 0.988 / 1.017 / 1.043 ns |
| top's skew | 0.121 ns | 0.068 ns | 0.055 ns |
| arrival at the four engine pins | 0.859 to 0.869 ns | 0.538 to 0.544 ns | 0.359 to 0.363 ns |
| latency shared by the engine pins | 0.714 ns | 0.444 ns | 0.295 ns |
| engines' mean register arrival minus the top's | +0.040 ns | +0.068 ns | +0.067 ns |

## Closed and open

Closed in this release (records in `runs/`):

- ECO 2, thread 0's refill pairs ahead of other refills. The rules are in
  *pec_cluster interface*, section 6.3, rules 5 to 9, with the bounds that
  follow under contention; a review of the changed plan found six faults,
  each fixed and covered by a directed run (*pec_cluster design review*).
  On the patched RTL `make eco-sim` passes all 20 runs, `thread0_busy`
  included (`thread0_missed` 0, 137 in release 1.0.1), and `make
  eco-sim-units` passes the crossbar's unit bench on the patched rules.
  `make eco-netlist-sim` passed all 128 runs on the ECO'd netlists of
  the release, `thread0`, `thread0_busy` and the refill runs from eight
  start states each (record R4).
- The ECO'd cluster meets timing: the engine drives its refill request
  pins from 14 port registers that hold, cycle for cycle, the request
  that the multiplexer after both request registers shows, which `make
  eco-port-proof` proves by k-induction (*Engine ECO patches*, section
  6.4). The pins come about 0.85 ns earlier, and the top's ECO holds the
  slews of the nets it may change, keeps 0.35 ns in its extracted rounds,
  moves new registers near the clock's mean and lets go old nets that its
  wires load. Setup went from -0.549 to +0.099 ns at sign-off, flat
  timing of both levels from -0.550 to +0.021 ns (record X3).
- The engine's ECO 2 is taken on ECO 1's routed database by the layout
  tool's netlist update (`make eco2`): 604 cells added (149 from the
  update, 455 by the stage's repair, scan hop buffers and clock leaves),
  19 removed, 19 unchanged cells moved and 5 resized, against the
  update's own difference of 206 gates and 29 registers; ECO 1 added
  1,090 cells. The stage mends ECO 1's slowest path at its cause, and the
  engine signs off at +0.019 ns (records X2 and X3).
- The top's clock skew is 0.121 ns at the slow corner (0.901 ns in
  1.0.1): the clock gates stay beside their registers, and the engines'
  trunk allowance and the memory-input hold offset are derived in
  *pec_cluster integration notes*, section 4.3 (record K3).
- Each ECO has a configuration of its own: `pec_engine_eco1` (ECO 1
  alone) and `pec_engine_eco` (both), and `pec_cluster_eco` has a real
  `[frozen]` table of the top ECO's removed and moved cells.
- The kit's extra DRC rules ran clean on the tops in the release run
  (`pec_cluster` and `pec_cluster_eco`, the engines as black boxes). The
  release runs of the engines leave them out by the sign-off command's
  rule for a release of over 10,000 cells; they last ran on the engines
  in the recorded runs of the working build, on GDS written from the same
  DEF as the release run's: 862 KLayout rules, clean, in `pec_engine` on
  the closed engine, whose DEF is unchanged since release 1.0.1 (record
  R3, section 5), in `pec_engine_eco1` (record R3) and in `pec_engine_eco`
  (record R4).

Open and weak points:

- The ECO'd cluster's setup slack is +0.099 ns at sign-off, and the
  ECO'd engine's +0.019 ns; the top's part of the refill grant still takes
  3.6 to 3.9 ns where *pec_cluster integration notes* budgeted 1.875 ns,
  which the engine's port registers now pay for.
- The ECO'd cluster's mutant draw is caught at 26 of 30 (bar 26) and its
  control draw at 18 of 20. Six survivors are left: two in ECO 1's early
  free of a swap slot, one in the refill alternation of threads 1 to 7
  and one clock-gate enable in the draw of all, and in the control draw
  a stuck count bit of the turn and the flush term of thread 0's next
  valid bit in the port registers. The bench does not see that last one,
  since a request that the top grants after its withdrawal returns a pair
  that the engine drops; `make eco-port-proof-bad` is that mutant and the
  proof fails on it.
- The top's ECO adds 1,581 cells (1,020 from the netlist update, 561 by
  repair) and removes 242.
- Threads 1 to 7 have no bound at a bank that the thread 0 of other engines
  keeps busy, which the interface allows; the unit bench saw 1,011 cycles
  in its random phase. The reference model does not model ECO 2.
- The flow's own extraction is at nominal RC, while sign-off's slow corner
  takes 1.12 times the capacitance, so the flow's figures are optimistic;
  the top's paths read up to 0.35 ns slower at sign-off, which its ECO
  keeps in hand. The views use sign-off's parasitics.

## Documents

| document | file |
|---|---|
| *pec_cluster specification*: plan, floorplan, clocking, budgets, RTL freeze | `doc/plan.rst` |
| *pec_cluster interface*: ports, packets, ordering rules, thread pick, refill order | `doc/interface.rst` |
| *pec_cluster integration notes*: budgets, host and memory rules, views | `doc/integration.rst` |
| *pec_cluster reference model* and throughput figures | `doc/model.rst` |
| *pec_cluster design review*: the reviews and their findings | `doc/design_review.rst` |
| *Engine ECO patches*: both ECOs' patches, benches and stages | `eco/README.rst` |
| *Own checks* beside sign-off | `checks/README.rst` |
| run table and records | `runs/index.rst` |
| tools and the step each runs | `tools/README.rst` |

## Using the repository

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst` (every command and option that names them stands in
`tools/`), the open tools Verilator, Yosys, OpenROAD, KLayout and SymbiYosys
with Yices, and the IHP
SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks; CI runs them through `.ci/run` |
| `make sim`, `make sim-units` | every cluster bench run, and the crossbar's unit bench, on the RTL |
| `make gds` | the engine from RTL to GDS |
| `make engine-views`, `make cluster-gds` | the engine's timing views, then the top to GDS |
| `make eco`, `make eco2` | ECO 1 on the closed engine, then ECO 2 on ECO 1's engine |
| `make eco-views`, `make cluster-eco` | the ECO'd engine's views, then ECO 2 on the closed top |
| `make eco-sim`, `make eco-sim-units`, `make eco-netlist-sim` | the ECO bench on the patched RTL, the crossbar's unit bench on the patched RTL, and the ECO bench on the ECO'd netlists |
| `make eco-port-proof`, `make eco-port-proof-bad` | the proof of the engine's refill port registers, and the same proof seen to fail on a copy without a flush term |
| `make signoff` | every level to GDS with both ECOs, the sign-off command on all five configurations, the hand-off views and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views` | hand-off views of both designs into `build/views` |
| `make view-check`, `make cluster-view-check`, `make xcheck`, `make scan-sim`, `make flat-timing`, `make idle-power`, `make clock-tree` | the project's own checks and the top tree's figures |

`build/` holds every result and is never committed. Open sign-off items stand
in `signoff/pending`, the recorded sign-off figures in `runs/signoff.csv`, and
the runs that decided something in `runs/`.
