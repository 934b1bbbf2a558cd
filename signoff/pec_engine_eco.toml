# ------------------------------------------------------------------
# pec_engine_eco.toml  engine sign-off after both engine ECOs
# ------------------------------------------------------------------

# The same locked limits and settings as the engine's own sign-off, on
# the RTL with every patch (build/eco, made by make eco-rtl), the
# patched bench (make eco-bench) and the refill ECO's database, which
# starts from the thread-0 ECO's. The [frozen] table is generated from
# the refill ECO stage's list of changes, against the thread-0 ECO's
# DEF; that database is judged by pec_engine_eco1.
include = ["signoff/pec_engine.limits.toml", "signoff/pec_engine.common.toml",
           "signoff/pec_engine_eco.frozen.toml"]
design  = "designs/pec_engine_eco.json"

[files]
synth = "build/pec_engine_eco2/synth/pec_engine.v"
def   = "build/pec_engine_eco2/eco/pec_engine.def"
gds   = "build/pec_engine_eco2/eco/pec_engine.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# the engine's constraints with the loads and request output shares of the
# hand-off cluster; the SDC takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/pec_engine_assembly.sdc", "constraints/pec_engine_shares.sdc"]
vars = { ENGINE_ASSEMBLY = "eco" }

[[mode]]
name = "shift"
sdc  = ["constraints/pec_engine_assembly.sdc", "constraints/pec_engine_shares.sdc"]
vars = { ENGINE_ASSEMBLY = "eco" }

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

# mem_req_ready at the hand-off cluster's share (*pec_cluster integration notes*, section 4.2.1)
[[timing.port]]
name      = ["mem_req_ready"]
input_pct = [0.0, 55.0]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0
