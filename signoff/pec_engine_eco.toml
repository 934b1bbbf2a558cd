# ------------------------------------------------------------------
# pec_engine_eco.toml  engine sign-off after the thread-0 priority ECO
# ------------------------------------------------------------------

# The same locked limits and settings as the engine's own sign-off, on
# the patched RTL and bench (built under build/ by make eco-rtl and
# make eco-bench) and on the ECO'd database.
# The [frozen] table, with the cells that the ECO removed as its
# exceptions, is generated from the ECO stage's list of changes.
include = ["signoff/pec_engine.limits.toml", "signoff/pec_engine.common.toml",
           "signoff/pec_engine_eco.frozen.toml"]
design  = "designs/pec_engine_eco.json"

[files]
synth = "build/pec_engine_eco/synth/pec_engine.v"
def   = "build/pec_engine_eco/eco/pec_engine.def"
gds   = "build/pec_engine_eco/eco/pec_engine.gds"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# thread 0 is picked in every cycle in which it is ready
[[goal]]
figure = "bench_thread0_missed"
max    = 0
