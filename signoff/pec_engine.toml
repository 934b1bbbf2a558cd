# ------------------------------------------------------------------
# pec_engine.toml  engine partition sign-off
# ------------------------------------------------------------------

include = ["signoff/pec_engine.limits.toml", "signoff/pec_engine.common.toml"]
design  = "designs/pec_engine.json"

[files]
synth = "build/pec_engine/synth/pec_engine.v"
def   = "build/pec_engine/final/pec_engine.def"
gds   = "build/pec_engine/final/pec_engine.gds"
