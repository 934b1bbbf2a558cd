# ------------------------------------------------------------------
# eco2.mk  refill ECO on the thread-0 ECO's engine database
# ------------------------------------------------------------------
#
# Included from the root Makefile after flow/pec_engine/eco.mk. The
# second ECO starts from the database of the first one, in
# $(ECO_BUILD)/eco, and writes its own into $(ECO2_BUILD)/eco.
#
# target                 reads                                  writes
# eco2-synth             patched copy, every patch              $(ECO2_BUILD)/synth
# eco2                   first ECO's database, its sign-off     $(ECO2_BUILD)/eco
#                        parasitics and changes, eco2 synthesis
# eco2-equivalence       ECO netlist, patched copy              a folder of $(ECO2_BUILD)
# eco2-check-floorplan   ECO database                           $(ECO2_BUILD)/check_floorplan.eco.log
# eco2-frozen            list of changes                        $(ECO2_FROZEN)
# eco2-frozen-check      list of changes, $(ECO2_FROZEN)        $(ECO2_BUILD)/frozen

ECO2_BUILD   ?= build/pec_engine_eco2
ECO2_RTL_DIR ?= build/eco
ECO2_RTL      = $(ENGINE_MODULES:%=$(ECO2_RTL_DIR)/rtl/%.sv)

# the first ECO's database, netlist and list of changes
ECO2_BASE     = $(ECO_BUILD)/eco
ECO2_BASE_DB  = $(ECO2_BASE)/$(DESIGN).odb

# Wires of the first ECO's database as sign-off extracted them, one SPEF
# a corner, from the sign-off run of that database. ECO2_PARASITICS
# overrides both with one file, for trials (the first ECO stage's own
# $(ECO2_BASE)/$(DESIGN).spef); the stage then says so in its output.
ECO2_SIGNOFF_SPEF_DIR ?= build/signoff/pec_engine_eco1/parasitics
ECO2_SPEF_slow ?= $(ECO2_SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
ECO2_SPEF_fast ?= $(ECO2_SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
ECO2_PARASITICS ?=
ECO2_SPEFS       = $(if $(ECO2_PARASITICS),$(ECO2_PARASITICS),$(ECO2_SPEF_slow) $(ECO2_SPEF_fast))
ECO2_SPEF_SOURCE = $(if $(ECO2_PARASITICS),flow,signoff)
ECO2_SPEF_PAIRS  = $(if $(ECO2_PARASITICS),slow $(ECO2_PARASITICS) fast $(ECO2_PARASITICS),slow $(ECO2_SPEF_slow) fast $(ECO2_SPEF_fast))

# Capacitance scales of sign-off's parasitics by corner (the *C_UNIT
# line of each SPEF it writes), which the ECO stages' extracted rounds
# apply to their own extraction.
ECO_RC_SCALES = slow 1.12 fast 0.88
export ECO_RC_SCALES

ECO2_SCRIPTS = $(FLOW_DIR)/eco2.tcl flow/eco/procs.tcl flow/eco/signoff_rc.tcl flow/eco/scan_netlist.tcl $(PNR_ECO_UPDATE) $(PNR_ECO_REPAIR)

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

ECO2_SYNTH_INPUTS = $(ECO2_RTL) $(ENGINE_SDC) tools/synth.tcl $(SLOW_LIBS) $(KIT_LEFS) $(RC_FILE)

$(ECO2_BUILD)/synth/inputs.sum: $(ECO2_RTL_DIR)/rtl.done FORCE
	$(call stamp,$(ECO2_SYNTH_INPUTS),$(SYNTH_EFFORT) $(ENGINE_PARAMETERS))

$(ECO2_BUILD)/synth/$(DESIGN).v: $(ECO2_BUILD)/synth/inputs.sum
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC="$(ENGINE_SDC)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RC="$(RC_FILE)" \
	SYNTH_PARAMETERS="$(ENGINE_PARAMETERS)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/synth/$(DESIGN).v

# ------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------

# The patched synthesis with the first ECO's scan chains, for the
# netlist update: one session reads the chains, a second rebuilds them.
$(ECO2_BUILD)/eco/scan_netlist.v: $(ECO2_BUILD)/synth/$(DESIGN).v $(ECO2_BASE_DB) flow/eco/scan_netlist.tcl
	@mkdir -p $(@D)
	ECO_SCAN_STEP=map ECO_BASE_DB=$(ECO2_BASE_DB) ECO_SCAN_MAP=$(@D)/scan_map.tcl \
	$(PNR_RUN) -log $(@D)/scan_map.log flow/eco/scan_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/scan_map.log; exit 1; }
	ECO_SCAN_STEP=netlist ECO_SCAN_MAP=$(@D)/scan_map.tcl ECO_NETLIST=$< ECO_SCAN_NETLIST=$@ \
	$(PNR_RUN) -log $(@D)/scan_netlist.log flow/eco/scan_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/scan_netlist.log; exit 1; }
	@grep -h '^eco scan netlist' $(@D)/scan_map.log $(@D)/scan_netlist.log

# The stage reads the engine's constraints with the loads of the hand-off
# cluster and every port budget counted from the slow corner's mean clock
# arrival, as sign-off counts it (pec_engine_assembly.sdc). The request
# outputs' shares, which follow the top, are sign-off's alone.
ECO2_SDC      = constraints/pec_engine_assembly.sdc
ECO2_ASSEMBLY = eco

ECO2_INPUTS = $(ECO2_BASE_DB) $(ECO2_BASE)/eco_changes.txt $(ECO2_BUILD)/eco/scan_netlist.v $(ECO2_SPEFS) \
              $(ECO2_SCRIPTS) $(ENGINE_SDC) $(ECO2_SDC) $(FLOW_COMMON) $(FLOW_DIR)/setup.tcl \
              $(SLOW_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE)

# A check that cannot run fails: without the first ECO's parasitics the
# stage stops here.
$(ECO2_BUILD)/eco/inputs.sum: $(ECO2_BUILD)/eco/scan_netlist.v FORCE
	@for file in $(ECO2_SPEFS); do test -r $$file || { \
	  echo "eco2: parasitics $$file are missing; run sign-off of the first ECO (pec_engine_eco1), or set"; \
	  echo "eco2: ECO2_PARASITICS=$(ECO2_BASE)/$(DESIGN).spef for a trial on that stage's own extraction"; exit 1; }; done
	$(call stamp,$(ECO2_INPUTS),$(ECO2_SPEF_SOURCE) $(THREADS) $(ECO_RC_SCALES) $(ECO2_ASSEMBLY))

$(ECO2_BUILD)/eco/$(DESIGN).odb: $(ECO2_BUILD)/eco/inputs.sum
	@rm -f $@
	FLOW_BUILD=$(ECO2_BUILD) FLOW_SDC=$(ECO2_SDC) ENGINE_ASSEMBLY=$(ECO2_ASSEMBLY) \
	ECO_BASE_DB=$(ECO2_BASE_DB) ECO_SCAN_NETLIST=$(ECO2_BUILD)/eco/scan_netlist.v \
	ECO_PREVIOUS_CHANGES=$(ECO2_BASE)/eco_changes.txt \
	ECO_SPEFS="$(ECO2_SPEF_PAIRS)" ECO_SPEF_SOURCE=$(ECO2_SPEF_SOURCE) \
	$(PNR_RUN) -log $(ECO2_BUILD)/eco/eco.log $(FLOW_DIR)/eco2.tcl > /dev/null 2>&1 \
	  || { tail -30 $(ECO2_BUILD)/eco/eco.log; exit 1; }
	@grep -E '^eco: (TRIAL|before|after|mend|update|scan|repair|changes|done)' $(ECO2_BUILD)/eco/eco.log

$(ECO2_BUILD)/eco/$(DESIGN).gds: $(ECO2_BUILD)/eco/$(DESIGN).odb flow/common/gds.py
	$(PYTHON) flow/common/gds.py --def $(ECO2_BUILD)/eco/$(DESIGN).def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --top $(DESIGN) --out $@ > $(ECO2_BUILD)/eco/gds.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/eco/gds.log; exit 1; }
	@tail -1 $(ECO2_BUILD)/eco/gds.log

.PHONY: eco2
eco2: $(ECO2_BUILD)/eco/$(DESIGN).gds

# ------------------------------------------------------------------
# Checks of the ECO
# ------------------------------------------------------------------

# the ECO netlist against the RTL with every patch, scan outputs off
# both sides; only exit 0 passes
.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_RTL_DIR)/rtl.done
	@test -f $(ECO2_BUILD)/eco/$(DESIGN).v || { echo "eco2-equivalence: no ECO netlist in $(ECO2_BUILD)/eco"; exit 1; }
	@test -d $(ECO2_BUILD)/synth/stages || { echo "eco2-equivalence: no synthesis stages in $(ECO2_BUILD)/synth"; exit 1; }
	$(EQUIV_RUN) $(DESIGN) $(ECO2_BUILD) eco "$(ECO2_RTL)" "$(SLOW_LIBS)" "scan_out"

.PHONY: eco2-check-floorplan
eco2-check-floorplan:
	@test -f $(ECO2_BUILD)/eco/$(DESIGN).odb || { echo "eco2-check-floorplan: no ECO database in $(ECO2_BUILD)/eco"; exit 1; }
	@CHECK_STAGE=eco FLOW_BUILD=$(ECO2_BUILD) $(PNR_RUN) -log $(ECO2_BUILD)/check_floorplan.eco.log checks/check_floorplan.tcl \
	  > /dev/null 2>&1; status=$$?; \
	grep -E '^(check|PASS|FAIL|Error)' $(ECO2_BUILD)/check_floorplan.eco.log; \
	exit $$status

# ------------------------------------------------------------------
# Frozen table of the ECO's sign-off
# ------------------------------------------------------------------

# The start is the first ECO's DEF, which this stage reads; the
# exceptions are the cells that the second ECO removed, moved or resized.
ECO2_FROZEN = signoff/pec_engine_eco.frozen.toml
ECO2_FROZEN_ARGS = --changes $(ECO2_BUILD)/eco/eco_changes.txt --start $(ECO2_BASE)/$(DESIGN).def \
                   --name pec_engine_eco --what "engine's refill and request-path ECO" --target eco2-frozen \
                   --source $(ECO2_BUILD)/eco/eco_changes.txt \
                   --reason "refill and request-path ECO on the thread-0 ECO's engine: outline, pins, macros and unchanged cells stay"

.PHONY: eco2-frozen eco2-frozen-check
eco2-frozen: $(ECO2_BUILD)/eco/$(DESIGN).odb
	$(PYTHON) flow/pec_engine/eco_frozen.py $(ECO2_FROZEN_ARGS) --out $(ECO2_FROZEN)

eco2-frozen-check: $(ECO2_BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(ECO2_BUILD)/frozen
	@$(PYTHON) flow/pec_engine/eco_frozen.py $(ECO2_FROZEN_ARGS) --out $(ECO2_BUILD)/frozen/$(notdir $(ECO2_FROZEN))
	@cmp -s $(ECO2_BUILD)/frozen/$(notdir $(ECO2_FROZEN)) $(ECO2_FROZEN) \
	  || { echo "eco2-frozen-check: FAIL, $(ECO2_FROZEN) differs from the ECO's changes (make eco2-frozen)"; exit 1; }
	@echo "eco2-frozen-check: PASS, $(ECO2_FROZEN) matches the ECO's changes"

# ------------------------------------------------------------------
# Proof of the refill port registers
# ------------------------------------------------------------------

# The port registers of the patched prefetch hold, every cycle, the
# request that the two request registers show (checks/port_registers.sv).
# A k-induction proof from reset with every input free; only PASS passes.
# ECO2_PORT_RTL names the prefetch file to prove; eco-port-proof-bad
# proves a copy without the flush term of thread 0's next valid and
# passes only if that proof does not pass.
ECO2_PORT_DIR ?= build/eco_port_proof
ECO2_PORT_RTL ?= $(ECO2_RTL_DIR)/rtl/pec_prefetch.sv
ECO2_PORT_FILES = $(ECO2_RTL_DIR)/rtl/pec_clock_gate.sv checks/port_registers_cell.sv checks/port_registers.sv

define eco_port_sby
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang pec_prefetch.sv pec_clock_gate.sv port_registers_cell.sv port_registers.sv --top pec_prefetch
prep -top pec_prefetch
async2sync

[files]
endef
export eco_port_sby

# $(1) run name, $(2) prefetch file
define eco_port_run
	@rm -rf $(ECO2_PORT_DIR)/$(1) $(ECO2_PORT_DIR)/$(1).sby
	@mkdir -p $(ECO2_PORT_DIR)
	@{ echo "$$eco_port_sby"; for file in $(abspath $(2) $(ECO2_PORT_FILES)); do echo $$file; done; } > $(ECO2_PORT_DIR)/$(1).sby
	@cd $(ECO2_PORT_DIR) && { timeout 600 sby -f $(1).sby > $(1).log 2>&1; echo "$$?" > $(1).status; }
	@tail -1 $(ECO2_PORT_DIR)/$(1).log
endef

.PHONY: eco-port-proof eco-port-proof-bad
eco-port-proof: $(ECO2_RTL_DIR)/rtl.done
	$(call eco_port_run,good,$(ECO2_PORT_RTL))
	@[ "$$(cat $(ECO2_PORT_DIR)/good.status)" = 0 ] && tail -1 $(ECO2_PORT_DIR)/good.log | grep -q 'DONE (PASS' \
	  && echo "eco-port-proof: PASS, the port registers equal the shown request in every cycle" \
	  || { echo "eco-port-proof: FAIL, see $(ECO2_PORT_DIR)/good.log"; exit 1; }

eco-port-proof-bad: $(ECO2_RTL_DIR)/rtl.done
	@mkdir -p $(ECO2_PORT_DIR)/bad_rtl
	@sed 's/next_zero_valid\[r\] = zero_valid_q && !flush\[0\];/next_zero_valid[r] = zero_valid_q;/' \
	  $(ECO2_PORT_RTL) > $(ECO2_PORT_DIR)/bad_rtl/pec_prefetch.sv
	@! cmp -s $(ECO2_PORT_RTL) $(ECO2_PORT_DIR)/bad_rtl/pec_prefetch.sv \
	  || { echo "eco-port-proof-bad: the copy was not changed, the check cannot run"; exit 1; }
	$(call eco_port_run,bad,$(ECO2_PORT_DIR)/bad_rtl/pec_prefetch.sv)
	@tail -1 $(ECO2_PORT_DIR)/bad.log | grep -q 'DONE (PASS' \
	  && { echo "eco-port-proof-bad: FAIL, the proof passed on a copy without the flush term"; exit 1; } \
	  || echo "eco-port-proof-bad: PASS, the proof did not pass on a copy without the flush term"
