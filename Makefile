# ------------------------------------------------------------------
# Makefile  engine flow from RTL to GDS
# ------------------------------------------------------------------

include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include checks/project.mk

SHELL := /bin/bash

.DEFAULT_GOAL := place

DESIGN ?= pec_engine
BUILD  ?= build/$(DESIGN)

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR  = $(KIT)/sg13g2_stdcell
SRAM_DIR  = $(KIT)/sg13g2_sram
ENGINE_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Sign-off reads the reference flow's technology and cell LEF, whose
# generated via rules are named differently from the kit's, so the layout
# is built on those files; the SRAM LEFs are the kit's.
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF  = $(PLATFORM_LEF_DIR)/sg13g2_tech.lef
CELL_LEF  = $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef
KIT_LEFS  = $(TECH_LEF) $(CELL_LEF) \
            $(ENGINE_SRAMS:%=$(SRAM_DIR)/lef/%.lef)

# standard cells first, since the first library sets the units
SLOW_LIBS = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(ENGINE_SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
FAST_LIBS = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(ENGINE_SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)

# layer resistance and capacitance of the kit's reference flow
RC_FILE   = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

ENGINE_MODULES = pec_clock_gate pec_sram_rf pec_sram_local pec_load_align pec_decode \
                 pec_thread_pick pec_prefetch pec_thread_control pec_issue \
                 pec_register_file pec_local_memory pec_execute pec_request_slots \
                 pec_engine
ENGINE_RTL ?= $(ENGINE_MODULES:%=rtl/%.sv)
ENGINE_SDC ?= constraints/$(DESIGN).sdc

# folder of the sign-off helper that the constraints source
SDC_HELPER_DIR ?= /opt/signoff

FLOW_DIR    = flow/$(DESIGN)
FLOW_COMMON = $(wildcard flow/common/*.tcl)

export FLOW_DESIGN    = $(DESIGN)
export FLOW_BUILD     = $(BUILD)
export FLOW_LEFS      = $(KIT_LEFS)
export FLOW_SLOW_LIBS = $(SLOW_LIBS)
export FLOW_FAST_LIBS = $(FAST_LIBS)
export FLOW_SDC       = $(ENGINE_SDC)
export FLOW_RC        = $(RC_FILE)

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the content of its inputs or its settings change.
# Each stage has a stamp file that is rewritten only then, so that file
# dates alone never restart a stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_INPUTS = $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl $(SLOW_LIBS) $(KIT_LEFS) $(RC_FILE)

$(BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_EFFORT) $(ENGINE_PARAMETERS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sum
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(@D) SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC="$(ENGINE_SDC)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RC="$(RC_FILE)" \
	SYNTH_PARAMETERS="$(ENGINE_PARAMETERS)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

.PHONY: synth
synth: $(BUILD)/synth/$(DESIGN).v

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

# stage     reads                            script
# floorplan synthesized netlist              floorplan.tcl, pdn.tcl
# global    floorplan database               global.tcl
# place     global placement database        place.tcl
# cts       placed database                  cts.tcl
# groute    clock tree database              groute.tcl
# route     global route database            route.tcl
# final     routed database                  final.tcl
define layout_stage
$(BUILD)/$(1)/inputs.sum: $(2) FORCE
	$$(call stamp,$(2) $(ENGINE_SDC) $(FLOW_COMMON) $(FLOW_DIR)/setup.tcl $(3) $(SLOW_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE),$(4))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sum
	FLOW_NETLIST=$(BUILD)/synth/$(DESIGN).v \
	$$(PNR_RUN) -log $(BUILD)/$(1)/$(1).log $(firstword $(3)) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl))
$(eval $(call layout_stage,global,$(BUILD)/floorplan/$(DESIGN).odb,$(FLOW_DIR)/global.tcl))
$(eval $(call layout_stage,place,$(BUILD)/global/$(DESIGN).odb,$(FLOW_DIR)/place.tcl))
$(eval $(call layout_stage,cts,$(BUILD)/place/$(DESIGN).odb,$(FLOW_DIR)/cts.tcl,$(PNR_CTS_OPTIONS)))
$(eval $(call layout_stage,groute,$(BUILD)/cts/$(DESIGN).odb,$(FLOW_DIR)/groute.tcl))
$(eval $(call layout_stage,route,$(BUILD)/groute/$(DESIGN).odb,$(FLOW_DIR)/route.tcl))

# hand-off files from the last routed stage
FINAL_SOURCE ?= route
export FLOW_FINAL_SOURCE = $(FINAL_SOURCE)
$(eval $(call layout_stage,final,$(BUILD)/$(FINAL_SOURCE)/$(DESIGN).odb,$(FLOW_DIR)/final.tcl))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

PYTHON   ?= $(or $(PYTHON_EXE),python3)
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KIT_GDS   = $(CELL_DIR)/gds/sg13g2_stdcell.gds $(ENGINE_SRAMS:%=$(SRAM_DIR)/gds/%.gds)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/common/gds.py
	$(PYTHON) flow/common/gds.py --def $(BUILD)/final/$(DESIGN).def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --top $(DESIGN) --out $@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

.PHONY: gds
gds: $(BUILD)/final/$(DESIGN).gds

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# the last netlist that the flow wrote, unless a stage is named
EQUIV_STAGE ?= $(lastword $(foreach stage,synth floorplan global place cts groute route final,$(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).v),$(stage))))

# The chains drive the scan outputs from global placement on, where the
# RTL ties them low, so those outputs are left out of the comparison.
EQUIV_REMOVED = $(if $(filter synth floorplan,$(EQUIV_STAGE)),,scan_out)

.PHONY: equivalence
equivalence:
	@test -n "$(EQUIV_STAGE)" || { echo "equivalence: no netlist in $(BUILD)"; exit 1; }
	$(EQUIV_RUN) $(DESIGN) $(BUILD) $(EQUIV_STAGE) "$(ENGINE_RTL)" "$(SLOW_LIBS)" "$(EQUIV_REMOVED)"

# the routed hand-off database too, once it exists
CHECK_STAGES = floorplan place $(if $(wildcard $(BUILD)/final/$(DESIGN).odb),final)

.PHONY: check-floorplan
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@for stage in $(CHECK_STAGES); do \
	  CHECK_STAGE=$$stage $(PNR_RUN) -log $(BUILD)/check_floorplan.$$stage.log checks/check_floorplan.tcl \
	    > /dev/null 2>&1; status=$$?; \
	  grep -E '^(check|PASS|FAIL|Error)' $(BUILD)/check_floorplan.$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# flow through global placement, whose checks stop it on a fault, then
# the proof of its netlist against the RTL
.PHONY: flow-ci
flow-ci: global
	$(MAKE) equivalence EQUIV_STAGE=global

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

OPENROAD ?= openroad
IMAGE_STAGE ?= place

.PHONY: image
image: $(BUILD)/$(IMAGE_STAGE)/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_STAGE=$(IMAGE_STAGE) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$(IMAGE_STAGE)/image.log 2>&1
	@ls $(BUILD)/$(IMAGE_STAGE)/$(DESIGN).png

.PHONY: clean
clean:
	rm -rf $(BUILD)
-include flow/pec_cluster/cluster.mk
-include flow/pec_engine/eco.mk
-include flow/pec_engine/eco2.mk
-include flow/pec_cluster/eco.mk
