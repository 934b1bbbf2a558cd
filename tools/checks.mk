# ------------------------------------------------------------------
# checks.mk  tool commands of the project's own checks
# ------------------------------------------------------------------

CHECK_DIR    ?= build/checks
CHECK_PYTHON ?= python3
CHECK_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------
# Kit views of every check
# ------------------------------------------------------------------

CHECK_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_SRAM_MODELS = $(CHECK_SRAMS:%=$(CHECK_KIT)/sg13g2_sram/verilog/%.v) \
                    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Liberty corner names of the cells and of the SRAMs
CHECK_CORNER_slow = slow_1p08V_125C
CHECK_CORNER_typ  = typ_1p20V_25C
CHECK_CORNER_fast = fast_1p32V_m40C
CHECK_SRAM_CORNER_slow = slow_1p08V_125C
CHECK_SRAM_CORNER_typ  = typ_1p20V_25C
CHECK_SRAM_CORNER_fast = fast_1p32V_m55C
check_libs = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CHECK_CORNER_$(1)).lib \
             $(CHECK_SRAMS:%=$(CHECK_KIT)/sg13g2_sram/lib/%_$(CHECK_SRAM_CORNER_$(1)).lib)

CHECK_RTL = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# simulator in four states, kit models from the FUNCTIONAL views
CHECK_SIM = $(POPPY) sim --seed 1 --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# layout tool session, ended by the script
CHECK_PNR = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# The engine's port times are read under its sign-off constraints as the
# sign-off command reads them, in OpenROAD: laypnr's copy of the SDC's
# mean-arrival helper takes another reference register (0.226 ns earlier
# on the ECO'd engine of release 1.2), so its budgets would not be sign-off's.
CHECK_OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit

# ------------------------------------------------------------------
# xcheck: unknown outputs after reset
# ------------------------------------------------------------------

XCHECK_LEVELS          ?= rtl netlist
XCHECK_ENGINE_NETLIST  ?= build/pec_engine/synth/pec_engine.v
XCHECK_CLUSTER_NETLIST ?= build/pec_cluster/synth/pec_cluster.v
XCHECK_BENCH            = tb/pec_xcheck_tb.sv
XCHECK_DIR              = $(CHECK_DIR)/xcheck

.PHONY: xcheck
xcheck:
	@rm -rf $(XCHECK_DIR); mkdir -p $(XCHECK_DIR); failed=0; \
	for level in $(XCHECK_LEVELS); do \
	  folder=$(XCHECK_DIR)/$$level; mkdir -p $$folder; \
	  case $$level in \
	    rtl)     design="$(addprefix -v ,$(CHECK_CELL_MODELS)) $(CHECK_RTL)" ;; \
	    netlist) design="-nospecify $(CHECK_CELL_MODELS) $(XCHECK_ENGINE_NETLIST) $(XCHECK_CLUSTER_NETLIST)" ;; \
	    *)       echo "xcheck: unknown level $$level"; failed=1; continue ;; \
	  esac; \
	  missing=""; \
	  for file in $$design; do \
	    case $$file in -*) ;; *) [ -f $$file ] || missing="$$missing $$file" ;; esac; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "xcheck $$level: FAIL, missing$$missing"; failed=1; continue; \
	  fi; \
	  printf '%s\n' +define+FUNCTIONAL $(CHECK_SRAM_MODELS) $$design $(XCHECK_BENCH) > $$folder/files.f; \
	  $(CHECK_SIM) -f $$folder/files.f --top pec_xcheck_tb --cache $$folder/cache > $$folder/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|XCHECK (unknown|note))' $$folder/sim.log | sed "s/^/xcheck $$level: /"; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^XCHECK (PASS|FAIL)' $$folder/sim.log | tail -1)" = "XCHECK PASS" ]; then \
	    echo "xcheck $$level: PASS"; \
	  else \
	    echo "xcheck $$level: FAIL (exit $$status, log $$folder/sim.log)"; \
	    grep -m3 -E 'ERROR|[Ee]rror' $$folder/sim.log; failed=1; \
	  fi; \
	done; \
	echo "xcheck: netlists $(XCHECK_ENGINE_NETLIST) (x4), $(XCHECK_CLUSTER_NETLIST)"; \
	if [ $$failed -eq 0 ]; then echo "xcheck: PASS ($(XCHECK_LEVELS))"; else echo "xcheck: FAIL"; exit 1; fi

# ------------------------------------------------------------------
# flat-timing: both levels in one timing session
# ------------------------------------------------------------------

# signoff: each level's sign-off folder (layout/final.v, parasitics/CORNER.spef)
# latest, or a stage name: the flow's layout of that stage
FLAT_STAGE       ?= signoff
FLAT_ENGINE_OUT  ?= build/signoff/pec_engine
FLAT_CLUSTER_OUT ?= build/signoff/pec_cluster
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= slow fast
FLAT_SDC         ?= constraints/pec_cluster.sdc
FLAT_ENGINE_SDC  ?= constraints/pec_engine_assembly.sdc constraints/pec_engine_shares.sdc
FLAT_ASSEMBLY    ?= closed
FLAT_DIR          = $(CHECK_DIR)/flat_timing

FLAT_LAYOUT_STAGES = floorplan global place cts route final
flat_latest = $(lastword $(foreach stage,$(FLAT_LAYOUT_STAGES),$(if $(wildcard build/$(1)/$(stage)/$(1).def),$(stage))))
flat_stage  = $(if $(filter latest,$(FLAT_STAGE)),$(call flat_latest,$(1)),$(FLAT_STAGE))

FLAT_ENGINE_STAGE  = $(call flat_stage,pec_engine)
FLAT_CLUSTER_STAGE = $(call flat_stage,pec_cluster)
FLAT_CLOCKS        = $(if $(filter cts route final,$(FLAT_ENGINE_STAGE)),propagated,ideal)

# A routed stage of the flow comes with its netlist and extracted SPEF,
# which are copied. An earlier stage has its netlist written from the DEF
# and its wires estimated from placement, in one session a level.
# Arguments: level, stage, LEF files, extra Liberty, folder.
define check_estimate
	@stage=$(2); folder=build/$(1)/$$stage; \
	if [ -z "$$stage" ] || [ ! -f $$folder/$(1).def ]; then \
	  echo "$(notdir $(5)): FAIL, no DEF of $(1) at stage '$$stage'"; exit 1; \
	fi; \
	if [ -f $$folder/$(1).spef ] && [ -f $$folder/$(1).v ]; then \
	  cp $$folder/$(1).v $$folder/$(1).spef $(5)/inputs/; \
	  echo "extracted $(5)/inputs/$(1).spef" > $(5)/inputs/$(1).status; \
	else \
	  cp $$folder/$(1).def $(5)/inputs/; \
	  FLAT_LEFS="$(3)" FLAT_LIBS="$(call check_libs,slow) $(4)" FLAT_DEF=$(5)/inputs/$(1).def \
	  FLAT_RC=$(RC_FILE) FLAT_SPEF=$(5)/inputs/$(1).spef FLAT_NETLIST=$(5)/inputs/$(1).v \
	  FLAT_STATUS=$(5)/inputs/$(1).status \
	  $(CHECK_PNR) -log $(5)/estimate_$(1).log checks/flat_parasitics.tcl > /dev/null 2>&1 \
	    || { tail -5 $(5)/estimate_$(1).log; echo "$(notdir $(5)): FAIL, wire estimate of $(1)"; exit 1; }; \
	fi; \
	echo "$(1): stage $$stage, $$folder, $$(cat $(5)/inputs/$(1).status)" >> $(5)/inputs.txt
endef

# the SPEF of a level, or none where it has no placement (shell)
check_spef = $$(awk '{ print ($$1 == "none" || $$1 == "unplaced") ? "none" : $$2; exit }' $(1))

.PHONY: flat-timing flat-timing-inputs
flat-timing-inputs:
	@rm -rf $(FLAT_DIR); mkdir -p $(FLAT_DIR)/inputs
ifeq ($(FLAT_STAGE),signoff)
	@missing=""; \
	for file in $(FLAT_ENGINE_OUT)/layout/final.v $(FLAT_CLUSTER_OUT)/layout/final.v \
	            $(foreach corner,$(FLAT_CORNERS),$(FLAT_ENGINE_OUT)/parasitics/$(CHECK_CORNER_$(corner)).spef \
	                                             $(FLAT_CLUSTER_OUT)/parasitics/$(CHECK_CORNER_$(corner)).spef); do \
	  [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "flat-timing: FAIL, missing$$missing"; \
	  echo "flat-timing: sign-off has not written final netlists and parasitics; FLAT_STAGE=latest times the flow's last layout"; \
	  exit 1; \
	fi
	@{ echo "inputs: final netlists and extracted parasitics, clocks propagated"; \
	   echo "pec_engine: $(FLAT_ENGINE_OUT)/layout/final.v, $(FLAT_ENGINE_OUT)/parasitics"; \
	   echo "pec_cluster: $(FLAT_CLUSTER_OUT)/layout/final.v, $(FLAT_CLUSTER_OUT)/parasitics"; } > $(FLAT_DIR)/inputs.txt
else
	@echo "inputs: layout stages of the flow, one parasitics set for both corners, clocks $(FLAT_CLOCKS)" > $(FLAT_DIR)/inputs.txt
	$(call check_estimate,pec_engine,$(FLAT_ENGINE_STAGE),$(KIT_LEFS),,$(FLAT_DIR))
	$(call check_estimate,pec_cluster,$(FLAT_CLUSTER_STAGE),$(CLUSTER_LEFS),$(VIEWS_DIR)/pec_engine_slow.lib,$(FLAT_DIR))
endif

flat-timing: flat-timing-inputs
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in \
	      slow) libs="$(call check_libs,slow)"; \
	            engine_spef=$(FLAT_ENGINE_OUT)/parasitics/$(CHECK_CORNER_slow).spef; \
	            cluster_spef=$(FLAT_CLUSTER_OUT)/parasitics/$(CHECK_CORNER_slow).spef ;; \
	      fast) libs="$(call check_libs,fast)"; \
	            engine_spef=$(FLAT_ENGINE_OUT)/parasitics/$(CHECK_CORNER_fast).spef; \
	            cluster_spef=$(FLAT_CLUSTER_OUT)/parasitics/$(CHECK_CORNER_fast).spef ;; \
	      *)    echo "flat-timing: unknown corner $$corner"; exit 1 ;; \
	    esac; \
	    if [ "$(FLAT_STAGE)" = signoff ]; then \
	      engine_netlist=$(FLAT_ENGINE_OUT)/layout/final.v; cluster_netlist=$(FLAT_CLUSTER_OUT)/layout/final.v; \
	      clocks=propagated; \
	    else \
	      engine_netlist=$(FLAT_DIR)/inputs/pec_engine.v; cluster_netlist=$(FLAT_DIR)/inputs/pec_cluster.v; \
	      engine_spef=$(call check_spef,$(FLAT_DIR)/inputs/pec_engine.status); \
	      cluster_spef=$(call check_spef,$(FLAT_DIR)/inputs/pec_cluster.status); \
	      clocks=$(FLAT_CLOCKS); \
	    fi; \
	    times=$(FLAT_DIR)/$${mode}_$$corner.times; \
	    if [ "$(FLAT_STAGE)" = signoff ]; then \
	      FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_ENGINE_DB=$(FLAT_ENGINE_OUT)/layout/final.odb FLAT_ENGINE_SPEF=$$engine_spef \
	      FLAT_ENGINE_SDC="$(FLAT_ENGINE_SDC)" ENGINE_ASSEMBLY=$(FLAT_ASSEMBLY) PORT_TIMES=$$times \
	      $(CHECK_OPENROAD) -log $(FLAT_DIR)/$${mode}_$$corner.times.log checks/engine_port_times.tcl > /dev/null 2>&1 \
	        || { grep -E '^(Error|port-times)' $(FLAT_DIR)/$${mode}_$$corner.times.log | head -5; rm -f $$times; }; \
	    else \
	      echo "none all flow-layout" > $$times; \
	    fi; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$$clocks FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC) \
	    FLAT_ENGINE_NETLIST=$$engine_netlist FLAT_CLUSTER_NETLIST=$$cluster_netlist \
	    FLAT_ENGINE_SPEF=$$engine_spef FLAT_CLUSTER_SPEF=$$cluster_spef PORT_TIMES=$$times \
	    FLAT_RESULT=$(FLAT_DIR)/$${mode}_$$corner.result FLAT_PATHS=$(FLAT_DIR)/$${mode}_$$corner.paths \
	    FLAT_BUDGETS=$(FLAT_DIR)/$${mode}_$$corner.budgets \
	    $(CHECK_PNR) -log $(FLAT_DIR)/$${mode}_$$corner.log checks/flat_timing.tcl > /dev/null 2>&1 \
	      || { grep -E '^(Error|flat-timing)' $(FLAT_DIR)/$${mode}_$$corner.log | head -5; }; \
	  done; \
	done
	@$(CHECK_PYTHON) checks/flat_timing_summary.py $(FLAT_DIR) \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner)))

# ------------------------------------------------------------------
# scan-sim: a pattern through every chain
# ------------------------------------------------------------------

# the cluster, unless DESIGN is given on the command line
SCAN_DESIGN ?= $(if $(filter command line,$(origin DESIGN)),$(DESIGN),pec_cluster)
SCAN_STAGE  ?= latest
SCAN_DIR     = $(CHECK_DIR)/scan_sim
SCAN_BENCH   = tb/pec_scan_tb.sv

# stages that can hold stitched chains, in flow order
SCAN_STAGES = global place cts route final
scan_netlist = $(if $(filter latest,$(SCAN_STAGE)),$(lastword $(foreach stage,$(SCAN_STAGES),$(wildcard build/$(1)/$(stage)/$(1).v))),build/$(1)/$(SCAN_STAGE)/$(1).v)

SCAN_ENGINE_NETLIST  ?= $(call scan_netlist,pec_engine)
SCAN_CLUSTER_NETLIST ?= $(call scan_netlist,pec_cluster)
SCAN_NETLISTS = $(SCAN_ENGINE_NETLIST) $(if $(filter pec_cluster,$(SCAN_DESIGN)),$(SCAN_CLUSTER_NETLIST))
SCAN_LEFS     = $(TECH_LEF) $(CELL_LEF) $(CHECK_SRAMS:%=$(CHECK_KIT)/sg13g2_sram/lef/%.lef)

.PHONY: scan-sim
scan-sim:
	@rm -rf $(SCAN_DIR); mkdir -p $(SCAN_DIR)/inputs
	@case "$(SCAN_DESIGN)" in pec_engine|pec_cluster) ;; \
	  *) echo "scan-sim: FAIL, no scan bench for $(SCAN_DESIGN)"; exit 1 ;; esac
	@for netlist in $(SCAN_NETLISTS); do \
	  [ -f "$$netlist" ] || { echo "scan-sim: FAIL, missing netlist '$$netlist'"; exit 1; }; \
	done; \
	[ -n "$(strip $(SCAN_ENGINE_NETLIST))" ] || { echo "scan-sim: FAIL, no stitched engine netlist"; exit 1; }
	@cp $(SCAN_NETLISTS) $(SCAN_DIR)/inputs/
	@echo "scan-sim: $(SCAN_DESIGN) from $(SCAN_NETLISTS)"
	@SCAN_TOP=$(SCAN_DESIGN) SCAN_LEFS="$(SCAN_LEFS)" SCAN_RESULT=$(SCAN_DIR)/chains.txt \
	SCAN_NETLISTS="$(addprefix $(SCAN_DIR)/inputs/,$(notdir $(SCAN_NETLISTS)))" \
	$(CHECK_PNR) -log $(SCAN_DIR)/chains.log checks/scan_chains.tcl > /dev/null 2>&1; status=$$?; \
	grep -E '^scan-chains' $(SCAN_DIR)/chains.log; \
	grep -q -E '^flops [0-9]+ on_chains [0-9]+' $(SCAN_DIR)/chains.txt 2>/dev/null \
	  || { grep -m3 -E '^Error' $(SCAN_DIR)/chains.log; echo "scan-sim: FAIL, chains not traced"; exit 1; }; \
	awk '/^flops/ && $$2 != $$4 { print "scan-sim: FAIL, " $$2 - $$4 " scan flops on no chain"; bad = 1 } \
	     END { exit bad }' $(SCAN_DIR)/chains.txt || exit 1; \
	[ $$status -eq 0 ] || { echo "scan-sim: FAIL, chains broken"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(if $(filter pec_engine,$(SCAN_DESIGN)),+define+SCAN_ENGINE) -nospecify \
	  $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(addprefix $(SCAN_DIR)/inputs/,$(notdir $(SCAN_NETLISTS))) \
	  $(SCAN_BENCH) > $(SCAN_DIR)/files.f
	@lengths=$$(awk '/^chain/ { printf "+chain_length_%s=%s ", $$2, $$4 }' $(SCAN_DIR)/chains.txt); \
	$(CHECK_SIM) -f $(SCAN_DIR)/files.f --top pec_scan_tb --cache $(SCAN_DIR)/cache $$lengths \
	  > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^SCAN chain' $(SCAN_DIR)/sim.log | sed 's/^SCAN/scan-sim:/'; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_DIR)/sim.log | tail -1)" = "SCAN PASS" ]; then \
	  echo "scan-sim: PASS ($(SCAN_DESIGN), 8 chains, shift at 40 ns)"; \
	else \
	  grep -m3 -E 'ERROR|[Ee]rror' $(SCAN_DIR)/sim.log; \
	  echo "scan-sim: FAIL ($(SCAN_DESIGN), log $(SCAN_DIR)/sim.log)"; exit 1; \
	fi

# ------------------------------------------------------------------
# idle-power: idle against workload standard-cell power
# ------------------------------------------------------------------

# signoff: each level's sign-off folder; latest, or a stage name, as for
# flat-timing
POWER_STAGE        ?= signoff
POWER_ENGINE_OUT   ?= $(FLAT_ENGINE_OUT)
POWER_CLUSTER_OUT  ?= $(FLAT_CLUSTER_OUT)
POWER_PERIOD_NS    ?= 7.5
POWER_SDC          ?= constraints/pec_cluster.sdc
POWER_DIR           = $(CHECK_DIR)/idle_power
POWER_BENCH         = tb/pec_cluster_tb.sv
POWER_WRAPPER       = tb/pec_power_tb.sv
POWER_RUNS          = idle workload

power_stage = $(if $(filter latest,$(POWER_STAGE)),$(call flat_latest,$(1)),$(POWER_STAGE))
POWER_ENGINE_STAGE  = $(call power_stage,pec_engine)
POWER_CLUSTER_STAGE = $(call power_stage,pec_cluster)
POWER_CLOCKS        = $(if $(filter final cts route,$(POWER_ENGINE_STAGE)),propagated,ideal)

ifeq ($(POWER_STAGE),signoff)
POWER_ENGINE_NETLIST  = $(POWER_ENGINE_OUT)/layout/final.v
POWER_CLUSTER_NETLIST = $(POWER_CLUSTER_OUT)/layout/final.v
else
POWER_ENGINE_NETLIST  = $(POWER_DIR)/inputs/pec_engine.v
POWER_CLUSTER_NETLIST = $(POWER_DIR)/inputs/pec_cluster.v
endif

.PHONY: idle-power idle-power-inputs idle-power-sim
idle-power-inputs:
	@rm -rf $(POWER_DIR); mkdir -p $(POWER_DIR)/inputs
ifeq ($(POWER_STAGE),signoff)
	@missing=""; \
	for file in $(POWER_ENGINE_NETLIST) $(POWER_CLUSTER_NETLIST) \
	            $(POWER_ENGINE_OUT)/parasitics/$(CHECK_CORNER_typ).spef \
	            $(POWER_CLUSTER_OUT)/parasitics/$(CHECK_CORNER_typ).spef; do \
	  [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "idle-power: FAIL, missing$$missing"; \
	  echo "idle-power: sign-off has not written final netlists and parasitics; POWER_STAGE=latest uses the flow's last layout"; \
	  exit 1; \
	fi
	@{ echo "inputs: final netlists, extracted parasitics at $(CHECK_CORNER_typ), clocks propagated"; \
	   echo "pec_engine: $(POWER_ENGINE_NETLIST), $(POWER_ENGINE_OUT)/parasitics/$(CHECK_CORNER_typ).spef"; \
	   echo "pec_cluster: $(POWER_CLUSTER_NETLIST), $(POWER_CLUSTER_OUT)/parasitics/$(CHECK_CORNER_typ).spef"; \
	 } > $(POWER_DIR)/inputs.txt
	@echo "final $(POWER_ENGINE_OUT)/parasitics/$(CHECK_CORNER_typ).spef" > $(POWER_DIR)/inputs/pec_engine.status
	@echo "final $(POWER_CLUSTER_OUT)/parasitics/$(CHECK_CORNER_typ).spef" > $(POWER_DIR)/inputs/pec_cluster.status
else
	@echo "inputs: layout stages of the flow, $(CHECK_CORNER_typ) Liberty, clocks $(POWER_CLOCKS)" > $(POWER_DIR)/inputs.txt
	$(call check_estimate,pec_engine,$(POWER_ENGINE_STAGE),$(KIT_LEFS),,$(POWER_DIR))
	$(call check_estimate,pec_cluster,$(POWER_CLUSTER_STAGE),$(CLUSTER_LEFS),$(VIEWS_DIR)/pec_engine_slow.lib,$(POWER_DIR))
endif

# Flops and memories start at zero in two states, as the kit's models
# would otherwise keep unknown values that no reset clears. Each run's
# window comes from its own figures on the netlist.
idle-power-sim: idle-power-inputs
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) \
	  $(POWER_ENGINE_NETLIST) $(POWER_CLUSTER_NETLIST) $(POWER_BENCH) $(POWER_WRAPPER) > $(POWER_DIR)/gate.f
	@for run in $(POWER_RUNS); do \
	  begin=$$(date +%s); \
	  $(CHECK_SIM) -f $(POWER_DIR)/gate.f --top pec_power_tb --cache $(POWER_DIR)/gate_cache \
	    --two-state=0 --two-state-module pec_cluster \
	    +test=$$run +period_ns=$(POWER_PERIOD_NS) +power_vcd=$(POWER_DIR)/$$run.vcd \
	    > $(POWER_DIR)/gate_$$run.log 2>&1; status=$$?; \
	  start=$$(awk -v name=$${run}_start_ns '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER_DIR)/gate_$$run.log); \
	  end=$$(awk -v name=$${run}_end_ns '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER_DIR)/gate_$$run.log); \
	  echo "$$run: window $$start ns to $$end ns, gate-level run $$(( $$(date +%s) - begin )) s," \
	       "dump $$(du -m $(POWER_DIR)/$$run.vcd 2>/dev/null | cut -f1) MB $$(grep -E '^FIGURE mips' $(POWER_DIR)/gate_$$run.log)" \
	    >> $(POWER_DIR)/inputs.txt; \
	  if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_DIR)/gate_$$run.log | tail -1)" != "BENCH PASS" ] \
	     || [ -z "$$start" ] || [ -z "$$end" ] || [ ! -s $(POWER_DIR)/$$run.vcd ]; then \
	    grep -m3 -E '^ERROR|[Ee]rror' $(POWER_DIR)/gate_$$run.log; \
	    echo "idle-power: FAIL, gate-level run $$run (log $(POWER_DIR)/gate_$$run.log)"; exit 1; \
	  fi; \
	  echo "$$start $$end" > $(POWER_DIR)/$$run.window; \
	done

idle-power: idle-power-sim
	@for run in $(POWER_RUNS); do \
	  read start end < $(POWER_DIR)/$$run.window; \
	  POWER_RUN=$$run POWER_CLOCKS=$(POWER_CLOCKS) POWER_RESULT=$(POWER_DIR)/$$run.result \
	  POWER_LIBS="$(call check_libs,typ)" POWER_SDC=$(POWER_SDC) \
	  POWER_ENGINE_NETLIST=$(POWER_ENGINE_NETLIST) POWER_CLUSTER_NETLIST=$(POWER_CLUSTER_NETLIST) \
	  POWER_ENGINE_SPEF=$(call check_spef,$(POWER_DIR)/inputs/pec_engine.status) \
	  POWER_CLUSTER_SPEF=$(call check_spef,$(POWER_DIR)/inputs/pec_cluster.status) \
	  POWER_VCD=$(POWER_DIR)/$$run.vcd POWER_SCOPE=pec_power_tb/bench/dut \
	  POWER_BEGIN_PS=$$(awk -v t=$$start 'BEGIN { printf "%d", t * 1000 }') \
	  POWER_END_PS=$$(awk -v t=$$end 'BEGIN { printf "%d", t * 1000 }') \
	  $(CHECK_PNR) -log $(POWER_DIR)/power_$$run.log checks/idle_power.tcl > /dev/null 2>&1 \
	    || grep -m5 -E '^(Error|idle-power)' $(POWER_DIR)/power_$$run.log; \
	done
	@$(CHECK_PYTHON) checks/idle_power_summary.py $(POWER_DIR)
