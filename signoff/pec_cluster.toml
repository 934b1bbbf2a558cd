# ------------------------------------------------------------------
# pec_cluster.toml  cluster top sign-off
# ------------------------------------------------------------------

include = ["signoff/pec_cluster.limits.toml", "signoff/pec_cluster.common.toml"]
design   = "design.json"

[files]
synth = "build/pec_cluster/synth/pec_cluster.v"
def   = "build/pec_cluster/final/pec_cluster.def"
gds   = "build/pec_cluster/final/pec_cluster.gds"

# The GDS is the file that the engine's own sign-off judged, and report
# is that run, which the check levels reads. Each Liberty view comes
# from a session with one corner loaded, on the routed engine.
[[macro]]
name   = "pec_engine"
lef    = "build/pec_engine/views/pec_engine.lef"
gds    = "build/pec_engine/final/pec_engine.gds"
lib    = { slow = "build/pec_engine/views/pec_engine_slow.lib", typical = "build/pec_engine/views/pec_engine_typ.lib", fast = "build/pec_engine/views/pec_engine_fast.lib" }
report = "build/signoff/pec_engine/report.json"
