# ------------------------------------------------------------------
# cluster.mk  engine views and the cluster flow to placement
# ------------------------------------------------------------------

CLUSTER        = pec_cluster
CLUSTER_BUILD  = build/$(CLUSTER)
ENGINE_BUILD   = build/pec_engine
VIEWS_DIR      = $(ENGINE_BUILD)/views

# ------------------------------------------------------------------
# Engine views
# ------------------------------------------------------------------

# the latest engine stage that the views are taken from
ENGINE_VIEW_STAGE ?= place
ENGINE_VIEW_DB     = $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE)/pec_engine.odb
ENGINE_VIEW_SDC    = constraints/pec_engine.sdc

# extraction rules of the reference flow, for views of a routed engine
RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

TYP_LIBS  = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(ENGINE_SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)

VIEW_CORNERS   = fast typ slow
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ  = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

ENGINE_VIEWS = $(VIEWS_DIR)/pec_engine.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/pec_engine_%.lib)

# The engine's database is made by the engine's own targets, which this
# file leaves alone: the views only follow its content.
$(VIEWS_DIR)/inputs.sum: FORCE
	@test -f $(ENGINE_VIEW_DB) || { echo "engine-views: no $(ENGINE_VIEW_DB), run the engine flow first"; exit 1; }
	$(call stamp,$(ENGINE_VIEW_DB) $(ENGINE_VIEW_SDC) flow/pec_engine/views.tcl flow/common/kit.tcl \
	  $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE) $(RCX_RULES),$(ENGINE_VIEW_STAGE))

# One session a corner. The slow session also writes the abstract.
define engine_view
$(VIEWS_DIR)/pec_engine_$(1).lib $(2) &: $(VIEWS_DIR)/inputs.sum
	FLOW_BUILD=$(ENGINE_BUILD) FLOW_LEFS="$(KIT_LEFS)" FLOW_SDC="$(ENGINE_VIEW_SDC)" FLOW_RC="$(RC_FILE)" \
	VIEW_STAGE=$(ENGINE_VIEW_STAGE) VIEW_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" \
	VIEW_RCX=$(RCX_RULES) VIEW_ABSTRACT=$(if $(2),1,0) \
	$$(PNR_RUN) -log $(VIEWS_DIR)/views_$(1).log flow/pec_engine/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

$(eval $(call engine_view,fast,))
$(eval $(call engine_view,typ,))
$(eval $(call engine_view,slow,$(VIEWS_DIR)/pec_engine.lef))

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)

# ------------------------------------------------------------------
# Cluster files
# ------------------------------------------------------------------

BANK_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

CLUSTER_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK_SRAM).lef $(VIEWS_DIR)/pec_engine.lef

# standard cells first, hardened engine last
CLUSTER_SLOW_LIBS = $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib \
                    $(VIEWS_DIR)/pec_engine_slow.lib
CLUSTER_FAST_LIBS = $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_DIR)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib \
                    $(VIEWS_DIR)/pec_engine_fast.lib

# the engine comes in as its views, so only the cluster's own modules
CLUSTER_MODULES = pec_clock_gate pec_sync pec_sram_bank pec_reset_control \
                  pec_config_decoder pec_bank_arbiter pec_refill_crossbar \
                  pec_control_store pec_memory_merge pec_response_router \
                  pec_cluster
CLUSTER_RTL        = $(CLUSTER_MODULES:%=rtl/%.sv)
CLUSTER_SDC        = constraints/$(CLUSTER).sdc
CLUSTER_PARAMETERS ?=

CLUSTER_FLOW_DIR   = flow/$(CLUSTER)

# every session of the cluster gets its own files, whatever DESIGN says
CLUSTER_ENV = FLOW_DESIGN=$(CLUSTER) FLOW_BUILD=$(CLUSTER_BUILD) \
              FLOW_LEFS="$(CLUSTER_LEFS)" FLOW_SLOW_LIBS="$(CLUSTER_SLOW_LIBS)" \
              FLOW_FAST_LIBS="$(CLUSTER_FAST_LIBS)" FLOW_SDC="$(CLUSTER_SDC)" FLOW_RC="$(RC_FILE)"

# ------------------------------------------------------------------
# Cluster synthesis
# ------------------------------------------------------------------

CLUSTER_SYNTH_INPUTS = $(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth.tcl $(CLUSTER_SLOW_LIBS) \
                       $(CLUSTER_LEFS) $(RC_FILE)

$(CLUSTER_BUILD)/synth/inputs.sum: $(ENGINE_VIEWS) FORCE
	$(call stamp,$(CLUSTER_SYNTH_INPUTS),$(SYNTH_EFFORT) $(CLUSTER_PARAMETERS))

$(CLUSTER_BUILD)/synth/$(CLUSTER).v: $(CLUSTER_BUILD)/synth/inputs.sum
	SYNTH_TOP=$(CLUSTER) SYNTH_OUT=$(@D) SYNTH_RTL="$(CLUSTER_RTL)" SYNTH_SDC="$(CLUSTER_SDC)" \
	SYNTH_LIBS="$(CLUSTER_SLOW_LIBS)" SYNTH_LEFS="$(CLUSTER_LEFS)" SYNTH_RC="$(RC_FILE)" \
	SYNTH_PARAMETERS="$(CLUSTER_PARAMETERS)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

.PHONY: cluster-synth
cluster-synth: $(CLUSTER_BUILD)/synth/$(CLUSTER).v

# ------------------------------------------------------------------
# Cluster layout stages
# ------------------------------------------------------------------

# stage     reads                   script
# floorplan synthesized netlist     floorplan.tcl, pdn.tcl
# place     floorplan database      place.tcl
CLUSTER_LAYOUT_INPUTS = $(CLUSTER_SDC) $(FLOW_COMMON) $(CLUSTER_FLOW_DIR)/setup.tcl \
                        $(CLUSTER_SLOW_LIBS) $(CLUSTER_FAST_LIBS) $(CLUSTER_LEFS) $(RC_FILE)

define cluster_stage
$(CLUSTER_BUILD)/$(1)/inputs.sum: $(2) FORCE
	$$(call stamp,$(2) $(CLUSTER_LAYOUT_INPUTS) $(3),)

$(CLUSTER_BUILD)/$(1)/$(CLUSTER).odb: $(CLUSTER_BUILD)/$(1)/inputs.sum
	$(CLUSTER_ENV) FLOW_NETLIST=$(CLUSTER_BUILD)/synth/$(CLUSTER).v \
	$$(PNR_RUN) -log $(CLUSTER_BUILD)/$(1)/$(1).log $(firstword $(3)) > /dev/null 2>&1 \
	  || { tail -30 $(CLUSTER_BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: cluster-$(1)
cluster-$(1): $(CLUSTER_BUILD)/$(1)/$(CLUSTER).odb
endef

$(eval $(call cluster_stage,floorplan,$(CLUSTER_BUILD)/synth/$(CLUSTER).v,$(CLUSTER_FLOW_DIR)/floorplan.tcl $(CLUSTER_FLOW_DIR)/pdn.tcl))
$(eval $(call cluster_stage,place,$(CLUSTER_BUILD)/floorplan/$(CLUSTER).odb,$(CLUSTER_FLOW_DIR)/place.tcl))

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

CLUSTER_IMAGE_STAGE ?= place

.PHONY: cluster-image
cluster-image: $(CLUSTER_BUILD)/$(CLUSTER_IMAGE_STAGE)/$(CLUSTER).odb
	$(CLUSTER_ENV) QT_QPA_PLATFORM=offscreen FLOW_IMAGE_STAGE=$(CLUSTER_IMAGE_STAGE) \
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/common/image.tcl \
	  > $(CLUSTER_BUILD)/$(CLUSTER_IMAGE_STAGE)/image.log 2>&1 \
	  || { tail -20 $(CLUSTER_BUILD)/$(CLUSTER_IMAGE_STAGE)/image.log; exit 1; }
	@ls $(CLUSTER_BUILD)/$(CLUSTER_IMAGE_STAGE)/$(CLUSTER).png

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

.PHONY: cluster-check-floorplan
cluster-check-floorplan: $(CLUSTER_BUILD)/place/$(CLUSTER).odb
	@for stage in floorplan place; do \
	  FLOW_BUILD=$(CLUSTER_BUILD) CHECK_STAGE=$$stage \
	  $(PNR_RUN) -log $(CLUSTER_BUILD)/check_floorplan.$$stage.log checks/check_cluster_floorplan.tcl \
	    > /dev/null 2>&1; status=$$?; \
	  grep -E '^(check|PASS|FAIL|Error)' $(CLUSTER_BUILD)/check_floorplan.$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
