# ------------------------------------------------------------------
# tools.mk  tool names, commands and options
# ------------------------------------------------------------------

THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# settings reach the script through SYNTH_* variables of the environment
SYNTH_RUN     = $(GATESYN) tools/synth.tcl
SYNTH_EFFORT ?= high

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# a stage script runs in one session, and the session ends with it
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# Options that only laypnr's tree builder has. Unbounded, it spends up to
# half a nanosecond of skew on slack (473 ps on the engine), which the
# top's tree then has to meet; bounded, the engine's tree kept 105 ps.
PNR_CTS_OPTIONS = -max_skew 0.15

# The cluster's tree: the same bound on skew; gates stay single, as the
# RTL instantiates them; the tree is built without looking at the data
# paths, since the flow times the shift paths of scan_en at the
# functional period and the builder would delay the spine registers for
# them. The slew aim at the sinks: four fifths of 0.25 ns at the slow
# corner is about 0.14 ns at the typical one, where sign-off allows
# 150 ps.
PNR_CLUSTER_CTS_OPTIONS = -max_skew 0.15 -no_gate_clones -no_timing -max_sink_slew 0.25

# The ECO stages take the changed logic from laypnr's own netlist update,
# which this file wraps; another tool needs a file of its own here.
PNR_ECO_UPDATE = tools/eco_update.tcl

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# writes the RTL reference and the job, and runs the job from the real
# build folder with its inputs one level below
EQUIV_RUN    = tools/equiv.sh
EQUIV_BUDGET = 3600

export GATESYN LAYPNR EQCHECK POPPY THREADS SYNTH_EFFORT EQUIV_BUDGET PNR_CTS_OPTIONS PNR_CLUSTER_CTS_OPTIONS \
       PNR_ECO_UPDATE

# ------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------

# every tool the flow and the checks call must be on the path
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	  echo "tools-check: $$($$tool --version 2>&1 | head -1)"; \
	done
