# ------------------------------------------------------------------
# eco.mk  thread-0 priority ECO on the closed engine database
# ------------------------------------------------------------------
#
# Included from the root Makefile, whose kit, design and stamp settings
# it uses. The frozen RTL and the closed engine database stay as they
# are: the patches go to copies of rtl/ under build/, the copy with the
# thread-0 patch alone is synthesized into $(ECO_BUILD)/synth, and the
# first ECO stage reads the closed database and writes its own into
# $(ECO_BUILD)/eco. The second ECO (flow/pec_engine/eco2.mk) starts
# from there, with every patch.
#
# target                reads                                writes
# eco-rtl               rtl/, the patches of ECO_PATCH       build/eco/rtl, and
#                                                            build/eco1/rtl with ECO1_PATCH
# eco-synth             thread-0 copy                        $(ECO_BUILD)/synth
# eco                   closed database, its netlist,        $(ECO_BUILD)/eco
#                       sign-off parasitics, eco synthesis
# eco-equivalence       ECO netlist, patched copy            a folder of $(ECO_BUILD)
# eco-check-floorplan   ECO database                         $(ECO_BUILD)/check_floorplan.eco.log
# eco-frozen            list of changes                      $(ECO_FROZEN)

ECO_BUILD    ?= build/pec_engine_eco
ECO_RTL_DIR  ?= build/eco
# applied in this order: the thread pick, the refill requests of the
# engine and of the top, then the request slots' round robin and the
# top's outstanding tags, each against the copy that the one before left
ECO_PATCH    ?= eco/engine_thread0.patch eco/engine_refill0.patch eco/cluster_refill0.patch \
                eco/cluster_rsp_thread.patch eco/engine_request_round_robin.patch \
                eco/cluster_rsp_outstanding.patch

# the first ECO's copy, with the thread pick alone
ECO1_RTL_DIR ?= build/eco1
ECO1_PATCH   ?= eco/engine_thread0.patch
ECO_RTL       = $(ENGINE_MODULES:%=$(ECO1_RTL_DIR)/rtl/%.sv)

# the closed engine: database of the final stage and its netlist
ECO_BASE     ?= $(BUILD)/final
ECO_BASE_DB   = $(ECO_BASE)/$(DESIGN).odb
ECO_BASE_V    = $(ECO_BASE)/$(DESIGN).v

# Wires of the closed engine as sign-off extracted them, one SPEF a
# corner. ECO_PARASITICS overrides both with one file, for trials
# before sign-off has run (the flow's own $(ECO_BASE)/$(DESIGN).spef);
# the stage then says so in its output.
ECO_SIGNOFF_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
ECO_SPEF_slow ?= $(ECO_SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
ECO_SPEF_fast ?= $(ECO_SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
ECO_PARASITICS ?=
ECO_SPEFS     = $(if $(ECO_PARASITICS),$(ECO_PARASITICS),$(ECO_SPEF_slow) $(ECO_SPEF_fast))

ECO_SCRIPTS   = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_cones.py

# ------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------

# A copy is made afresh whenever rtl/ or a patch changes in content.
# A patch that does not apply stops the target, and so does one that
# applies only with an offset or fuzz, because its hunks then no longer
# match the files that it was checked against. Arguments: folder,
# patches in order.
define patched_rtl
$(1)/inputs.sum: FORCE
	$$(call stamp,$(wildcard rtl/*.sv) $(2),$(2))

$(1)/rtl.done: $(1)/inputs.sum
	@rm -rf $(1)/rtl $(1)/patch.log $$@
	@cp -r rtl $(1)/rtl
	@for file in $(2); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$$$file > $(1)/patch.one.log 2>&1 \
	    || { cat $(1)/patch.one.log; echo "eco-rtl: $$$$file does not apply"; exit 1; }; \
	  if find $(1)/rtl -name '*.rej' | grep -q .; then echo "eco-rtl: rejected hunks in $$$$file"; exit 1; fi; \
	  if grep -E 'offset|fuzz' $(1)/patch.one.log; then \
	    echo "eco-rtl: $$$$file was made against other files, remake it"; exit 1; fi; \
	  sed "s|^|$$$$file: |" $(1)/patch.one.log >> $(1)/patch.log; \
	done
	@rm -f $(1)/patch.one.log
	@sed 's|^|eco-rtl: $(1): |' $(1)/patch.log
	@touch $$@
endef

$(eval $(call patched_rtl,$(ECO_RTL_DIR),$(ECO_PATCH)))
$(eval $(call patched_rtl,$(ECO1_RTL_DIR),$(ECO1_PATCH)))

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/rtl.done $(ECO1_RTL_DIR)/rtl.done

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

ECO_SYNTH_INPUTS = $(ECO_RTL) $(ENGINE_SDC) tools/synth.tcl $(SLOW_LIBS) $(KIT_LEFS) $(RC_FILE)

$(ECO_BUILD)/synth/inputs.sum: $(ECO1_RTL_DIR)/rtl.done FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS),$(SYNTH_EFFORT) $(ENGINE_PARAMETERS))

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sum
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC="$(ENGINE_SDC)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RC="$(RC_FILE)" \
	SYNTH_PARAMETERS="$(ENGINE_PARAMETERS)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

# ------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------

# The cone script runs in Python with NumPy and sweeps its miters in ABC.
ECO_PYTHON ?= python3
ECO_ABC    ?= yosys-abc

ECO_SPEF_SOURCE = $(if $(ECO_PARASITICS),flow,signoff)
ECO_SPEF_PAIRS  = $(if $(ECO_PARASITICS),slow $(ECO_PARASITICS) fast $(ECO_PARASITICS),slow $(ECO_SPEF_slow) fast $(ECO_SPEF_fast))

ECO_INPUTS = $(ECO_BASE_DB) $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_SPEFS) $(ECO_SCRIPTS) $(ENGINE_SDC) \
             $(FLOW_COMMON) $(FLOW_DIR)/setup.tcl $(SLOW_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE)

# A check that cannot run fails: without the closed engine's
# parasitics the stage stops here.
$(ECO_BUILD)/eco/inputs.sum: $(ECO_BUILD)/synth/$(DESIGN).v FORCE
	@test -r $(ECO_BASE_DB) || { echo "eco: the closed database $(ECO_BASE_DB) is missing"; exit 1; }
	@for file in $(ECO_SPEFS); do test -r $$file || { \
	  echo "eco: parasitics $$file are missing; run sign-off of the engine, or set"; \
	  echo "eco: ECO_PARASITICS=$(ECO_BASE)/$(DESIGN).spef for a trial on the flow's own extraction"; exit 1; }; done
	$(call stamp,$(ECO_INPUTS),$(ECO_SPEF_SOURCE) $(THREADS))

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_BUILD)/eco/inputs.sum
	@rm -f $@
	FLOW_BUILD=$(ECO_BUILD) ECO_BASE_DB=$(ECO_BASE_DB) ECO_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v \
	ECO_SPEFS="$(ECO_SPEF_PAIRS)" ECO_SPEF_SOURCE=$(ECO_SPEF_SOURCE) ECO_CONES=$(FLOW_DIR)/eco_cones.py \
	ECO_PYTHON=$(ECO_PYTHON) ECO_ABC=$(ECO_ABC) \
	$(PNR_RUN) -log $(ECO_BUILD)/eco/eco.log $(FLOW_DIR)/eco.tcl > /dev/null 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco/eco.log; exit 1; }
	@grep -E '^(eco: (TRIAL|before|after|scan|changes|done)|eco cones:)' $(ECO_BUILD)/eco/eco.log

$(ECO_BUILD)/eco/$(DESIGN).gds: $(ECO_BUILD)/eco/$(DESIGN).odb flow/common/gds.py
	$(PYTHON) flow/common/gds.py --def $(ECO_BUILD)/eco/$(DESIGN).def --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	  --map $(LAYER_MAP) --top $(DESIGN) --out $@ > $(ECO_BUILD)/eco/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/eco/gds.log

.PHONY: eco
eco: $(ECO_BUILD)/eco/$(DESIGN).gds

# ------------------------------------------------------------------
# Checks of the ECO
# ------------------------------------------------------------------

# The ECO netlist against the patched RTL, with the scan outputs off
# both sides as in the equivalence target; only exit 0 passes.
.PHONY: eco-equivalence
eco-equivalence: $(ECO1_RTL_DIR)/rtl.done
	@test -f $(ECO_BUILD)/eco/$(DESIGN).v || { echo "eco-equivalence: no ECO netlist in $(ECO_BUILD)/eco"; exit 1; }
	@test -d $(ECO_BUILD)/synth/stages || { echo "eco-equivalence: no synthesis stages in $(ECO_BUILD)/synth"; exit 1; }
	$(EQUIV_RUN) $(DESIGN) $(ECO_BUILD) eco "$(ECO_RTL)" "$(SLOW_LIBS)" "scan_out"

# floorplan, scan chain and root gate targets on the ECO database
.PHONY: eco-check-floorplan
eco-check-floorplan:
	@test -f $(ECO_BUILD)/eco/$(DESIGN).odb || { echo "eco-check-floorplan: no ECO database in $(ECO_BUILD)/eco"; exit 1; }
	@CHECK_STAGE=eco FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN) -log $(ECO_BUILD)/check_floorplan.eco.log checks/check_floorplan.tcl \
	  > /dev/null 2>&1; status=$$?; \
	grep -E '^(check|PASS|FAIL|Error)' $(ECO_BUILD)/check_floorplan.eco.log; \
	exit $$status

# ------------------------------------------------------------------
# Frozen table of the ECO's sign-off
# ------------------------------------------------------------------

ECO_FROZEN = signoff/pec_engine_eco1.frozen.toml
ECO_FROZEN_ARGS = --changes $(ECO_BUILD)/eco/eco_changes.txt --start $(BUILD)/final/$(DESIGN).def \
                  --name pec_engine_eco1 --what "engine's thread-0 ECO"

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/eco/$(DESIGN).odb
	$(PYTHON) flow/pec_engine/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

# the committed table must be the one that this ECO's changes give
eco-frozen-check: $(ECO_BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(ECO_BUILD)/frozen
	@$(PYTHON) flow/pec_engine/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_BUILD)/frozen/$(notdir $(ECO_FROZEN))
	@cmp -s $(ECO_BUILD)/frozen/$(notdir $(ECO_FROZEN)) $(ECO_FROZEN) \
	  || { echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from the ECO's changes (make eco-frozen)"; exit 1; }
	@echo "eco-frozen-check: PASS, $(ECO_FROZEN) matches the ECO's changes"
