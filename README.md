# topshell-pec

`pec_cluster` is the packet-engine cluster of a four-port industrial Ethernet
communications processor, built in IHP SG13G2 for 133.33 MHz (7.5 ns). Four
copies of a hardened engine (`pec_engine`), each running RV32I for eight
hardware threads with a zero-cycle thread swap, stand around a shared top. The
top holds the 8 KB control store in four banks, a 4x4 refill crossbar, the
merge of external memory references onto the chip's memory port and the
decoder of in-band configuration packets. The design holds 16 SRAMs.

![pec_cluster layout: four mirrored engines around the spine](doc/images/pec_cluster.png)

The picture is drawn from the routed GDS by `make pictures` (Metal1 to Metal5;
the supply straps on TopMetal1 and TopMetal2 are hidden).

## Status

The RTL is frozen (commit `8d58e7f`, the fair refill order). Both levels are
routed to GDS and have a whole sign-off run, made from commit `e4403aa` and
recorded in `runs/signoff.csv`:

- `pec_engine`: **SIGNOFF PASS**, every check passed.
- `pec_cluster`: **not signed off**. 29 checks passed and the antenna check
  failed on two nets at the engines' `fill_rsp_data[61]` inputs (ratio 238 and
  242 against 200, on Metal2), which stand in `signoff/pending` with their
  cause. The cluster's run is therefore FAIL, and OPEN once that row is
  listed.
- The project's own checks (flat timing of both levels, scan shift through
  all eight chains, the four-state run and idle power) pass on sign-off's
  netlists and parasitics.

The figures below come from those runs (record S1 in `runs/`) unless a row
names another source.

Open items, besides the cluster's antenna row:

- The engine's Liberty views are written after an extraction that the timer
  does not read (the layout runner takes extracted wires into timing only when
  asked), so they hold no wire delay inside the engine. The cluster's own
  sign-off, which times the engines by these views, is therefore optimistic at
  the boundary. The flat timing of both levels, which reads every wire, passes
  with +0.248 ns. A rebuild with wire-aware views was tried and not kept
  (record V1), because it moved flat hold on the configuration ports to
  -0.141 ns; the fix of the views and the port balance remain open.
- The mutant check catches 26 of 30 mutants over all modules, exactly at its
  bar, so another draw can fail it. The five survivors change no value at the
  ports (record M2).
- The thread-0 priority ECO has not been started.

## Targets and results

| target (customer requirement) | limit | measured | source |
|---|---|---|---|
| clock, mode func | 7.5 ns, setup at slow 1.08 V 125 C with 5% OCV and 225 ps | engine +0.346 ns, cluster +0.514 ns, flat +0.248 ns | sign-off S1, `make flat-timing` |
| hold | slow and fast corners, 50 ps | engine +0.073 ns, cluster +0.049 ns, flat +0.014 ns (fast) | S1 |
| scan shift, mode shift | 40 ns | engine +8.72 ns, cluster +17.05 ns setup; chains shift clean | S1, `make scan-sim` |
| I/O delays | memory 3.0 ns, configuration 3.75 ns | set from the mean clock arrival; sdc check passes | S1 |
| throughput, bench workload | at least 480 MIPS | 496.1 MIPS (RTL and both netlists) | bench run `workload` |
| one ready thread per engine | 4 instructions per cycle | 1.000 per engine | bench run `lone` |
| refill loop without contention | 6 cycles or fewer | 3 cycles | *pec_cluster specification*, section 7 |
| swap path slack after routing | 0.5 ns kept for the ECO | +2.29 ns (+1.79 ns with the 0.5 ns counted as uncertainty) | engine flow report, run E6 |
| engine outline | 1.5:1 at 52% starting utilization | 1261.44 x 839.16 um core (1.503:1), 52.11% | run E6 |
| engines 2x2, mirrored, channel | 40 um at most | R0, MY, MX, R180; 20.16 um | `make cluster-check-floorplan` |
| layers | Metal1-Metal5 signals, TopMetal1 engine grid, TopMetal2 top | as required; routing check passes | S1 |
| static IR drop | 1.5% per level (3% per rail) | engine 0.052%, cluster 0.053% | S1 |
| idle standard-cell power | at most 15% of full load | 2.5% (1.477 mW idle, 58.623 mW workload, typical corner) | `make idle-power` |
| size | about 80,000 cells and 16 SRAMs as placed | 74,713 placed cells (4 x 17,482 + 4,785), 16 SRAMs | S1 |
| DRC and LVS | clean | clean at both levels | S1 |
| antenna | kit rules | engine clean; cluster 2 nets over the ratio | S1, open |

## Documents

| document | file |
|---|---|
| *pec_cluster specification*: plan, floorplan, clocking, budgets | `doc/plan.rst` |
| *pec_cluster interface*: ports, packets, ordering rules | `doc/interface.rst` |
| *pec_cluster integration notes* | `doc/integration.rst` |
| *pec_cluster reference model* and throughput figures | `doc/model.rst` |
| *pec_cluster design review* | `doc/design_review.rst` |
| the project's own checks | `checks/README.rst` |
| run table and records | `runs/index.rst` |
| tools and the step each runs | `tools/README.rst` |

## Using the repository

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst` (every command
and option that names them stands in `tools/`), the open tools Verilator,
Yosys, OpenROAD and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks; CI runs them through `.ci/run` |
| `make sim` | every testbench run on the RTL |
| `make gds` | the engine from RTL to GDS |
| `make engine-views`, `make cluster-gds` | the engine's timing views, then the top to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each level and the project's own checks |
| `make xcheck`, `make scan-sim`, `make flat-timing`, `make idle-power` | the project's own checks |

`build/` holds every result and is never committed. Open items stand in
`signoff/pending`, the recorded sign-off figures in `runs/signoff.csv`, and the
runs that decided something in `runs/`.
