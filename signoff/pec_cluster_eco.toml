# ------------------------------------------------------------------
# pec_cluster_eco.toml  cluster sign-off after the ECOs
# ------------------------------------------------------------------

# The same locked limits and settings as the cluster's own sign-off, on
# the RTL with every patch and the patched bench (built under build/ by
# make eco-rtl and make eco-bench), and on the top after its refill ECO
# (make cluster-eco), which holds the ECO'd engines. The [frozen] table
# is generated from the top ECO stage's list of changes, against the
# closed top's DEF.
include = ["signoff/pec_cluster.limits.toml", "signoff/pec_cluster.common.toml",
           "signoff/pec_cluster_eco.frozen.toml"]
design  = "designs/pec_cluster_eco.json"

[files]
synth = "build/pec_cluster_eco/synth/pec_cluster.v"
def   = "build/pec_cluster_eco/final/pec_cluster.def"
gds   = "build/pec_cluster_eco/final/pec_cluster.gds"

# The ECO'd engine: its GDS is the one that the engine ECO's sign-off
# judged, and report is that run. Each Liberty view comes from a session
# with one corner loaded, on the ECO'd database with its wires.
[[macro]]
name   = "pec_engine"
lef    = "build/pec_engine_eco2/views/pec_engine.lef"
gds    = "build/pec_engine_eco2/eco/pec_engine.gds"
lib    = { slow = "build/pec_engine_eco2/views/pec_engine_slow.lib", typical = "build/pec_engine_eco2/views/pec_engine_typ.lib", fast = "build/pec_engine_eco2/views/pec_engine_fast.lib" }
report = "build/signoff/pec_engine_eco/report.json"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# thread 0 of every engine is picked in every cycle in which it is ready
[[goal]]
figure = "bench_thread0_missed"
max    = 0
