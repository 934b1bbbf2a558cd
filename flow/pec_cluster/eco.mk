# ------------------------------------------------------------------
# eco.mk  the ECO'd engine's bench and views, and the cluster with it
# ------------------------------------------------------------------
#
# Included from the root Makefile after the engine's ECO stage
# (flow/pec_engine/eco.mk) and the cluster's flow. The top's layout
# stays as the cluster flow closed it: the ECO changes no engine pin,
# outline or obstruction, so the top is reassembled with the ECO'd
# engine's views and GDS.
#
# target            reads                                   writes
# eco-bench         tb/, tests/, eco/bench_*.patch           build/eco_bench
# eco-sim           patched RTL and bench                    build/eco_sim
# eco-views         ECO database                             $(ECO_BUILD)/views
# cluster-eco-gds   cluster DEF, ECO'd engine GDS            build/pec_cluster_eco

ECO_BENCH_DIR   ?= build/eco_bench
ECO_SIM_DIR     ?= build/eco_sim

# applied in this order, each to the copy that the one before left, with
# the case files that each patch carries
ECO_BENCH_PATCH ?= eco/bench_thread0.patch eco/bench_refill0.patch
ECO_BENCH_CASES_bench_thread0 = thread0 thread0_busy local
ECO_BENCH_CASES_bench_refill0 = refill0_starve refill0_pairs refill0_held refill0_skid refill0_config refill0_reset
ECO_BENCH_CASES  = $(foreach patch,$(ECO_BENCH_PATCH),$(ECO_BENCH_CASES_$(basename $(notdir $(patch)))))
ECO_SIM_TESTS    = $(SIM_TESTS) thread0 thread0_busy $(ECO_BENCH_CASES_bench_refill0)

# ------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------

# The copy is made afresh whenever the bench, its cases or a patch change
# in content. A patch that does not apply stops the target, and so does
# one that applies only with an offset or fuzz, because its hunks then no
# longer match the files that it was checked against. After each patch
# the patched generator writes that patch's cases again in the copy, and
# they must equal the ones that the patch carries.
$(ECO_BENCH_DIR)/inputs.sum: FORCE
	$(call stamp,$(wildcard tb/* tests/cases/* model/*.py) $(ECO_BENCH_PATCH),$(ECO_BENCH_PATCH))

# one patch: arguments patch, its cases
define eco_bench_apply
	@patch -p1 --forward --no-backup-if-mismatch -d $(ECO_BENCH_DIR) < $(1) > $(ECO_BENCH_DIR)/patch.one.log 2>&1 \
	  || { cat $(ECO_BENCH_DIR)/patch.one.log; echo "eco-bench: $(1) does not apply"; exit 1; }
	@if find $(ECO_BENCH_DIR) -name '*.rej' | grep -q .; then echo "eco-bench: rejected hunks in $(1)"; exit 1; fi
	@if grep -E 'offset|fuzz' $(ECO_BENCH_DIR)/patch.one.log; then \
	  echo "eco-bench: $(1) was made against other tb/ or tests/ files, remake it"; exit 1; fi
	@sed 's|^|eco-bench: $(1): |' $(ECO_BENCH_DIR)/patch.one.log
	@rm -rf $(ECO_BENCH_DIR)/patched_cases && mkdir -p $(ECO_BENCH_DIR)/patched_cases
	@cp $(2:%=$(ECO_BENCH_DIR)/tests/cases/%.hex) $(ECO_BENCH_DIR)/patched_cases/
	@cd $(ECO_BENCH_DIR) && PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=$(CURDIR)/model $(PYTHON) tests/cases/gen_cases.py $(2) > generate.log 2>&1 \
	  || { cat $(ECO_BENCH_DIR)/generate.log; echo "eco-bench: the case generator of $(1) failed"; exit 1; }
	@for name in $(2); do \
	  cmp -s $(ECO_BENCH_DIR)/patched_cases/$$name.hex $(ECO_BENCH_DIR)/tests/cases/$$name.hex \
	    || { echo "eco-bench: $$name.hex of $(1) differs from its patched generator's, remake the patch"; exit 1; }; \
	done
	@sed 's/^/eco-bench: generated /' $(ECO_BENCH_DIR)/generate.log

endef

$(ECO_BENCH_DIR)/bench.done: $(ECO_BENCH_DIR)/inputs.sum
	@rm -rf $(ECO_BENCH_DIR)/tb $(ECO_BENCH_DIR)/tests $@
	@mkdir -p $(ECO_BENCH_DIR)/tests
	@cp -r tb $(ECO_BENCH_DIR)/tb
	@cp -r tests/cases $(ECO_BENCH_DIR)/tests/cases
	$(foreach patch,$(ECO_BENCH_PATCH),$(call eco_bench_apply,$(patch),$(ECO_BENCH_CASES_$(basename $(notdir $(patch))))))
	@rm -f $(ECO_BENCH_DIR)/patch.one.log
	@touch $@

.PHONY: eco-bench
eco-bench: $(ECO_BENCH_DIR)/bench.done

# every bench run, the directed runs of both ECOs among them, on the
# patched RTL and bench
.PHONY: eco-sim
eco-sim: $(ECO_RTL_DIR)/rtl.done $(ECO_BENCH_DIR)/bench.done
	$(MAKE) sim SIM_DIR=$(ECO_SIM_DIR) SIM_RTL_FILES="$(sort $(wildcard $(ECO_RTL_DIR)/rtl/*.sv))" \
	  SIM_BENCH_FILES=$(ECO_BENCH_DIR)/tb/pec_cluster_tb.sv SIM_TESTS="$(ECO_SIM_TESTS)"

# ------------------------------------------------------------------
# Views of the ECO'd engine
# ------------------------------------------------------------------

ECO_VIEWS_DIR = $(ECO_BUILD)/views

# sign-off's parasitics of the ECO'd engine once it is signed off
ECO_SIGNOFF_DIR   ?= build/signoff/pec_engine_eco
ECO_VIEW_WIRES    ?= $(if $(wildcard $(ECO_SIGNOFF_DIR)/parasitics/$(VIEW_SPEF_slow).spef),signoff,flow)
ECO_VIEW_SPEF_DIR  = $(if $(filter signoff,$(ECO_VIEW_WIRES)),$(ECO_SIGNOFF_DIR)/parasitics)
ECO_VIEW_SPEFS     = $(if $(ECO_VIEW_SPEF_DIR),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_SPEF_DIR)/$(VIEW_SPEF_$(corner)).spef))
ECO_VIEWS     = $(ECO_VIEWS_DIR)/pec_engine.lef $(VIEW_CORNERS:%=$(ECO_VIEWS_DIR)/pec_engine_%.lib) \
                $(VIEW_CORNERS:%=$(ECO_VIEWS_DIR)/pec_engine_%.latency)

$(ECO_VIEWS_DIR)/inputs.sum: FORCE
	@test -f $(ECO_BUILD)/eco/pec_engine.odb || { echo "eco-views: no ECO database, run make eco first"; exit 1; }
	$(call stamp,$(ECO_BUILD)/eco/pec_engine.odb $(ENGINE_VIEW_SDC) flow/pec_engine/views.tcl flow/common/kit.tcl \
	  $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE) $(RCX_RULES) $(ECO_VIEW_SPEFS),eco $(ECO_VIEW_WIRES))

$(ECO_VIEWS) &: $(ECO_VIEWS_DIR)/inputs.sum
	$(call engine_views_recipe,$(ECO_BUILD),eco,$(ECO_VIEWS_DIR),1,$(ECO_VIEW_SPEF_DIR))

.PHONY: eco-views
eco-views: $(ECO_VIEWS)

# ------------------------------------------------------------------
# Cluster with the ECO'd engine
# ------------------------------------------------------------------

CLUSTER_ECO_BUILD = build/pec_cluster_eco
ECO_ENGINE_GDS    = $(ECO_BUILD)/eco/pec_engine.gds

$(CLUSTER_ECO_BUILD)/inputs.sum: FORCE
	@test -f $(ECO_ENGINE_GDS) || { echo "cluster-eco-gds: no $(ECO_ENGINE_GDS), run make eco first"; exit 1; }
	@test -f $(CLUSTER_BUILD)/final/$(CLUSTER).def || { echo "cluster-eco-gds: no closed cluster, run make cluster-gds first"; exit 1; }
	$(call stamp,$(ECO_ENGINE_GDS) $(CLUSTER_BUILD)/final/$(CLUSTER).def $(CLUSTER_FLOW_DIR)/gds.py,)

$(CLUSTER_ECO_BUILD)/$(CLUSTER).gds: $(CLUSTER_ECO_BUILD)/inputs.sum
	$(PYTHON) $(CLUSTER_FLOW_DIR)/gds.py --def $(CLUSTER_BUILD)/final/$(CLUSTER).def --lef $(CLUSTER_LEFS) \
	  --gds $(CLUSTER_GDS) --block $(ECO_ENGINE_GDS) --map $(LAYER_MAP) --top $(CLUSTER) --out $@ \
	  > $(CLUSTER_ECO_BUILD)/gds.log 2>&1 || { tail -20 $(CLUSTER_ECO_BUILD)/gds.log; exit 1; }
	@tail -1 $(CLUSTER_ECO_BUILD)/gds.log
	@cp $(CLUSTER_BUILD)/final/$(CLUSTER).def $(CLUSTER_ECO_BUILD)/$(CLUSTER).def
	@echo "cluster-eco-gds: the top's layout is the closed cluster's, copied to $(CLUSTER_ECO_BUILD)/$(CLUSTER).def"

.PHONY: cluster-eco-gds
cluster-eco-gds: $(CLUSTER_ECO_BUILD)/$(CLUSTER).gds

# ------------------------------------------------------------------
# Frozen table of the ECO's sign-off
# ------------------------------------------------------------------

ECO_FROZEN = signoff/pec_engine_eco.frozen.toml

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/eco/$(DESIGN).odb
	$(PYTHON) flow/pec_engine/eco_frozen.py --changes $(ECO_BUILD)/eco/eco_changes.txt \
	  --start $(BUILD)/final/$(DESIGN).def --out $(ECO_FROZEN)

# the committed table must be the one that this ECO's changes give
eco-frozen-check: $(ECO_BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(ECO_BUILD)/frozen
	@$(PYTHON) flow/pec_engine/eco_frozen.py --changes $(ECO_BUILD)/eco/eco_changes.txt \
	  --start $(BUILD)/final/$(DESIGN).def --out $(ECO_BUILD)/frozen/$(notdir $(ECO_FROZEN))
	@cmp -s $(ECO_BUILD)/frozen/$(notdir $(ECO_FROZEN)) $(ECO_FROZEN) \
	  || { echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from the ECO's changes (make eco-frozen)"; exit 1; }
	@echo "eco-frozen-check: PASS, $(ECO_FROZEN) matches the ECO's changes"

# ------------------------------------------------------------------
# Hand-off views of both designs
# ------------------------------------------------------------------

# Plain SDC of one mode from a routed database; arguments: folder,
# level, database, libraries, SPEF, LEFs.
define mode_sdc_recipe
	@for mode in func shift; do \
	  FLOW_LEFS="$(6)" FLOW_SDC=constraints/$(2).sdc FLOW_RC=$(RC_FILE) MODE_LIBS="$(4)" MODE_DB=$(3) \
	  MODE_SPEF=$(5) MODE_NAME=$$mode MODE_OUT=$(1)/$(2).$$mode.sdc \
	  $(PNR_RUN) -log $(1)/mode_sdc_$$mode.log flow/common/mode_sdc.tcl > /dev/null 2>&1 \
	    || { tail -20 $(1)/mode_sdc_$$mode.log; exit 1; }; \
	done
endef

# One level's hand-off: arguments folder, level, GDS, netlist, LEF,
# folder of the Liberty views, folder of sign-off's run, database.
define handoff_level
	@mkdir -p $(1)
	cp $(3) $(4) $(5) $(VIEW_CORNERS:%=$(6)/$(2)_%.lib) $(8) $(1)/
	@for corner in $(SPEF_CORNERS); do \
	  [ -f $(7)/parasitics/$$corner.spef ] || { echo "views: no sign-off parasitics $(7)/parasitics/$$corner.spef"; exit 1; }; \
	  cp $(7)/parasitics/$$corner.spef $(1)/$(2).$$corner.spef; \
	done
endef

# the cluster's Liberty views with the ECO'd engine's, on the wires of
# the sign-off run of the cluster with the ECO'd engine
CLUSTER_ECO_VIEW_DIR     = $(CLUSTER_ECO_BUILD)/views
CLUSTER_ECO_SIGNOFF_DIR ?= build/signoff/$(CLUSTER)_eco

define cluster_eco_view
$(CLUSTER_ECO_VIEW_DIR)/$(CLUSTER)_$(1).lib: $(CLUSTER_BUILD)/final/$(CLUSTER).odb flow/pec_cluster/views.tcl $(ECO_VIEWS) \
                                             $(call cluster_view_spef,$(CLUSTER_ECO_SIGNOFF_DIR),$(1))
	@mkdir -p $(CLUSTER_ECO_VIEW_DIR)
	$(CLUSTER_ENV) FLOW_LEFS="$(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_LEFS))" \
	VIEW_DIR=$(CLUSTER_ECO_VIEW_DIR) VIEW_CORNER=$(1) VIEW_LIBS="$(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_VIEW_LIBS_$(1)))" \
	VIEW_SPEF=$(call cluster_view_spef,$(CLUSTER_ECO_SIGNOFF_DIR),$(1)) \
	VIEW_RCX=$(RCX_RULES) VIEW_ABSTRACT=$(if $(filter slow,$(1)),1,0) \
	$$(PNR_RUN) -log $(CLUSTER_ECO_VIEW_DIR)/views_$(1).log flow/pec_cluster/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(CLUSTER_ECO_VIEW_DIR)/views_$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call cluster_eco_view,$(corner))))

# GDS, LEF, Liberty per corner, netlist, SPEF per corner (sign-off's)
# and plain SDC per mode of both levels, closed and after the ECO, with
# the ECO's database; the levels' sign-off runs must have written their
# parasitics.
.PHONY: views
views: $(ENGINE_VIEWS) $(VIEW_CORNERS:%=$(CLUSTER_VIEW_DIR)/$(CLUSTER)_%.lib) \
       $(ECO_VIEWS) $(VIEW_CORNERS:%=$(CLUSTER_ECO_VIEW_DIR)/$(CLUSTER)_%.lib) \
       $(ECO_BUILD)/eco/pec_engine.gds $(CLUSTER_ECO_BUILD)/$(CLUSTER).gds
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_level,$(HANDOFF_DIR)/pec_engine,pec_engine,build/pec_engine/final/pec_engine.gds,build/pec_engine/final/pec_engine.v,$(VIEWS_DIR)/pec_engine.lef,$(VIEWS_DIR),build/signoff/pec_engine,)
	$(call handoff_level,$(HANDOFF_DIR)/$(CLUSTER),$(CLUSTER),$(CLUSTER_BUILD)/final/$(CLUSTER).gds,$(CLUSTER_BUILD)/final/$(CLUSTER).v,$(CLUSTER_VIEW_DIR)/$(CLUSTER).lef,$(CLUSTER_VIEW_DIR),build/signoff/$(CLUSTER),)
	$(call handoff_level,$(HANDOFF_DIR)/pec_engine_eco,pec_engine,$(ECO_BUILD)/eco/pec_engine.gds,$(ECO_BUILD)/eco/pec_engine.v,$(ECO_VIEWS_DIR)/pec_engine.lef,$(ECO_VIEWS_DIR),build/signoff/pec_engine_eco,$(ECO_BUILD)/eco/pec_engine.odb)
	$(call handoff_level,$(HANDOFF_DIR)/$(CLUSTER)_eco,$(CLUSTER),$(CLUSTER_ECO_BUILD)/$(CLUSTER).gds,$(CLUSTER_BUILD)/final/$(CLUSTER).v,$(CLUSTER_ECO_VIEW_DIR)/$(CLUSTER).lef,$(CLUSTER_ECO_VIEW_DIR),build/signoff/$(CLUSTER)_eco,)
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/pec_engine,pec_engine,build/pec_engine/final/pec_engine.odb,$(SLOW_LIBS),build/signoff/pec_engine/parasitics/slow_1p08V_125C.spef,$(KIT_LEFS))
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/pec_engine_eco,pec_engine,$(ECO_BUILD)/eco/pec_engine.odb,$(SLOW_LIBS),build/signoff/pec_engine_eco/parasitics/slow_1p08V_125C.spef,$(KIT_LEFS))
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/$(CLUSTER),$(CLUSTER),$(CLUSTER_BUILD)/final/$(CLUSTER).odb,$(CLUSTER_SLOW_LIBS),build/signoff/$(CLUSTER)/parasitics/slow_1p08V_125C.spef,$(CLUSTER_LEFS))
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/$(CLUSTER)_eco,$(CLUSTER),$(CLUSTER_BUILD)/final/$(CLUSTER).odb,$(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_SLOW_LIBS)),build/signoff/$(CLUSTER)_eco/parasitics/slow_1p08V_125C.spef,$(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_LEFS)))
	@ls $(HANDOFF_DIR)/*
