# ------------------------------------------------------------------
# eco.mk  the ECO'd engine's bench and views, and the top's ECO
# ------------------------------------------------------------------
#
# Included from the root Makefile after the engine's ECO stages
# (flow/pec_engine/eco.mk, flow/pec_engine/eco2.mk) and the cluster's
# flow. The top's ECO starts from the closed cluster's routed database
# and writes the hand-off database of $(CLUSTER_ECO_BUILD), its final
# stage; the engines come in as the second engine ECO's views and GDS.
#
# target                       reads                                   writes
# eco-bench                    tb/, tests/, eco/bench_*.patch           build/eco_bench
# eco-sim                      patched RTL and bench                    build/eco_sim
# eco-gate-idle(-bad)          patched RTL and bench                    build/gate_idle/eco(-bad)
# eco-netlist-sim              ECO'd netlists, patched top and bench    build/eco_netlist_sim
# eco-views                    second engine ECO's database             $(ECO_VIEWS_DIR)
# cluster-eco-synth            patched copy of the top's modules        $(CLUSTER_ECO_BUILD)/synth
# cluster-eco                  closed top, its sign-off parasitics      $(CLUSTER_ECO_BUILD)/final
# cluster-eco-equivalence      ECO'd top's netlist, patched copy        a folder of $(CLUSTER_ECO_BUILD)
# cluster-eco-check-floorplan  ECO'd top's database                     $(CLUSTER_ECO_BUILD)/check_floorplan.final.log
# cluster-eco-frozen           the top ECO's list of changes            $(CLUSTER_ECO_FROZEN)

ECO_BENCH_DIR   ?= build/eco_bench
ECO_SIM_DIR     ?= build/eco_sim

# applied in this order, each to the copy that the one before left, with
# the case files that each patch carries
ECO_BENCH_PATCH ?= eco/bench_thread0.patch eco/bench_refill0.patch eco/bench_request.patch
ECO_BENCH_CASES_bench_thread0 = thread0 thread0_busy local
ECO_BENCH_CASES_bench_refill0 = refill0_starve refill0_pairs refill0_held refill0_skid refill0_config refill0_reset \
                                local_refill0 refill0_full refill0_edges refill0_withdraw
ECO_BENCH_CASES_bench_request = request_turns stray_response
ECO_BENCH_CASES  = $(foreach patch,$(ECO_BENCH_PATCH),$(ECO_BENCH_CASES_$(basename $(notdir $(patch)))))
ECO_SIM_TESTS    = $(SIM_TESTS) thread0 thread0_busy $(ECO_BENCH_CASES_bench_refill0) $(ECO_BENCH_CASES_bench_request)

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

# The copy with every patch but the two of the request path holds the
# request slots' lowest-first pick and takes stray responses. Each
# request-path run must fail on it, on the fault that it was written for.
ECO_REQUEST_PATCH  = eco/engine_request_round_robin.patch eco/cluster_rsp_outstanding.patch
ECO_REQUEST_BEFORE ?= build/eco_request_before
$(eval $(call patched_rtl,$(ECO_REQUEST_BEFORE),$(filter-out $(ECO_REQUEST_PATCH),$(ECO_PATCH))))

.PHONY: eco-request-before
eco-request-before: $(ECO_REQUEST_BEFORE)/rtl.done $(ECO_BENCH_DIR)/bench.done
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(ECO_REQUEST_BEFORE)/sim \
	     SIM_RTL_FILES="$(sort $(wildcard $(ECO_REQUEST_BEFORE)/rtl/*.sv))" \
	     SIM_BENCH_FILES=$(ECO_BENCH_DIR)/tb/pec_cluster_tb.sv SIM_TESTS="$(ECO_BENCH_CASES_bench_request)"; then \
	  echo "eco-request-before: FAIL, the request-path runs passed without the repair"; exit 1; fi
	@status=0; \
	for entry in "request_turns:made no transfer" "stray_response:was taken"; do \
	  name=$${entry%%:*}; message=$${entry#*:}; log=$(ECO_REQUEST_BEFORE)/sim/$$name.log; \
	  if [ ! -s $$log ] || grep '%Error' $$log | grep -qv 'errors in run' || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH FAIL" ] \
	     || ! grep -q "^ERROR .*$$message" $$log; then \
	    echo "eco-request-before: FAIL, $$name did not fail on its fault ('$$message')"; status=1; \
	  else \
	    echo "eco-request-before: $$name failed as it must: $$(grep -c "^ERROR .*$$message" $$log) times '$$message'"; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco-request-before: passed, both runs fail on the design before the repair"

# the idle run with the engines' root clocks counted (checks/project.mk,
# gate-idle) on the patched RTL and bench
.PHONY: eco-gate-idle
eco-gate-idle: $(ECO_RTL_DIR)/rtl.done $(ECO_BENCH_DIR)/bench.done
	@$(MAKE) --no-print-directory sim SIM_DIR=$(GATE_DIR)/eco SIM_TOP=pec_gate_tb \
	  SIM_RTL_FILES="$(sort $(wildcard $(ECO_RTL_DIR)/rtl/*.sv))" \
	  SIM_BENCH_FILES="$(ECO_BENCH_DIR)/tb/pec_cluster_tb.sv tb/pec_gate_tb.sv" SIM_TESTS=idle

.PHONY: eco-gate-idle-bad
eco-gate-idle-bad: $(ECO_RTL_DIR)/rtl.done $(ECO_BENCH_DIR)/bench.done
	@$(MAKE) --no-print-directory gate-idle-bad GATE_BAD_FROM=$(ECO_RTL_DIR)/rtl GATE_BAD_DIR=$(GATE_DIR)/eco-bad \
	  GATE_BENCH="$(ECO_BENCH_DIR)/tb/pec_cluster_tb.sv tb/pec_gate_tb.sv"

# ------------------------------------------------------------------
# Bench runs on the ECO'd netlists
# ------------------------------------------------------------------

# Two sets: 'rtl-top' is the patched top RTL with the ECO'd engine
# netlist in all four places, 'netlist-top' the ECO'd top netlist with
# the ECO'd engine netlist. Each test runs from every start, in the order
# of the tests, ECO_NETLIST_JOBS runs at a time on one thread each.
ECO_NETLIST_SIM_DIR ?= build/eco_netlist_sim
ECO_NETLIST_ENGINE  ?= $(ECO2_BUILD)/eco/pec_engine.v
ECO_NETLIST_CLUSTER ?= $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).v
ECO_NETLIST_SETS    ?= rtl-top netlist-top
# local_refill0 repeats the local run (ten minutes a run on netlists)
# ahead of the samples of refill0_skid and refill0_edges and the rounds of
# refill0_withdraw, which the list holds on their own.
ECO_NETLIST_TESTS   ?= thread0 thread0_busy $(filter-out local_refill0,$(ECO_BENCH_CASES_bench_refill0)) \
                       $(ECO_BENCH_CASES_bench_request)
ECO_NETLIST_STARTS  ?= ones zeros random1 random2 random3 random4 random5 random6
# Runs are single-threaded and repeat exactly at any count, so they do
# not follow the layout's pinned THREADS.
ECO_NETLIST_JOBS    ?= 8

ECO_NETLIST_INPUTS = $(ECO_NETLIST_SIM_DIR)/inputs
ECO_NETLIST_BENCH  = $(ECO_BENCH_DIR)/tb/pec_cluster_tb.sv tb/pec_netlist_tb.sv
ECO_NETLIST_MODELS = $(SIM_KIT_FILES) $(SIM_CELL_FILES)
eco_netlist_files_rtl-top     = $(CLUSTER_ECO_RTL) $(ECO_NETLIST_INPUTS)/engine.v
eco_netlist_files_netlist-top = $(ECO_NETLIST_INPUTS)/cluster.v $(ECO_NETLIST_INPUTS)/engine.v

.PHONY: eco-netlist-sim
eco-netlist-sim: $(ECO2_RTL_DIR)/rtl.done $(ECO_BENCH_DIR)/bench.done
	@rm -rf $(ECO_NETLIST_SIM_DIR); mkdir -p $(ECO_NETLIST_INPUTS)
	@for set in $(ECO_NETLIST_SETS); do \
	  case $$set in rtl-top|netlist-top) ;; *) echo "eco-netlist-sim: FAIL, no set '$$set'"; exit 1 ;; esac; \
	done

# Netlists are copied first, so that a stage that rewrites them during
# the runs changes nothing here.
	@for pair in engine:$(ECO_NETLIST_ENGINE) $(if $(filter netlist-top,$(ECO_NETLIST_SETS)),cluster:$(ECO_NETLIST_CLUSTER)); do \
	  name=$${pair%%:*}; netlist=$${pair#*:}; \
	  [ -f "$$netlist" ] || { echo "eco-netlist-sim: FAIL, missing netlist '$$netlist'"; exit 1; }; \
	  cp $$netlist $(ECO_NETLIST_INPUTS)/$$name.v; \
	  [ "$$(grep -v '^\s*$$' $(ECO_NETLIST_INPUTS)/$$name.v | tail -1)" = endmodule ] \
	    || { echo "eco-netlist-sim: FAIL, $$netlist does not end in endmodule"; exit 1; }; \
	  echo "$$name: $$netlist, $$(date -r $$netlist '+%F %T'), sha256 $$(sha256sum < $$netlist | cut -c1-16)" \
	    | tee -a $(ECO_NETLIST_SIM_DIR)/inputs.txt | sed 's/^/eco-netlist-sim: /'; \
	done

# every cell of a netlist must have a model among the files read
	@defined=$$(sed -n 's/^\s*module\s\+\([A-Za-z0-9_]\+\).*/\1/p' $(ECO_NETLIST_MODELS) $(ECO_NETLIST_INPUTS)/*.v | sort -u); \
	for netlist in $(ECO_NETLIST_INPUTS)/*.v; do \
	  used=$$(sed -n 's/^\s*\([A-Za-z_][A-Za-z0-9_]*\)\s\+\S\+\s*(.*/\1/p' $$netlist \
	          | grep -vxE 'module|input|output|inout|wire|reg|assign'); \
	  [ -n "$$used" ] || { echo "eco-netlist-sim: FAIL, no cells in $$netlist"; exit 1; }; \
	  missing=$$(comm -23 <(echo "$$used" | sort -u) <(echo "$$defined") | tr '\n' ' '); \
	  [ -z "$$missing" ] || { echo "eco-netlist-sim: FAIL, no model for cells of $$netlist: $$missing"; exit 1; }; \
	  echo "eco-netlist-sim: $$(basename $$netlist): $$(echo "$$used" | wc -l) cells of $$(echo "$$used" | sort -u | wc -l) kinds, each with a model"; \
	done

	@$(foreach set,$(ECO_NETLIST_SETS),$(call sim_netlist_list,$(eco_netlist_files_$(set)) $(ECO_NETLIST_BENCH),$(ECO_NETLIST_SIM_DIR)/$(set).f);)
	@for test in $(ECO_NETLIST_TESTS); do for set in $(ECO_NETLIST_SETS); do for start in $(ECO_NETLIST_STARTS); do \
	  echo "$$set $$test $$start"; \
	done; done; done > $(ECO_NETLIST_SIM_DIR)/runs.txt

# runs
	@begin=$$(date +%s); \
	while read set test start; do \
	  while [ $$(jobs -rp | wc -l) -ge $(ECO_NETLIST_JOBS) ]; do wait -n; done; \
	  run=$(ECO_NETLIST_SIM_DIR)/$$set.$$test.$$start; \
	  ( first=$$(date +%s); \
	    $(call SIM_NETLIST_RUN,$(ECO_NETLIST_SIM_DIR)/$$set.f,$$test,$$start,$$run.log); \
	    echo "$$? $$(( $$(date +%s) - first ))" > $$run.status ) < /dev/null & \
	done < $(ECO_NETLIST_SIM_DIR)/runs.txt; \
	wait; \
	echo $$(( $$(date +%s) - begin )) > $(ECO_NETLIST_SIM_DIR)/seconds.txt

# A run passes on exit 0, BENCH PASS as its last line, no error line
# and a known start. The start line shows registers that no reset
# clears, which hold unknown bits when the two-state start did not act.
	@while read set test start; do \
	  run=$(ECO_NETLIST_SIM_DIR)/$$set.$$test.$$start; name="$$set $$test $$start"; \
	  read status seconds < $$run.status 2>/dev/null || { status=none; seconds=0; }; \
	  touch $$run.log; \
	  last=$$(tail -1 $$run.log); \
	  errors=$$(grep -c -E '$(SIM_NETLIST_ERRORS)' $$run.log); \
	  values=$$(grep -m1 '^START ' $$run.log | awk '{ for (i = 3; i <= NF; i += 2) printf "%s ", $$i }'); \
	  cycles=$$(grep -E '^NOTE .* [0-9]+ cycles$$' $$run.log | tail -1 | awk '{ print $$(NF-1) }'); \
	  why=""; \
	  [ "$$status" = 0 ] || why="$$why exit $$status,"; \
	  [ "$$last" = "BENCH PASS" ] || why="$$why last line '$$last',"; \
	  [ "$$errors" = 0 ] || why="$$why $$errors error lines,"; \
	  { [ -n "$$values" ] && ! echo "$$values" | grep -q '[^0-9a-fA-F ]'; } || why="$$why start '$$values',"; \
	  if [ -z "$$why" ]; then \
	    echo "eco-netlist-sim $$name: pass, $$cycles cycles, $$seconds s"; \
	  else \
	    echo "eco-netlist-sim $$name: FAIL,$${why%,}, $${cycles:-no} cycles, $$seconds s"; \
	    grep -m2 -E '$(SIM_NETLIST_ERRORS)' $$run.log | sed 's/^/  /'; \
	  fi; \
	done < $(ECO_NETLIST_SIM_DIR)/runs.txt | tee $(ECO_NETLIST_SIM_DIR)/verdict.txt; \
	runs=$$(wc -l < $(ECO_NETLIST_SIM_DIR)/runs.txt); \
	failed=$$(grep -c '^eco-netlist-sim .*: FAIL' $(ECO_NETLIST_SIM_DIR)/verdict.txt); \
	passed=$$(grep -c '^eco-netlist-sim .*: pass' $(ECO_NETLIST_SIM_DIR)/verdict.txt); \
	echo "eco-netlist-sim: $$(cat $(ECO_NETLIST_SIM_DIR)/seconds.txt) s for $$runs runs, $(ECO_NETLIST_JOBS) at a time"; \
	if [ $$passed -eq 0 ] && [ $$failed -eq 0 ]; then \
	  echo "eco-netlist-sim: FAIL, no run ran"; exit 1; \
	elif [ $$failed -gt 0 ] || [ $$passed -ne $$runs ]; then \
	  echo "eco-netlist-sim: FAIL, $$failed of $$runs runs failed:$$(grep '^eco-netlist-sim .*: FAIL' $(ECO_NETLIST_SIM_DIR)/verdict.txt \
	    | sed 's/^eco-netlist-sim \(.*\): FAIL.*/\1/' | tr ' ' . | tr '\n' ' ' | sed 's/^/ /')"; exit 1; \
	else \
	  echo "eco-netlist-sim: PASS, $$passed runs on $(ECO_NETLIST_SETS)"; \
	fi

# ------------------------------------------------------------------
# Views of the ECO'd engine
# ------------------------------------------------------------------

ECO_VIEWS_DIR = $(ECO2_BUILD)/views
ECO_ENGINE_DB = $(ECO2_BUILD)/eco/pec_engine.odb

# sign-off's parasitics of the ECO'd engine once it is signed off
ECO_SIGNOFF_DIR   ?= build/signoff/pec_engine_eco
ECO_VIEW_WIRES    ?= $(if $(wildcard $(ECO_SIGNOFF_DIR)/parasitics/$(VIEW_SPEF_slow).spef),signoff,flow)
ECO_VIEW_SPEF_DIR  = $(if $(filter signoff,$(ECO_VIEW_WIRES)),$(ECO_SIGNOFF_DIR)/parasitics)
ECO_VIEW_SPEFS     = $(if $(ECO_VIEW_SPEF_DIR),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_SPEF_DIR)/$(VIEW_SPEF_$(corner)).spef))
ECO_VIEWS     = $(ECO_VIEWS_DIR)/pec_engine.lef $(VIEW_CORNERS:%=$(ECO_VIEWS_DIR)/pec_engine_%.lib) \
                $(VIEW_CORNERS:%=$(ECO_VIEWS_DIR)/pec_engine_%.latency)

$(ECO_VIEWS_DIR)/inputs.sum: FORCE
	@test -f $(ECO_ENGINE_DB) || { echo "eco-views: no ECO database, run make eco2 first"; exit 1; }
	$(call stamp,$(ECO_ENGINE_DB) $(ENGINE_VIEW_SDC) flow/pec_engine/views.tcl flow/common/kit.tcl \
	  $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(RC_FILE) $(RCX_RULES) $(ECO_VIEW_SPEFS),eco $(ECO_VIEW_WIRES))

$(ECO_VIEWS) &: $(ECO_VIEWS_DIR)/inputs.sum
	$(call engine_views_recipe,$(ECO2_BUILD),eco,$(ECO_VIEWS_DIR),1,$(ECO_VIEW_SPEF_DIR))

.PHONY: eco-views
eco-views: $(ECO_VIEWS)

# ------------------------------------------------------------------
# Top ECO
# ------------------------------------------------------------------

CLUSTER_ECO_BUILD = build/pec_cluster_eco
CLUSTER_ECO_RTL   = $(CLUSTER_MODULES:%=$(ECO2_RTL_DIR)/rtl/%.sv)
ECO_ENGINE_GDS    = $(ECO2_BUILD)/eco/pec_engine.gds

# the top's files with the ECO'd engine's views in place of the closed one's
CLUSTER_ECO_LEFS      = $(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_LEFS))
CLUSTER_ECO_SLOW_LIBS = $(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_SLOW_LIBS))
CLUSTER_ECO_FAST_LIBS = $(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_FAST_LIBS))
CLUSTER_ECO_ENV = FLOW_DESIGN=$(CLUSTER) FLOW_BUILD=$(CLUSTER_ECO_BUILD) \
                  FLOW_LEFS="$(CLUSTER_ECO_LEFS)" FLOW_SLOW_LIBS="$(CLUSTER_ECO_SLOW_LIBS)" \
                  FLOW_FAST_LIBS="$(CLUSTER_ECO_FAST_LIBS)" FLOW_SDC="$(CLUSTER_SDC)" FLOW_RC="$(RC_FILE)" \
                  FLOW_ENGINE_LATENCY=$(ECO_VIEWS_DIR)/pec_engine_slow.latency

# the closed top: database of the final stage and its DEF
CLUSTER_ECO_BASE_DB  = $(CLUSTER_BUILD)/final/$(CLUSTER).odb
CLUSTER_ECO_BASE_DEF = $(CLUSTER_BUILD)/final/$(CLUSTER).def

# Wires of the closed top as sign-off extracted them, one SPEF a corner.
# CLUSTER_ECO_PARASITICS overrides both with one file, for trials (the
# closed top's own $(CLUSTER_BUILD)/final/$(CLUSTER).spef).
CLUSTER_ECO_SPEF_DIR   ?= build/signoff/$(CLUSTER)/parasitics
CLUSTER_ECO_SPEF_slow  ?= $(CLUSTER_ECO_SPEF_DIR)/slow_1p08V_125C.spef
CLUSTER_ECO_SPEF_fast  ?= $(CLUSTER_ECO_SPEF_DIR)/fast_1p32V_m40C.spef
CLUSTER_ECO_PARASITICS ?=
CLUSTER_ECO_SPEFS       = $(if $(CLUSTER_ECO_PARASITICS),$(CLUSTER_ECO_PARASITICS),$(CLUSTER_ECO_SPEF_slow) $(CLUSTER_ECO_SPEF_fast))
CLUSTER_ECO_SPEF_SOURCE = $(if $(CLUSTER_ECO_PARASITICS),flow,signoff)
CLUSTER_ECO_SPEF_PAIRS  = $(if $(CLUSTER_ECO_PARASITICS),slow $(CLUSTER_ECO_PARASITICS) fast $(CLUSTER_ECO_PARASITICS),slow $(CLUSTER_ECO_SPEF_slow) fast $(CLUSTER_ECO_SPEF_fast))

# synthesis of the patched top, the engines by their ECO'd views
CLUSTER_ECO_SYNTH_INPUTS = $(CLUSTER_ECO_RTL) $(CLUSTER_SDC) tools/synth.tcl $(CLUSTER_ECO_SLOW_LIBS) \
                           $(CLUSTER_ECO_LEFS) $(RC_FILE)

$(CLUSTER_ECO_BUILD)/synth/inputs.sum: $(ECO2_RTL_DIR)/rtl.done $(ECO_VIEWS) FORCE
	$(call stamp,$(CLUSTER_ECO_SYNTH_INPUTS),$(SYNTH_EFFORT) $(CLUSTER_PARAMETERS))

$(CLUSTER_ECO_BUILD)/synth/$(CLUSTER).v: $(CLUSTER_ECO_BUILD)/synth/inputs.sum
	SYNTH_TOP=$(CLUSTER) SYNTH_OUT=$(@D) SYNTH_RTL="$(CLUSTER_ECO_RTL)" SYNTH_SDC="$(CLUSTER_SDC)" \
	SYNTH_LIBS="$(CLUSTER_ECO_SLOW_LIBS)" SYNTH_LEFS="$(CLUSTER_ECO_LEFS)" SYNTH_RC="$(RC_FILE)" \
	SYNTH_PARAMETERS="$(CLUSTER_PARAMETERS)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

.PHONY: cluster-eco-synth
cluster-eco-synth: $(CLUSTER_ECO_BUILD)/synth/$(CLUSTER).v

# The patched synthesis with the closed top's scan segments, for the
# netlist update: one session reads the chains, a second rebuilds them.
$(CLUSTER_ECO_BUILD)/final/scan_netlist.v: $(CLUSTER_ECO_BUILD)/synth/$(CLUSTER).v $(CLUSTER_ECO_BASE_DB) flow/eco/scan_netlist.tcl
	@mkdir -p $(@D)
	$(CLUSTER_ECO_ENV) ECO_SCAN_STEP=map ECO_BASE_DB=$(CLUSTER_ECO_BASE_DB) ECO_SCAN_MAP=$(@D)/scan_map.tcl \
	$(PNR_RUN) -log $(@D)/scan_map.log flow/eco/scan_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/scan_map.log; exit 1; }
	$(CLUSTER_ECO_ENV) ECO_SCAN_STEP=netlist ECO_SCAN_MAP=$(@D)/scan_map.tcl ECO_NETLIST=$< ECO_SCAN_NETLIST=$@ \
	$(PNR_RUN) -log $(@D)/scan_netlist.log flow/eco/scan_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/scan_netlist.log; exit 1; }
	@grep -h '^eco scan netlist' $(@D)/scan_map.log $(@D)/scan_netlist.log

CLUSTER_ECO_INPUTS = $(CLUSTER_ECO_BASE_DB) $(CLUSTER_ECO_BUILD)/final/scan_netlist.v $(CLUSTER_ECO_SPEFS) \
                     $(CLUSTER_FLOW_DIR)/eco.tcl flow/eco/procs.tcl flow/eco/signoff_rc.tcl $(PNR_ECO_UPDATE) $(PNR_ECO_REPAIR) $(CLUSTER_SDC) $(FLOW_COMMON) \
                     $(CLUSTER_FLOW_DIR)/setup.tcl $(CLUSTER_FLOW_DIR)/scan.tcl $(CLUSTER_FLOW_DIR)/report.tcl \
                     $(CLUSTER_ECO_SLOW_LIBS) $(CLUSTER_ECO_FAST_LIBS) $(CLUSTER_ECO_LEFS) $(RC_FILE)

# A check that cannot run fails: without the closed top's parasitics
# the stage stops here.
$(CLUSTER_ECO_BUILD)/final/inputs.sum: $(CLUSTER_ECO_BUILD)/final/scan_netlist.v FORCE
	@for file in $(CLUSTER_ECO_SPEFS); do test -r $$file || { \
	  echo "cluster-eco: parasitics $$file are missing; run sign-off of the cluster, or set"; \
	  echo "cluster-eco: CLUSTER_ECO_PARASITICS=$(CLUSTER_BUILD)/final/$(CLUSTER).spef for a trial on its own extraction"; exit 1; }; done
	$(call stamp,$(CLUSTER_ECO_INPUTS),$(CLUSTER_ECO_SPEF_SOURCE) $(THREADS) $(ECO_RC_SCALES))

$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb: $(CLUSTER_ECO_BUILD)/final/inputs.sum
	@rm -f $@
	$(CLUSTER_ECO_ENV) ECO_BASE_DB=$(CLUSTER_ECO_BASE_DB) ECO_SCAN_NETLIST=$(CLUSTER_ECO_BUILD)/final/scan_netlist.v \
	ECO_SPEFS="$(CLUSTER_ECO_SPEF_PAIRS)" ECO_SPEF_SOURCE=$(CLUSTER_ECO_SPEF_SOURCE) \
	$(PNR_RUN) -log $(CLUSTER_ECO_BUILD)/final/eco.log $(CLUSTER_FLOW_DIR)/eco.tcl > /dev/null 2>&1 \
	  || { tail -30 $(CLUSTER_ECO_BUILD)/final/eco.log; exit 1; }
	@grep -E '^cluster-eco: (TRIAL|before|after|update|clock|scan|repair|fill|changes|done)' $(CLUSTER_ECO_BUILD)/final/eco.log

# the engines' layout is the GDS that the ECO'd engine's sign-off judges
$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).gds: $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb $(ECO_ENGINE_GDS) $(CLUSTER_FLOW_DIR)/gds.py
	$(PYTHON) $(CLUSTER_FLOW_DIR)/gds.py --def $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).def --lef $(CLUSTER_ECO_LEFS) \
	  --gds $(CLUSTER_GDS) --block $(ECO_ENGINE_GDS) --map $(LAYER_MAP) --top $(CLUSTER) --out $@ \
	  > $(CLUSTER_ECO_BUILD)/final/gds.log 2>&1 || { tail -20 $(CLUSTER_ECO_BUILD)/final/gds.log; exit 1; }
	@tail -1 $(CLUSTER_ECO_BUILD)/final/gds.log

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).gds

# The ECO'd top's netlist against the patched copy of the top's
# modules, the engines and bank SRAMs compared at their pins and the
# scan outputs off both sides; only exit 0 passes.
.PHONY: cluster-eco-equivalence
cluster-eco-equivalence: $(ECO2_RTL_DIR)/rtl.done
	@test -f $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).v || { echo "cluster-eco-equivalence: no ECO netlist in $(CLUSTER_ECO_BUILD)/final"; exit 1; }
	@test -d $(CLUSTER_ECO_BUILD)/synth/stages || { echo "cluster-eco-equivalence: no synthesis stages in $(CLUSTER_ECO_BUILD)/synth"; exit 1; }
	EQUIV_X=free $(EQUIV_RUN) $(CLUSTER) $(CLUSTER_ECO_BUILD) final "$(CLUSTER_ECO_RTL)" "$(CLUSTER_ECO_SLOW_LIBS)" "scan_out"

.PHONY: cluster-eco-check-floorplan
cluster-eco-check-floorplan:
	@test -f $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb || { echo "cluster-eco-check-floorplan: no ECO database in $(CLUSTER_ECO_BUILD)/final"; exit 1; }
	@$(CLUSTER_ECO_ENV) CHECK_STAGE=final \
	$(PNR_RUN) -log $(CLUSTER_ECO_BUILD)/check_floorplan.final.log checks/check_cluster_floorplan.tcl \
	  > /dev/null 2>&1; status=$$?; \
	grep -E '^(check|PASS|FAIL|Error)' $(CLUSTER_ECO_BUILD)/check_floorplan.final.log; \
	exit $$status

# ------------------------------------------------------------------
# Frozen table of the top ECO's sign-off
# ------------------------------------------------------------------

# The start is the closed top's DEF, which the stage reads; the
# exceptions are the cells that the top ECO removed, moved or resized.
CLUSTER_ECO_FROZEN = signoff/$(CLUSTER)_eco.frozen.toml
CLUSTER_ECO_FROZEN_ARGS = --changes $(CLUSTER_ECO_BUILD)/final/eco_changes.txt --start $(CLUSTER_ECO_BASE_DEF) \
                          --name $(CLUSTER)_eco --what "top's refill and request-path ECO" --target cluster-eco-frozen \
                          --source $(CLUSTER_ECO_BUILD)/final/eco_changes.txt \
                          --reason "refill and request-path ECO on the closed cluster's top: outline, pins, engines, SRAMs and unchanged cells stay"

.PHONY: cluster-eco-frozen cluster-eco-frozen-check
cluster-eco-frozen: $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb
	$(PYTHON) flow/pec_engine/eco_frozen.py $(CLUSTER_ECO_FROZEN_ARGS) --out $(CLUSTER_ECO_FROZEN)

cluster-eco-frozen-check: $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb
	@mkdir -p $(CLUSTER_ECO_BUILD)/frozen
	@$(PYTHON) flow/pec_engine/eco_frozen.py $(CLUSTER_ECO_FROZEN_ARGS) --out $(CLUSTER_ECO_BUILD)/frozen/$(notdir $(CLUSTER_ECO_FROZEN))
	@cmp -s $(CLUSTER_ECO_BUILD)/frozen/$(notdir $(CLUSTER_ECO_FROZEN)) $(CLUSTER_ECO_FROZEN) \
	  || { echo "cluster-eco-frozen-check: FAIL, $(CLUSTER_ECO_FROZEN) differs from the top ECO's changes (make cluster-eco-frozen)"; exit 1; }
	@echo "cluster-eco-frozen-check: PASS, $(CLUSTER_ECO_FROZEN) matches the top ECO's changes"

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

# the ECO'd top's Liberty views with the ECO'd engine's, on the wires of
# the ECO'd top's sign-off run
CLUSTER_ECO_VIEW_DIR     = $(CLUSTER_ECO_BUILD)/views
CLUSTER_ECO_SIGNOFF_DIR ?= build/signoff/$(CLUSTER)_eco

define cluster_eco_view
$(CLUSTER_ECO_VIEW_DIR)/$(CLUSTER)_$(1).lib: $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb flow/pec_cluster/views.tcl $(ECO_VIEWS) \
                                             $(call cluster_view_spef,$(CLUSTER_ECO_SIGNOFF_DIR),$(1))
	@mkdir -p $(CLUSTER_ECO_VIEW_DIR)
	$(CLUSTER_ECO_ENV) VIEW_DIR=$(CLUSTER_ECO_VIEW_DIR) VIEW_CORNER=$(1) VIEW_LIBS="$(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(CLUSTER_VIEW_LIBS_$(1)))" \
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
       $(ECO_ENGINE_GDS) $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).gds
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_level,$(HANDOFF_DIR)/pec_engine,pec_engine,build/pec_engine/final/pec_engine.gds,build/pec_engine/final/pec_engine.v,$(VIEWS_DIR)/pec_engine.lef,$(VIEWS_DIR),build/signoff/pec_engine,)
	$(call handoff_level,$(HANDOFF_DIR)/$(CLUSTER),$(CLUSTER),$(CLUSTER_BUILD)/final/$(CLUSTER).gds,$(CLUSTER_BUILD)/final/$(CLUSTER).v,$(CLUSTER_VIEW_DIR)/$(CLUSTER).lef,$(CLUSTER_VIEW_DIR),build/signoff/$(CLUSTER),)
	$(call handoff_level,$(HANDOFF_DIR)/pec_engine_eco,pec_engine,$(ECO_ENGINE_GDS),$(ECO2_BUILD)/eco/pec_engine.v,$(ECO_VIEWS_DIR)/pec_engine.lef,$(ECO_VIEWS_DIR),build/signoff/pec_engine_eco,$(ECO_ENGINE_DB))
	$(call handoff_level,$(HANDOFF_DIR)/$(CLUSTER)_eco,$(CLUSTER),$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).gds,$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).v,$(CLUSTER_ECO_VIEW_DIR)/$(CLUSTER).lef,$(CLUSTER_ECO_VIEW_DIR),build/signoff/$(CLUSTER)_eco,$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb)
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/pec_engine,pec_engine,build/pec_engine/final/pec_engine.odb,$(SLOW_LIBS),build/signoff/pec_engine/parasitics/slow_1p08V_125C.spef,$(KIT_LEFS))
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/pec_engine_eco,pec_engine,$(ECO_ENGINE_DB),$(SLOW_LIBS),build/signoff/pec_engine_eco/parasitics/slow_1p08V_125C.spef,$(KIT_LEFS))
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/$(CLUSTER),$(CLUSTER),$(CLUSTER_BUILD)/final/$(CLUSTER).odb,$(CLUSTER_SLOW_LIBS),build/signoff/$(CLUSTER)/parasitics/slow_1p08V_125C.spef,$(CLUSTER_LEFS))
	$(call mode_sdc_recipe,$(HANDOFF_DIR)/$(CLUSTER)_eco,$(CLUSTER),$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb,$(CLUSTER_ECO_SLOW_LIBS),build/signoff/$(CLUSTER)_eco/parasitics/slow_1p08V_125C.spef,$(CLUSTER_ECO_LEFS))
	@ls $(HANDOFF_DIR)/*

# ------------------------------------------------------------------
# Unit bench of the patched crossbar
# ------------------------------------------------------------------

ECO_UNITS_DIR   ?= build/eco_units
ECO_UNITS_PATCH ?= eco/bench_units_refill0.patch
ECO_UNITS_BENCH  = $(ECO_UNITS_DIR)/tb/pec_refill_crossbar_tb.sv

# The frozen unit bench with the patch, in a copy made afresh whenever
# either changes in content. A patch that applies only with an offset or
# fuzz stops the target, as for the cluster bench.
$(ECO_UNITS_DIR)/inputs.sum: FORCE
	$(call stamp,tb/pec_refill_crossbar_tb.sv $(ECO_UNITS_PATCH),$(ECO_UNITS_PATCH))

$(ECO_UNITS_DIR)/bench.done: $(ECO_UNITS_DIR)/inputs.sum
	@rm -rf $(ECO_UNITS_DIR)/tb $@
	@mkdir -p $(ECO_UNITS_DIR)/tb
	@cp tb/pec_refill_crossbar_tb.sv $(ECO_UNITS_DIR)/tb/
	@patch -p1 --forward --no-backup-if-mismatch -d $(ECO_UNITS_DIR) < $(ECO_UNITS_PATCH) > $(ECO_UNITS_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_UNITS_DIR)/patch.log; echo "eco-sim-units: $(ECO_UNITS_PATCH) does not apply"; exit 1; }
	@if find $(ECO_UNITS_DIR)/tb -name '*.rej' | grep -q .; then echo "eco-sim-units: rejected hunks in $(ECO_UNITS_PATCH)"; exit 1; fi
	@if grep -E 'offset|fuzz' $(ECO_UNITS_DIR)/patch.log; then \
	  echo "eco-sim-units: $(ECO_UNITS_PATCH) was made against another unit bench, remake it"; exit 1; fi
	@sed 's|^|eco-sim-units: $(ECO_UNITS_PATCH): |' $(ECO_UNITS_DIR)/patch.log
	@touch $@

# the patched unit bench on the patched RTL; only BENCH PASS passes
.PHONY: eco-sim-units
eco-sim-units: $(ECO_RTL_DIR)/rtl.done $(ECO_UNITS_DIR)/bench.done
	$(MAKE) sim-units SIM_DIR=$(ECO_UNITS_DIR) SIM_RTL_FILES="$(sort $(wildcard $(ECO_RTL_DIR)/rtl/*.sv))" \
	  SIM_UNIT_BENCH=$(ECO_UNITS_BENCH)

# ------------------------------------------------------------------
# Stage timing against sign-off's
# ------------------------------------------------------------------

# Each ECO'd level's database timed three ways in mode func: on the
# stage's extraction at nominal RC, on the same extraction at sign-off's
# corner scales, and on sign-off's own parasitics. The table compares the
# worst endpoints of sign-off with the stage's figures for them.
ECO_RC_DIR ?= build/eco_rc_table
ECO_RC_SOURCES = nominal signoff_rc signoff

.PHONY: eco-rc-table
eco-rc-table:
	@test -f $(ECO2_BUILD)/eco/$(DESIGN).odb -a -f $(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb \
	  || { echo "eco-rc-table: FAIL, an ECO'd database is missing"; exit 1; }
	@rm -rf $(ECO_RC_DIR); mkdir -p $(ECO_RC_DIR)
	@for source in $(ECO_RC_SOURCES); do \
	  ECO_LEVEL=pec_engine ECO_DB=$(ECO2_BUILD)/eco/$(DESIGN).odb RC_SOURCE=$$source \
	  FLOW_BUILD=$(ECO_RC_DIR)/pec_engine SLACK_FILE=$(ECO_RC_DIR)/pec_engine.$$source.txt \
	  ECO_SPEFS="slow build/signoff/pec_engine_eco/parasitics/slow_1p08V_125C.spef fast build/signoff/pec_engine_eco/parasitics/fast_1p32V_m40C.spef" \
	  $(PNR_RUN) -log $(ECO_RC_DIR)/pec_engine.$$source.log flow/eco/endpoint_slacks.tcl > /dev/null 2>&1 & \
	  $(CLUSTER_ECO_ENV) FLOW_BUILD=$(ECO_RC_DIR)/pec_cluster ECO_LEVEL=pec_cluster RC_SOURCE=$$source \
	  ECO_DB=$(CLUSTER_ECO_BUILD)/final/$(CLUSTER).odb SLACK_FILE=$(ECO_RC_DIR)/pec_cluster.$$source.txt \
	  ECO_SPEFS="slow build/signoff/pec_cluster_eco/parasitics/slow_1p08V_125C.spef fast build/signoff/pec_cluster_eco/parasitics/fast_1p32V_m40C.spef" \
	  $(PNR_RUN) -log $(ECO_RC_DIR)/pec_cluster.$$source.log flow/eco/endpoint_slacks.tcl > /dev/null 2>&1 & \
	done; wait
	@$(PYTHON) flow/eco/rc_table.py $(ECO_RC_DIR) 100

# ------------------------------------------------------------------
# The refill paths of both tops
# ------------------------------------------------------------------

# The worst path from an engine's request pins to a bank's address and to
# an engine's fill_req_ready, split into cells, wires and clock, on each
# top's sign-off netlist and parasitics with its engine views.
ECO_PATHS_DIR ?= build/eco_paths
ECO_PATHS_ENDS = address u_engine_*/fill_req_valid|u_engine_*/fill_req_addr*|u_engine_*/fill_req_thread* \
                 u_control_store.g_bank\[*\].u_bank.u_macro/A_ADDR* \
                 grant u_engine_*/fill_req_valid|u_engine_*/fill_req_addr*|u_engine_*/fill_req_thread* \
                 u_engine_*/fill_req_ready

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@for level in closed eco; do \
	  case $$level in \
	    closed) libs="$(CLUSTER_SLOW_LIBS)"; out=build/signoff/pec_cluster ;; \
	    eco)    libs="$(CLUSTER_ECO_SLOW_LIBS)"; out=build/signoff/pec_cluster_eco ;; \
	  esac; \
	  test -f $$out/layout/final.odb || { echo "eco-paths: FAIL, no sign-off layout in $$out"; exit 1; }; \
	  PATH_LIBS="$$libs" PATH_DB=$$out/layout/final.odb PATH_SPEF=$$out/parasitics/slow_1p08V_125C.spef \
	  PATH_SDC=$(CLUSTER_SDC) PATH_REPORT=$(ECO_PATHS_DIR)/$$level.txt PATH_ENDS='$(ECO_PATHS_ENDS)' \
	  $(CHECK_OPENROAD) -log $(ECO_PATHS_DIR)/$$level.log flow/eco/path_wires.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_PATHS_DIR)/$$level.log; exit 1; }; \
	  grep -E '^(path|cells)' $(ECO_PATHS_DIR)/$$level.txt; \
	done
