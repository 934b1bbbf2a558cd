# ------------------------------------------------------------------
# pec_cluster_eco.toml  cluster sign-off with the ECO'd engine
# ------------------------------------------------------------------

# The same locked limits and settings as the cluster's own sign-off, on
# the patched RTL and bench (built under build/ by make eco-rtl and
# make eco-bench). The top's layout is the closed cluster's; its GDS is
# merged again with the ECO'd engine (make cluster-eco-gds).
include = ["signoff/pec_cluster.limits.toml", "signoff/pec_cluster.common.toml"]
design  = "designs/pec_cluster_eco.json"

[files]
synth = "build/pec_cluster/synth/pec_cluster.v"
def   = "build/pec_cluster_eco/pec_cluster.def"
gds   = "build/pec_cluster_eco/pec_cluster.gds"

# The ECO'd engine: its GDS is the one that the engine ECO's sign-off
# judged, and report is that run. Each Liberty view comes from a session
# with one corner loaded, on the ECO'd database with its wires.
[[macro]]
name   = "pec_engine"
lef    = "build/pec_engine_eco/views/pec_engine.lef"
gds    = "build/pec_engine_eco/eco/pec_engine.gds"
lib    = { slow = "build/pec_engine_eco/views/pec_engine_slow.lib", typical = "build/pec_engine_eco/views/pec_engine_typ.lib", fast = "build/pec_engine_eco/views/pec_engine_fast.lib" }
report = "build/signoff/pec_engine_eco/report.json"

# ------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------

# No [frozen] table: the top's layout here is the closed cluster's own
# DEF, copied unchanged (make cluster-eco-gds), and the frozen check
# refuses a start that equals the final layout ("frozen.start is the
# final layout itself"). The top is frozen by being that file; only the
# engines' views and GDS change.

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# thread 0 of every engine is picked in every cycle in which it is ready
[[goal]]
figure = "bench_thread0_missed"
max    = 0
