# topshell-pec

`pec_cluster` is the packet-engine cluster of a four-port industrial Ethernet
communications processor, built in IHP SG13G2 for 133.33 MHz (7.5 ns). Four
copies of a hardened engine (`pec_engine`), each running RV32I for eight
hardware threads with a zero-cycle thread swap, stand around a shared top. The
top holds the 8 KB control store in four banks, a refill crossbar that shares
one bank read among engines asking for the same pair, the merge of external
memory references onto the chip's memory port and the decoder of in-band
configuration packets. The design holds 16 SRAMs. Release 1.3 is the cluster
with its late ECOs, taken on the routed engine, in all four places, and on
the closed cluster's routed top: the thread-0 priority of the pick (ECO 1),
thread 0's refill pairs ahead of other refills (ECO 2) and the request-path
repair, which serves an engine's waiting external requests by round robin
and takes a response only for a request that has transferred at the memory
port. The last two share the second ECO stage of each level.

![pec_cluster layout: four mirrored engines around the spine](doc/images/pec_cluster.png)

The picture is drawn by `make pictures` from the GDS of the hand-off cluster
of release 1.3 (Metal1 to Metal5; the supply straps on TopMetal1
and TopMetal2 are hidden). The yellow blocks are the SRAMs: three in each
engine (two register-file SRAMs and the local memory) and the four
control-store banks in the spine.

## Release 1.3

Release 1.3 is commit `b3e424b`, which holds the sign-off figures of all
five configurations in `runs/signoff.csv`. A clean clone of that commit
ran `make signoff SIGNOFF_FLAGS=--release ECO_NETLIST_JOBS=12` with an
empty build folder from 00:15 to 01:51 UTC on 2026-12-23 (record R7),
and `make` ended with `signoff: every step passed` and exit 0. The
figures below come from that run; in each configuration sign-off's
`record` check found them equal to those of `runs/signoff.csv`.

| configuration | what it signs off | clean checkout, release bars |
|---|---|---|
| `pec_engine` | the engine, closed | **SIGNOFF PASS**, 30 checks, `record` passed |
| `pec_cluster` | the cluster with four closed engines | **SIGNOFF PASS**, 31 checks, `record` passed |
| `pec_engine_eco1` | the engine after ECO 1 alone | **SIGNOFF PASS**, 31 checks, `record` passed |
| `pec_engine_eco` | the engine after ECO 1, ECO 2 and the request-path repair, the hand-off engine | **SIGNOFF PASS**, 31 checks, `record` passed |
| `pec_cluster_eco` | the top after ECO 2 and the request-path repair with the ECO'd engine in all four places, the hand-off cluster | **SIGNOFF PASS**, 32 checks, `record` passed |

The closed engine, the closed cluster and ECO 1's engine are the layouts
of release 1.2; their RTL (`rtl/`) still picks the lowest waiting request
slot first and takes stray responses, which the patches of the hand-off
design mend (*Engine ECO patches*, section 9). Both repairs are ECOs on
the routed databases, so no layout was made anew and every earlier ECO
script and patch still runs in the flow. Every own check of both designs
passed in that run: the ECO bench 26 of 26 runs on the patched RTL, 208
runs on the ECO'd netlists, equivalence of the three ECO stages, the
frozen and floorplan checks, `make eco-request-before` and the checks
that record R7 lists.

## Targets and results

Sign-off timing is in mode `func` with 5% OCV, 225 ps (setup) and 50 ps
(hold) of uncertainty, on the kit's Liberty (revision 0.1.4). The figures
are from the clean checkout of record R7, unless a row names another run.

| target (customer requirement) | limit | measured | check |
|---|---|---|---|
| clock, setup at slow 1.08 V 125 C | 7.5 ns | engine +0.204 ns, cluster +0.475 ns, flat +0.439 ns; ECO'd engine +0.011 ns (ECO 1 alone +0.028 ns); ECO'd cluster +0.156 ns, flat +0.122 ns (+0.263 ns across the engine's edge) | sign-off, `make flat-timing` |
| hold at the fast and slow corners | 50 ps uncertainty | engine +0.057 ns, cluster +0.100 ns, flat +0.056 ns (fast); ECO'd engine +0.056 ns, ECO'd cluster +0.079 ns, flat +0.056 ns (fast) | sign-off, `make flat-timing` |
| engine port budgets in the assembly | every port within the engine's sign-off constraints | closed: worst +0.081 ns setup, +0.025 ns hold; hand-off: +0.038 ns setup (`fill_req_thread`), +0.021 ns hold | `make flat-timing` |
| scan shift, mode shift | 40 ns | engine +7.62 ns, cluster +16.93 ns setup; ECO'd engine +5.05 ns, ECO'd cluster +16.89 ns; all 8 chains shift clean, closed and ECO'd | sign-off, `make scan-sim` |
| I/O delays | memory 3.0 ns, configuration 3.75 ns | from the mean clock arrival; sdc check passes at every level | sign-off |
| throughput, bench workload, lowest start order | at least 480 MIPS | 511.1 MIPS (engine order 511.1, thread order 514.7, random phase 512.3); ECO'd 510.5 (510.5, 513.3, 512.3) | bench run `workload` |
| one ready thread per engine, without bank contention | 1 instruction per cycle per engine | 1.000, closed and ECO'd | bench run `lone` |
| refill loop without contention | 6 cycles or fewer | 3 cycles (`FIGURE refill_loop_cycles`) | bench run `lone` |
| thread-0 priority (ECO 1) | thread 0 never ready and not picked | `thread0_missed` 0, one engine at a time and with all four busy (137 in release 1.0.1) | ECO bench runs `thread0`, `thread0_busy`, on RTL and netlists |
| external requests of one engine's threads (interface, section 8) | a waiting request leaves after at most seven others of its engine | every thread transfers; lowest share 0.992 of an eighth, 7 other transfers between two of a thread's own in all three settings | ECO bench run `request_turns`, on RTL and netlists; fails on the design without the repair (`make eco-request-before`) |
| responses (interface, section 3.4) | taken only for a request that has transferred | 12 of 12 strays dropped, status 0 and error, from two edges before the load is first at the port to its transfer edge | ECO bench run `stray_response`, on RTL and netlists; fails on the design without the repair (`make eco-request-before`) |
| swap path slack after routing | 0.5 ns kept for the ECO | +1.815 ns after the second engine stage on its extraction at sign-off's scales (+1.843 ns before, on sign-off's parasitics) | `make eco2` |
| engine outline | die at most 1,076,300 um2 | 1271.04 x 846.72 um, 1,076,215 um2 | sign-off |
| cluster outline | die at most 5,483,500 um2 | 2571.84 x 2131.92 um, 5,482,957 um2 | sign-off |
| engines 2x2, mirrored, channel | 40 um at most | R0, MY, MX, R180; 20.16 um | `make cluster-check-floorplan` |
| layers | Metal1-Metal5 signals, TopMetal1 engine grid, TopMetal2 top | as required; routing check passes | sign-off |
| static IR drop | 1.5% per level | engine 0.067%, cluster 0.062%; ECO'd engine 0.068%, ECO'd cluster 0.072% | sign-off |
| idle standard-cell power | at most 15% of full load | 2.8% (1.674 mW idle, 59.105 mW workload); ECO'd 4.0% (2.498 mW idle, 63.191 mW workload; 1.752 mW in release 1.2; the repair's 38 registers run on the top's ungated clock, 32 of them on leaves up to 0.93 mm away) | `make idle-power` |
| size | about 80,000 cells and 16 SRAMs as placed | 76,509 placed (4 x 17,877 + 5,001); ECO'd 83,781 (4 x 19,250 + 6,781); 16 SRAMs | sign-off, the stages' `summary.rpt` |
| DRC and LVS, the kit's whole deck | clean | clean in all five configurations; at the release bars the engine runs leave out the kit's extra rules (over 10,000 cells), and DRC-only runs with them (862 rules) passed on all three engine GDS of the clean checkout (record R7, section 3); density is not checked | sign-off |
| antenna | kit rules | clean at every level | sign-off, record A1 |
| mutants | 85% of 30, 70% of 20 | engine 97%, 95%; cluster 93%, 100%; ECO'd engine 97%, 95%; ECO'd cluster 97%, 95% (survivors 15 and 94, *Engine ECO patches*, section 7.7) | sign-off; `make gate-idle`, `make eco-gate-idle` for mutant 15 |
| line and branch coverage | -- | 100%, 100% | sign-off |
| power, bench workload, typical corner | -- | engine 37.1 mW, cluster 169.8 mW; ECO'd engine 37.5 mW, ECO'd cluster 172.6 mW | sign-off |

The top's clock tree of the closed cluster, whose layout is unchanged
since release 1.0.1, is given by `make clock-tree` (record K3): 0.121 ns of
skew at the slow corner, 0.068 ns typical and 0.055 ns fast, 92 ps of
worst register slew at the slow corner.

## Closed and open

Closed in this release (records in `runs/`):

- The request path. Each engine serves its waiting external requests by
  round robin from the thread after the one that last entered its output
  register, and the top takes a response only for a tag whose request has
  transferred at the memory port; it sees the transfer from its request
  register's valid bit and tag, so `mem_req_ready` gains no load
  (`eco/engine_request_round_robin.patch`, `eco/cluster_rsp_outstanding.patch`,
  *Engine ECO patches*, section 9). The runs `request_turns` and
  `stray_response` pass on the patched RTL and on the ECO'd netlists, and
  `make eco-request-before` shows both failing on release 1.2's design.
  Every earlier bench run keeps its figures.
- The hand-off engine takes `mem_req_ready` at 55% of the period instead
  of 60%: the closed cluster brings the ready to the engines 0.736 ns
  ahead of 60% at the slow corner, and the round robin needs that time
  behind the ready's routed buffer tree (record X5). The top ECO stage
  moves only new registers on port paths to a leaf near the clock mean.
- The interface states the ports at power-up, a held start under an error
  status, responses in reset entry and the outstanding rule; the
  specification states the lone-thread rate without bank contention.

Closed in release 1.2 and still holding:

- The refill port between the levels is budgeted from the layouts. The
  top's part of the refill grant takes 3.46 ns in the closed top and about
  4 ns in the hand-off top (record X4, section 1), against the 1.875 ns
  that the plan gave it; the class, rotation and store-yield terms of
  thread 0 are the logic that the interface's rules ask for. Each engine
  sign-off now carries the loads and shares that its top needs on the
  request outputs (`constraints/pec_engine_assembly.sdc`,
  `constraints/pec_engine_shares.sdc`, *pec_cluster integration notes*,
  section 4.2.1), and `make flat-timing` holds every engine port of both
  assemblies to them. It failed on release 1.1's hand-off cluster (60 port
  times, worst -1.579 ns) and passes on release 1.2's.
- The ECOs of the refill grant: the top stage takes 45 spare hold delay
  cells off the banks' shared address nets (1.70 ns of them on the worst
  address path of release 1.1), the engine stage sizes up the ten
  `fill_req_addr` port buffers for the hand-off top's 0.32 pF, and the top
  stage sizes up clock leaves that new registers slow past 0.20 ns (one
  run broke sign-off's clock slew limit so; none needed it in the
  committed run).
- Both ECO stages time their extracted rounds at sign-off's corner scales
  (slow 1.12, fast 0.88 on the capacitance); `make eco-rc-table` derived
  what they keep from sign-off's 100 worst endpoints (record X4, section
  5). In stages of several corners the engine's budgets count from the
  slow corner's mean clock arrival, as sign-off counts them.
- Design review R3-2 (`store_shared`), R3-4 (the port budget check) and
  R3-7 (the top's 24 unread thread flops taken out, `cluster_rsp_thread.patch`)
  are closed. The reference model models ECO 2 and reproduces every bench
  figure of the three designs (*pec_cluster reference model*, section 6).
- Release 1.1's surviving mutants of the ECO'd cluster: the sign-off run
  `local_refill0` now also holds the samples of `refill0_edges` and the
  rounds of `refill0_withdraw`, and sign-off's draw catches 29 of 30 and
  19 of 20 (mutants 2, 23, 26 and 106 by `local_refill0`; *Engine ECO
  patches*, section 7.7). Mutant 15 (engine 2's root clock gate held open
  after reset) changes no port; the root gate check `make gate-idle` /
  `make eco-gate-idle` counts each engine's gated clock in the idle run and
  fails when the gate's reset term is inverted, as its failing copies
  `gate-idle-bad` / `eco-gate-idle-bad` show (*Own checks*, section 9).
- A clean checkout of the release commit ran every sign-off and every own
  check (record R7 for this release).

Open and weak points:

- The refill port's split is thin: on `fill_req_addr` the ECO'd engine
  keeps +0.011 ns at its sign-off and the hand-off top +0.099 ns of its
  side, and `fill_req_thread` +0.038 ns there; a budget cannot share the
  levels' common clock path and holds the engine to the largest load of
  its four places.
- The top's part of the grant is not back within 1.875 ns; that would take a
  register on the top's side and a fourth cycle of the refill loop.
- Mutant 94 of the ECO'd cluster's draw (the flush term of thread 0's
  next valid bit stuck for `fill_req_ready` high, which matters only when
  thread 0 is flushed in a turn of threads 1 to 7) survives: no run and no
  probed variant brought a flush into a turn cycle, and no proof was made
  that the two cannot meet (*Engine ECO patches*, section 7.7).
- Mutant 15 is seen only by the project's root gate check, which reads the
  gated clocks by hierarchical name and cannot run in sign-off's bench, so
  sign-off's figure still counts it as a survivor. The check covers the
  idle run after reset only, not the gate closing again after threads have
  run and parked.
- Threads 1 to 7 have no bound in cycles at a bank that other engines'
  thread 0 keeps busy; the interface says why (section 6.3), and the unit
  bench saw 1,011 cycles.
- ECO 1's stage keeps its nominal extraction, so that the database that
  ECO 2 starts from and `pec_engine_eco1` signs off stays as it is.
- The flow's stage sessions of several corners time an output's reference
  register on its early clock where sign-off takes the late one (0.14 ns on
  the ECO'd engine); the engine stage gives the request outputs a share
  that allows for it.
- The request path's frozen form stays in `rtl/`: the closed engine and
  cluster, which `pec_engine` and `pec_cluster` sign off, pick the lowest
  waiting slot first and take stray responses. Only the hand-off design
  holds the repair.
- Sign-off's bench list holds twelve runs, all taken, so neither
  `request_turns` nor `stray_response` is in sign-off's bench or mutant
  draw; they run in `make eco-sim`, `make eco-netlist-sim` and CI. A
  mutant of the outstanding bits that takes strays would pass sign-off's
  runs, which present no stray.
- `request_turns` bounds the other transfers between two of a thread's own
  from the bench's latencies (22, 57 and 26 in its three settings), not
  the seven of the rule, which counts from the request's entry into its
  slot and is not seen at the ports; an unfair pick with gaps under that
  bound would pass. `stray_response` covers one tag, one hold of six
  edges and one word.
- The top counts a transfer from its request register, which relies on a
  tag not being presented again before its response; the bench checks
  that on every request, and no proof was made. A response to a request
  that transferred at edge A+2 of a reset entry is dropped.
- The engine's ready budget moved 0.375 ns from the top to the engine; the
  hand-off top keeps +0.207 ns on it in `make flat-timing`.
- The hand-off top's clock slew peaks at 143.27 ps at the typical corner
  (150 ps allowed), on a moved outstanding-tag register.

## Documents

| document | file |
|---|---|
| *pec_cluster specification*: plan, floorplan, clocking, budgets, RTL freeze | `doc/plan.rst` |
| *pec_cluster interface*: ports, packets, ordering rules, thread pick, refill order | `doc/interface.rst` |
| *pec_cluster integration notes*: budgets, host and memory rules, views | `doc/integration.rst` |
| *pec_cluster reference model* and throughput figures | `doc/model.rst` |
| *pec_cluster design review*: the reviews and their findings | `doc/design_review.rst` |
| *Engine ECO patches*: the ECOs' patches, benches and stages | `eco/README.rst` |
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
| `make gate-idle`, `make gate-idle-bad`, `make eco-gate-idle`, `make eco-gate-idle-bad` | the idle run with every engine's gated clock counted on the frozen and patched RTL, and the same seen to fail on copies whose root gate enable has its reset term inverted |
| `make eco-port-proof`, `make eco-port-proof-bad` | the proof of the engine's refill port registers, and the same proof seen to fail on a copy without a flush term |
| `make eco-rc-table`, `make eco-paths` | both ECO'd levels timed on the stages' wires against sign-off's, and the refill paths of both tops split into cells and wires (record X4) |
| `make signoff` | every level to GDS with both ECOs, the sign-off command on all five configurations, the hand-off views and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views` | hand-off views of both designs into `build/views` |
| `make view-check`, `make cluster-view-check`, `make xcheck`, `make scan-sim`, `make flat-timing`, `make idle-power`, `make clock-tree` | the project's own checks (flat timing with every engine port held to the engine's sign-off constraints) and the top tree's figures |

`build/` holds every result and is never committed. Open sign-off items stand
in `signoff/pending`, the recorded sign-off figures in `runs/signoff.csv`, and
the runs that decided something in `runs/`.
