# ------------------------------------------------------------------
# pec_engine_eco1.toml  engine sign-off after the thread-0 priority ECO
# ------------------------------------------------------------------

# The same locked limits and settings as the engine's own sign-off, on
# the RTL with the thread-0 patch alone (build/eco1, made by make
# eco-rtl), the patched bench (make eco-bench) and the first ECO's
# database. The refill ECO starts from this database and reads this
# run's parasitics. The [frozen] table, with the cells that the ECO
# removed as its exceptions, is generated from the ECO stage's list of
# changes.
include = ["signoff/pec_engine.limits.toml", "signoff/pec_engine.common.toml",
           "signoff/pec_engine_eco1.frozen.toml"]
design  = "designs/pec_engine_eco1.json"

[files]
synth = "build/pec_engine_eco/synth/pec_engine.v"
def   = "build/pec_engine_eco/eco/pec_engine.def"
gds   = "build/pec_engine_eco/eco/pec_engine.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# the flow's constraints: no cluster holds the engine of ECO 1 alone
[[mode]]
name = "func"
sdc  = ["constraints/pec_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pec_engine.sdc"]

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# thread 0 is picked in every cycle in which it is ready
[[goal]]
figure = "bench_thread0_missed"
max    = 0

# ------------------------------------------------------------------
# Port budgets of this assembly
# ------------------------------------------------------------------

# mem_req_ready at the closed cluster's share
[[timing.port]]
name      = ["mem_req_ready"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0
