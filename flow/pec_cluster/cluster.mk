# ------------------------------------------------------------------
# cluster.mk  engine views and the cluster flow to GDS
# ------------------------------------------------------------------

CLUSTER        = pec_cluster
CLUSTER_BUILD  = build/$(CLUSTER)
ENGINE_BUILD   = build/pec_engine
VIEWS_DIR      = $(ENGINE_BUILD)/views

# ------------------------------------------------------------------
# Engine views
# ------------------------------------------------------------------

# Views come from the latest engine stage that has a database, unless a
# stage is named. Only views from the clock tree on hold the engine's
# clock latency, which the top's tree is balanced against.
ENGINE_STAGES      = global place cts groute route final
ENGINE_VIEW_STAGE ?= $(lastword $(foreach stage,$(ENGINE_STAGES),$(if $(wildcard $(ENGINE_BUILD)/$(stage)/pec_engine.odb),$(stage))))
ENGINE_VIEW_DB     = $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE)/pec_engine.odb
ENGINE_VIEW_TREE   = $(if $(filter floorplan global place,$(ENGINE_VIEW_STAGE)),0,1)
ENGINE_VIEW_SDC    = constraints/pec_engine.sdc

# extraction rules of the reference flow, for views of a routed engine
RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

TYP_LIBS  = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(ENGINE_SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)

VIEW_CORNERS   = fast typ slow
VIEW_SPEF_slow = slow_1p08V_125C
VIEW_SPEF_typ  = typ_1p20V_25C
VIEW_SPEF_fast = fast_1p32V_m40C

# Once the engine is signed off, its views take the wires of sign-off's
# extraction; ENGINE_VIEW_WIRES=flow takes the flow's own extraction.
ENGINE_SIGNOFF_DIR ?= build/signoff/pec_engine
ENGINE_VIEW_WIRES  ?= $(if $(wildcard $(ENGINE_SIGNOFF_DIR)/parasitics/$(VIEW_SPEF_slow).spef),signoff,flow)
ENGINE_VIEW_SPEF_DIR = $(if $(filter signoff,$(ENGINE_VIEW_WIRES)),$(ENGINE_SIGNOFF_DIR)/parasitics)
ENGINE_VIEW_SPEFS    = $(if $(ENGINE_VIEW_SPEF_DIR),$(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEW_SPEF_DIR)/$(VIEW_SPEF_$(corner)).spef))
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ  = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

ENGINE_LATENCY = $(VIEW_CORNERS:%=$(VIEWS_DIR)/pec_engine_%.latency)
ENGINE_VIEWS = $(VIEWS_DIR)/pec_engine.lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/pec_engine_%.lib) $(ENGINE_LATENCY)

# The engine's database is made by the engine's own targets, which this
# file leaves alone: the views only follow its content.
$(VIEWS_DIR)/inputs.sum: FORCE
	@test -f $(ENGINE_VIEW_DB) || { echo "engine-views: no $(ENGINE_VIEW_DB), run the engine flow first"; exit 1; }
	$(call stamp,$(ENGINE_VIEW_DB) $(ENGINE_VIEW_SDC) flow/pec_engine/views.tcl flow/common/kit.tcl \
	  $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE) $(RCX_RULES) $(ENGINE_VIEW_SPEFS),$(ENGINE_VIEW_STAGE) $(ENGINE_VIEW_WIRES))

# One session a corner, the fast one first; the slow session also writes
# the abstract. One rule makes them all, so that a change of the database
# remakes every corner in the same call.
# Arguments: engine build folder, stage, views folder, clock tree built,
# folder of sign-off's parasitics (empty: the flow's extraction).
define engine_views_recipe
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in fast) libs="$(VIEW_LIBS_fast)";; typ) libs="$(VIEW_LIBS_typ)";; slow) libs="$(VIEW_LIBS_slow)";; esac; \
	  case $$corner in fast) spef="$(VIEW_SPEF_fast)";; typ) spef="$(VIEW_SPEF_typ)";; slow) spef="$(VIEW_SPEF_slow)";; esac; \
	  echo "engine-views: $(3) $$corner"; \
	  FLOW_BUILD=$(1) FLOW_LEFS="$(KIT_LEFS)" FLOW_SDC="$(ENGINE_VIEW_SDC)" FLOW_RC="$(RC_FILE)" \
	  VIEW_SPEF=$(if $(5),$(5)/$$spef.spef) \
	  VIEW_STAGE=$(2) VIEW_CLOCK_TREE=$(4) VIEW_DIR=$(3) \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	  VIEW_RCX=$(RCX_RULES) VIEW_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(PNR_RUN) -log $(3)/views_$$corner.log flow/pec_engine/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(3)/views_$$corner.log; exit 1; }; \
	done
endef

$(ENGINE_VIEWS) &: $(VIEWS_DIR)/inputs.sum
	$(call engine_views_recipe,$(ENGINE_BUILD),$(ENGINE_VIEW_STAGE),$(VIEWS_DIR),$(ENGINE_VIEW_TREE),$(ENGINE_VIEW_SPEF_DIR))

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
              FLOW_FAST_LIBS="$(CLUSTER_FAST_LIBS)" FLOW_SDC="$(CLUSTER_SDC)" FLOW_RC="$(RC_FILE)" \
              FLOW_ENGINE_LATENCY=$(VIEWS_DIR)/pec_engine_slow.latency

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
# place     floorplan database      place.tcl, scan chains
# cts       placed database         cts.tcl
# groute    clock tree database     groute.tcl
# route     global route database   route.tcl
# final     routed database         final.tcl, then the GDS
CLUSTER_LAYOUT_INPUTS = $(CLUSTER_SDC) $(FLOW_COMMON) $(CLUSTER_FLOW_DIR)/setup.tcl $(CLUSTER_FLOW_DIR)/scan.tcl \
                        $(CLUSTER_FLOW_DIR)/report.tcl \
                        $(CLUSTER_SLOW_LIBS) $(CLUSTER_FAST_LIBS) $(CLUSTER_LEFS) $(RC_FILE) $(ENGINE_LATENCY)

define cluster_stage
$(CLUSTER_BUILD)/$(1)/inputs.sum: $(2) FORCE
	$$(call stamp,$(2) $(CLUSTER_LAYOUT_INPUTS) $(3),$(PNR_CLUSTER_CTS_OPTIONS))

$(CLUSTER_BUILD)/$(1)/$(CLUSTER).odb: $(CLUSTER_BUILD)/$(1)/inputs.sum
	$(CLUSTER_ENV) FLOW_NETLIST=$(CLUSTER_BUILD)/synth/$(CLUSTER).v \
	$$(PNR_RUN) -log $(CLUSTER_BUILD)/$(1)/$(1).log $(firstword $(3)) > /dev/null 2>&1 \
	  || { tail -30 $(CLUSTER_BUILD)/$(1)/$(1).log; exit 1; }

.PHONY: cluster-$(1)
cluster-$(1): $(CLUSTER_BUILD)/$(1)/$(CLUSTER).odb
endef

$(eval $(call cluster_stage,floorplan,$(CLUSTER_BUILD)/synth/$(CLUSTER).v,$(CLUSTER_FLOW_DIR)/floorplan.tcl $(CLUSTER_FLOW_DIR)/pdn.tcl))
$(eval $(call cluster_stage,place,$(CLUSTER_BUILD)/floorplan/$(CLUSTER).odb,$(CLUSTER_FLOW_DIR)/place.tcl))
$(eval $(call cluster_stage,cts,$(CLUSTER_BUILD)/place/$(CLUSTER).odb,$(CLUSTER_FLOW_DIR)/cts.tcl))
$(eval $(call cluster_stage,groute,$(CLUSTER_BUILD)/cts/$(CLUSTER).odb,$(CLUSTER_FLOW_DIR)/groute.tcl))
$(eval $(call cluster_stage,route,$(CLUSTER_BUILD)/groute/$(CLUSTER).odb,$(CLUSTER_FLOW_DIR)/route.tcl))
$(eval $(call cluster_stage,final,$(CLUSTER_BUILD)/route/$(CLUSTER).odb,$(CLUSTER_FLOW_DIR)/final.tcl))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The engines' layout is the GDS that the engine's own sign-off judges.
ENGINE_GDS  = $(ENGINE_BUILD)/final/pec_engine.gds
LAYER_MAP  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
CLUSTER_GDS = $(CELL_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(BANK_SRAM).gds

# The engine's GDS is made by the engine's own targets, which this file
# leaves alone: the merge only follows its content.
$(CLUSTER_BUILD)/final/engine_gds.sum: FORCE
	@test -f $(ENGINE_GDS) || { echo "cluster-gds: no $(ENGINE_GDS), run the engine flow first"; exit 1; }
	$(call stamp,$(ENGINE_GDS),)

$(CLUSTER_BUILD)/final/$(CLUSTER).gds: $(CLUSTER_BUILD)/final/$(CLUSTER).odb $(CLUSTER_BUILD)/final/engine_gds.sum \
                                       $(CLUSTER_FLOW_DIR)/gds.py
	$(PYTHON) $(CLUSTER_FLOW_DIR)/gds.py --def $(CLUSTER_BUILD)/final/$(CLUSTER).def --lef $(CLUSTER_LEFS) \
	  --gds $(CLUSTER_GDS) --block $(ENGINE_GDS) --map $(LAYER_MAP) --top $(CLUSTER) --out $@ \
	  > $(CLUSTER_BUILD)/final/gds.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/final/gds.log; exit 1; }
	@tail -1 $(CLUSTER_BUILD)/final/gds.log

.PHONY: cluster-gds
cluster-gds: $(CLUSTER_BUILD)/final/$(CLUSTER).gds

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
	@for stage in floorplan place $(if $(wildcard $(CLUSTER_BUILD)/final/$(CLUSTER).odb),final); do \
	  FLOW_BUILD=$(CLUSTER_BUILD) CHECK_STAGE=$$stage \
	  $(PNR_RUN) -log $(CLUSTER_BUILD)/check_floorplan.$$stage.log checks/check_cluster_floorplan.tcl \
	    > /dev/null 2>&1; status=$$?; \
	  grep -E '^(check|PASS|FAIL|Error)' $(CLUSTER_BUILD)/check_floorplan.$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDC of
# both levels, from the routed databases. The parasitics are sign-off's
# extraction where a sign-off run has written it, else the flow's.
HANDOFF_DIR = build/views
CLUSTER_VIEW_DIR = $(CLUSTER_BUILD)/views

CLUSTER_TYP_LIBS = $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib \
                   $(VIEWS_DIR)/pec_engine_typ.lib
CLUSTER_VIEW_LIBS_slow = $(CLUSTER_SLOW_LIBS)
CLUSTER_VIEW_LIBS_typ  = $(CLUSTER_TYP_LIBS)
CLUSTER_VIEW_LIBS_fast = $(CLUSTER_FAST_LIBS)

# Once the cluster is signed off, its views take the wires of sign-off's
# extraction of each corner; CLUSTER_VIEW_WIRES=flow takes the flow's own.
CLUSTER_SIGNOFF_DIR ?= build/signoff/$(CLUSTER)
CLUSTER_VIEW_WIRES  ?= $(if $(wildcard $(CLUSTER_SIGNOFF_DIR)/parasitics/$(VIEW_SPEF_slow).spef),signoff,flow)
cluster_view_spef    = $(if $(filter signoff,$(CLUSTER_VIEW_WIRES)),$(1)/parasitics/$(VIEW_SPEF_$(2)).spef)

define cluster_view
$(CLUSTER_VIEW_DIR)/$(CLUSTER)_$(1).lib: $(CLUSTER_BUILD)/final/$(CLUSTER).odb flow/pec_cluster/views.tcl \
                                         $(call cluster_view_spef,$(CLUSTER_SIGNOFF_DIR),$(1))
	@mkdir -p $(CLUSTER_VIEW_DIR)
	$(CLUSTER_ENV) VIEW_DIR=$(CLUSTER_VIEW_DIR) VIEW_CORNER=$(1) VIEW_LIBS="$(CLUSTER_VIEW_LIBS_$(1))" \
	VIEW_SPEF=$(call cluster_view_spef,$(CLUSTER_SIGNOFF_DIR),$(1)) \
	VIEW_RCX=$(RCX_RULES) VIEW_ABSTRACT=$(if $(filter slow,$(1)),1,0) \
	$$(PNR_RUN) -log $(CLUSTER_VIEW_DIR)/views_$(1).log flow/pec_cluster/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(CLUSTER_VIEW_DIR)/views_$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call cluster_view,$(corner))))

# corner names of the parasitics files
SPEF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_spef = $(if $(wildcard build/signoff/$(1)/parasitics/$(2).spef),build/signoff/$(1)/parasitics/$(2).spef,build/$(1)/final/$(1).spef)

# The hand-off target, views, stands in flow/pec_cluster/eco.mk, which
# knows the ECO's folders.
