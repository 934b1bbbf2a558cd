# ------------------------------------------------------------------
# pec_engine.toml  engine partition sign-off
# ------------------------------------------------------------------

include = ["signoff/pec_engine.limits.toml", "signoff/pec_engine.common.toml"]
design  = "designs/pec_engine.json"

[files]
synth = "build/pec_engine/synth/pec_engine.v"
def   = "build/pec_engine/final/pec_engine.def"
gds   = "build/pec_engine/final/pec_engine.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# the engine's constraints with the loads and request output shares of the
# closed cluster; the SDC takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/pec_engine_assembly.sdc", "constraints/pec_engine_shares.sdc"]
vars = { ENGINE_ASSEMBLY = "closed" }

[[mode]]
name = "shift"
sdc  = ["constraints/pec_engine_assembly.sdc", "constraints/pec_engine_shares.sdc"]
vars = { ENGINE_ASSEMBLY = "closed" }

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
