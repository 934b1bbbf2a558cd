# ------------------------------------------------------------------
# project.mk  documents, generated cases and the landing checks
# ------------------------------------------------------------------

PYTHON ?= python3

DOCUMENTS = $(wildcard doc/*.rst) $(wildcard runs/*.rst) tools/README.rst $(wildcard checks/README.rst)

# every document must build without a warning
.PHONY: docs
docs:
	@mkdir -p build/docs
	@for document in $(DOCUMENTS); do \
	  $(PYTHON) -m docutils --halt=warning $$document build/docs/$$(basename $$document .rst).html \
	    || { echo "docs: $$document does not build"; exit 1; }; \
	done
	@echo "docs: $(words $(DOCUMENTS)) documents build"

# the committed cases must equal what the generator writes from the model
.PHONY: check-cases
check-cases:
	@rm -rf build/cases
	@mkdir -p build/cases
	@cp -r tests/cases/. build/cases/
	$(PYTHON) tests/cases/gen_cases.py
	@git diff --exit-code --stat -- tests/cases \
	  || { echo "check-cases: tests/cases differ from the generator's output"; cp -r build/cases/. tests/cases/; exit 1; }
	@echo "check-cases: committed cases are current"

.PHONY: ci
ci:
	checks/ci.sh

# ------------------------------------------------------------------
# Root clock gates in the idle run
# ------------------------------------------------------------------

# The idle run with the engines' gated clocks counted (tb/pec_gate_tb.sv):
# every engine's root gate must stay closed in the idle window. gate-idle
# runs it on the frozen RTL; gate-idle-bad on a copy whose root gate
# enable has its reset term inverted (mutant 14 of record M3, mutant 15
# of release 1.1's ECO'd draw), and passes only when that run fails on
# the count and on nothing else; eco-gate-idle and eco-gate-idle-bad
# (flow/pec_cluster/eco.mk) do the same on the patched RTL and bench.
GATE_DIR        = build/gate_idle
GATE_BENCH     ?= tb/pec_cluster_tb.sv tb/pec_gate_tb.sv
GATE_TERM       = assign gate_enable = !rst_n ||
GATE_TERM_BAD   = assign gate_enable = rst_n ||
# the sources that the bad copy is made from, and its folder
GATE_BAD_FROM  ?= rtl
GATE_BAD_DIR   ?= $(GATE_DIR)/bad

.PHONY: gate-idle gate-idle-bad
gate-idle:
	@$(MAKE) --no-print-directory sim SIM_DIR=$(GATE_DIR)/rtl SIM_TOP=pec_gate_tb \
	  SIM_BENCH_FILES="$(GATE_BENCH)" SIM_TESTS=idle

gate-idle-bad:
	@rm -rf $(GATE_BAD_DIR); mkdir -p $(GATE_BAD_DIR)/rtl
	@cp $(GATE_BAD_FROM)/*.sv $(GATE_BAD_DIR)/rtl/
	@[ "$$(grep -c -F '$(GATE_TERM)' $(GATE_BAD_DIR)/rtl/pec_engine.sv)" = 1 ] \
	  || { echo "gate-idle-bad: FAIL, the root gate's enable is not written as '$(GATE_TERM)'"; exit 1; }
	@sed -i 's/$(GATE_TERM)/$(GATE_TERM_BAD)/' $(GATE_BAD_DIR)/rtl/pec_engine.sv
	@diff $(GATE_BAD_FROM)/pec_engine.sv $(GATE_BAD_DIR)/rtl/pec_engine.sv | sed 's/^/gate-idle-bad: /'; true
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(GATE_BAD_DIR) SIM_TOP=pec_gate_tb \
	     SIM_RTL_FILES="$(patsubst $(GATE_BAD_FROM)/%,$(GATE_BAD_DIR)/rtl/%,$(sort $(wildcard $(GATE_BAD_FROM)/*.sv)))" \
	     SIM_BENCH_FILES="$(GATE_BENCH)" SIM_TESTS=idle; then \
	  echo "gate-idle-bad: FAIL, the idle run passed with the gate held open"; exit 1; fi
	@log=$(GATE_BAD_DIR)/idle.log; \
	others=$$(grep -E '^ERROR|%Error|^BENCH FAIL' $$log | grep -v '^ERROR gate: engine [0-3].s root clock rose'); \
	gates=$$(grep -c "^ERROR gate: engine [0-3].s root clock rose" $$log); \
	if [ -n "$$others" ] || [ "$$gates" != 4 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	  echo "gate-idle-bad: FAIL, the run should fail on the four gate counts alone ($$gates, others: $$others)"; exit 1; fi; \
	echo "gate-idle-bad: passed, the idle run on $(GATE_BAD_FROM) with the term inverted failed on all four root clock counts:"; \
	grep "^ERROR gate" $$log | sed 's/^/gate-idle-bad:   /'

# ------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------

# The engine from the checkout to GDS and the sign-off command on it
# (the cluster's levels check, the engine's views and the first ECO read
# its run); the engine's views from its sign-off parasitics and the
# cluster to GDS; the first ECO on the closed engine; the sign-off
# command on the cluster and on the first ECO's engine side by side (the
# top ECO and the second engine ECO read their parasitics); the second
# engine ECO and its sign-off; the ECO'd engine's views from that run;
# the top ECO on the closed cluster and the sign-off command on it; the
# hand-off views; the project's own checks on the closed and on the
# ECO'd layouts. Every step runs, and the target fails at the end if any
# step failed. Each run's output is in build/signoff/NAME.log.
# SIGNOFF_FLAGS=--release runs the sign-off command at the release bars.
SIGNOFF_JOBS  ?= 8

# The steps call make through a variable of their own: a recipe line
# that names $(MAKE) runs even under make -n, and these lines also run
# the sign-off command, so a dry run must only print them.
SUBMAKE = $(MAKE)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS   = build/signoff

signoff_level = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out build/signoff/$(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	status_$(1)=$$?; tail -1 $(SIGNOFF_LOGS)/$(1).log

.PHONY: signoff own-checks own-checks-eco
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(SUBMAKE) gds                                                         || status=1; \
	$(call signoff_level,pec_engine,$(SIGNOFF_JOBS)); [ $$status_pec_engine -eq 0 ] || status=1; \
	$(SUBMAKE) engine-views cluster-gds                                    || status=1; \
	$(SUBMAKE) eco eco-bench                                               || status=1; \
	( $(call signoff_level,pec_cluster,$(SIGNOFF_JOBS)); exit $$status_pec_cluster ) & cluster=$$!; \
	( $(call signoff_level,pec_engine_eco1,$(SIGNOFF_JOBS)); exit $$status_pec_engine_eco1 ) & engine_eco1=$$!; \
	wait $$cluster || status=1; wait $$engine_eco1 || status=1; \
	$(SUBMAKE) eco2                                                        || status=1; \
	$(call signoff_level,pec_engine_eco,$(SIGNOFF_JOBS)); [ $$status_pec_engine_eco -eq 0 ] || status=1; \
	$(SUBMAKE) eco-views cluster-eco                                       || status=1; \
	$(call signoff_level,pec_cluster_eco,$(SIGNOFF_JOBS)); [ $$status_pec_cluster_eco -eq 0 ] || status=1; \
	$(SUBMAKE) views                                                       || status=1; \
	$(SUBMAKE) own-checks                                                  || status=1; \
	$(SUBMAKE) own-checks-eco                                              || status=1; \
	[ $$status -eq 0 ] && echo "signoff: every step passed" || echo "signoff: a step failed"; \
	exit $$status

# the project's own checks on the closed levels, each run to its end
own-checks:
	@status=0; \
	$(SUBMAKE) view-check VIEW_CHECK_WIRES=signoff                          || status=1; \
	$(SUBMAKE) cluster-view-check                                           || status=1; \
	for check in xcheck scan-sim flat-timing idle-power clock-tree gate-idle gate-idle-bad; do \
	  $(SUBMAKE) $$check                                                  || status=1; \
	done; \
	exit $$status

# ... and on the ECO'd engine and the ECO'd top that holds it
ECO_CHECK_DIR = build/checks-eco
ECO_CHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pec_cluster_eco.json"))["files"]))')

own-checks-eco:
	@status=0; \
	for check in eco-equivalence eco2-equivalence cluster-eco-equivalence \
	             eco-check-floorplan eco2-check-floorplan cluster-eco-check-floorplan \
	             eco-frozen-check eco2-frozen-check cluster-eco-frozen-check eco-sim eco-netlist-sim \
	             eco-request-before eco-gate-idle eco-gate-idle-bad; do \
	  $(SUBMAKE) $$check                                                  || status=1; \
	done; \
	$(SUBMAKE) eco-sim-units                                              || status=1; \
	$(SUBMAKE) eco-port-proof                                             || status=1; \
	$(SUBMAKE) eco-port-proof-bad                                         || status=1; \
	$(SUBMAKE) view-check VIEW_CHECK_WIRES=signoff VIEW_CHECK_DIR=$(ECO_CHECK_DIR)/view-check \
	  VIEW_CHECK_VIEWS=build/pec_engine_eco2/views VIEW_CHECK_ENGINE=build/pec_engine_eco2/eco \
	  VIEW_CHECK_SIGNOFF=build/signoff/pec_engine_eco                    || status=1; \
	$(SUBMAKE) cluster-view-check CLUSTER_VIEW_CHECK_DIR=$(ECO_CHECK_DIR)/cluster-view-check \
	  CLUSTER_VIEW_CHECK_VIEWS=build/pec_cluster_eco/views CLUSTER_VIEW_CHECK_ENGINE=build/pec_engine_eco2/views \
	  CLUSTER_VIEW_CHECK_SIGNOFF=build/signoff/pec_cluster_eco           || status=1; \
	$(SUBMAKE) xcheck CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(ECO_CHECK_RTL)" \
	  XCHECK_ENGINE_NETLIST=build/pec_engine_eco2/synth/pec_engine.v \
	  XCHECK_CLUSTER_NETLIST=build/pec_cluster_eco/synth/pec_cluster.v   || status=1; \
	$(SUBMAKE) scan-sim CHECK_DIR=$(ECO_CHECK_DIR) \
	  SCAN_ENGINE_NETLIST=build/pec_engine_eco2/eco/pec_engine.v \
	  SCAN_CLUSTER_NETLIST=build/pec_cluster_eco/final/pec_cluster.v     || status=1; \
	$(SUBMAKE) flat-timing CHECK_DIR=$(ECO_CHECK_DIR) FLAT_ASSEMBLY=eco \
	  FLAT_ENGINE_OUT=build/signoff/pec_engine_eco FLAT_CLUSTER_OUT=build/signoff/pec_cluster_eco || status=1; \
	$(SUBMAKE) idle-power CHECK_DIR=$(ECO_CHECK_DIR) POWER_BENCH=build/eco_bench/tb/pec_cluster_tb.sv \
	  FLAT_ENGINE_OUT=build/signoff/pec_engine_eco FLAT_CLUSTER_OUT=build/signoff/pec_cluster_eco || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Figures of the top's clock tree
# ------------------------------------------------------------------

# One timing session a corner (slow, typical, fast) on the routed cluster with sign-off's
# parasitics (CLOCK_TREE_WIRES=flow takes the flow's extraction): tree
# cells and wire, the farthest sink from its driver, register slew, the
# top's insertion delay and skew, the engine pins' arrival and the
# latency that the four engine pins share, the engines' mean against the
# top's and the latency where the two part. Records K2 and K3 hold the
# figures.
CLOCK_TREE_DIR    = build/checks/clock_tree
CLOCK_TREE_WIRES ?= signoff
CLOCK_TREE_DB     = build/pec_cluster/final/pec_cluster.odb
CLOCK_TREE_SIGNOFF ?= build/signoff/pec_cluster

uppercase = $(if $(filter slow,$(1)),SLOW,$(if $(filter typ,$(1)),TYP,FAST))
clock_tree_spef = $(if $(filter flow,$(CLOCK_TREE_WIRES)),build/pec_cluster/final/pec_cluster.spef,$(CLOCK_TREE_SIGNOFF)/parasitics/$(CHECK_CORNER_$(1)).spef)

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(CLOCK_TREE_DIR)/*.txt
	@status=0; \
	$(foreach corner,slow typ fast,\
	  TREE_CORNER=$(corner) TREE_RESULT=$(CLOCK_TREE_DIR)/$(corner).txt TREE_LEFS="$(CLUSTER_LEFS)" \
	  TREE_LIBS="$(CLUSTER_$(call uppercase,$(corner))_LIBS)" TREE_DB=$(CLOCK_TREE_DB) \
	  TREE_SPEF=$(call clock_tree_spef,$(corner)) TREE_SDC=$(CLUSTER_SDC) \
	  TREE_ENGINE_LATENCY=$(VIEWS_DIR)/pec_engine_$(corner).latency \
	  $(PNR_RUN) -log $(CLOCK_TREE_DIR)/$(corner).log checks/clock_tree.tcl > /dev/null 2>&1 \
	    || { grep -E '^(Error|clock-tree)' $(CLOCK_TREE_DIR)/$(corner).log | head -5; \
	         echo "clock-tree $(corner): FAIL, the timing run stopped (log $(CLOCK_TREE_DIR)/$(corner).log)"; status=1; }; \
	) \
	[ $$status -eq 0 ] && paste $(CLOCK_TREE_DIR)/slow.txt $(CLOCK_TREE_DIR)/typ.txt $(CLOCK_TREE_DIR)/fast.txt | column -t -s "$$(printf '\t')"; \
	exit $$status

# ------------------------------------------------------------------
# Layout pictures of the documents
# ------------------------------------------------------------------

# doc/images holds these generated pictures of the released GDS: the
# cluster with the ECO'd engines, and the ECO'd engine
PICTURE_CLUSTER_GDS = build/pec_cluster_eco/final/pec_cluster.gds
PICTURE_ENGINE_GDS  = build/pec_engine_eco2/eco/pec_engine.gds
LAYER_PROPERTIES    = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

.PHONY: pictures
pictures: $(PICTURE_CLUSTER_GDS) $(PICTURE_ENGINE_GDS)
	$(or $(PYTHON_EXE),python3) flow/common/picture.py --gds $(PICTURE_CLUSTER_GDS) \
	  --layers $(LAYER_PROPERTIES) --out doc/images/pec_cluster.png --width 900
	$(or $(PYTHON_EXE),python3) flow/common/picture.py --gds $(PICTURE_ENGINE_GDS) \
	  --layers $(LAYER_PROPERTIES) --out doc/images/pec_engine.png --width 700

# ------------------------------------------------------------------
# Engine timing views against the engine's own timing
# ------------------------------------------------------------------

# For each corner, one run of the layout tool times the routed engine on
# wires that it extracts with the flow's rules (VIEW_CHECK_WIRES=signoff
# reads the engine sign-off's parasitics instead), with the constraints
# as the views' script reads them, and checks/view_check.py holds the
# view of that corner against it, port by port. checks/README.rst,
# section 5, gives the figures and the tolerance.
VIEW_CHECK_VIEWS   ?= build/pec_engine/views
VIEW_CHECK_ENGINE  ?= build/pec_engine/final
VIEW_CHECK_CORNERS ?= slow fast
VIEW_CHECK_WIRES   ?= extract
VIEW_CHECK_SIGNOFF ?= build/signoff/pec_engine
VIEW_CHECK_DIR      = build/view-check

view_check_wires = $(if $(filter signoff,$(VIEW_CHECK_WIRES)),$(VIEW_CHECK_SIGNOFF)/parasitics/$(CHECK_CORNER_$(1)).spef,extract)

.PHONY: view-check
view-check:
	@case "$(VIEW_CHECK_WIRES)" in extract|signoff) ;; \
	  *) echo "view-check: FAIL, VIEW_CHECK_WIRES is extract or signoff, not '$(VIEW_CHECK_WIRES)'"; exit 1 ;; esac
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(foreach corner,$(VIEW_CHECK_CORNERS),$(addprefix $(VIEW_CHECK_DIR)/$(corner),.engine .compare .spef .log)) \
	  $(VIEW_CHECK_DIR)/view-check.txt
	@status=0; \
	$(foreach corner,$(VIEW_CHECK_CORNERS),\
	  env -u SIGNOFF_MODE VIEW_CHECK_CORNER=$(corner) VIEW_CHECK_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_CHECK_LEFS="$(KIT_LEFS)" VIEW_CHECK_DB=$(VIEW_CHECK_ENGINE)/pec_engine.odb \
	  VIEW_CHECK_SDC=$(ENGINE_VIEW_SDC) VIEW_CHECK_RC=$(RC_FILE) VIEW_CHECK_RCX=$(RCX_RULES) \
	  VIEW_CHECK_PARASITICS=$(call view_check_wires,$(corner)) VIEW_CHECK_SPEF=$(VIEW_CHECK_DIR)/$(corner).spef \
	  VIEW_CHECK_RESULT=$(VIEW_CHECK_DIR)/$(corner).engine \
	  $(PNR_RUN) -log $(VIEW_CHECK_DIR)/$(corner).log checks/view_check.tcl > /dev/null 2>&1 \
	    || { grep -E '^(Error|view-check)' $(VIEW_CHECK_DIR)/$(corner).log | head -5; \
	         echo "view-check $(corner): FAIL, the timing run stopped (log $(VIEW_CHECK_DIR)/$(corner).log)"; status=1; }; \
	) \
	$(PYTHON) checks/view_check.py --dir $(VIEW_CHECK_DIR) --views $(VIEW_CHECK_VIEWS) \
	  --corners $(VIEW_CHECK_CORNERS) | tee $(VIEW_CHECK_DIR)/view-check.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]

# ------------------------------------------------------------------
# Cluster timing views against the cluster's own timing
# ------------------------------------------------------------------

# For each corner, one run of the layout tool times the cluster on the
# final netlist and parasitics of its sign-off run, with the engines by
# the views that this sign-off reads and the constraints as the cluster's
# view script reads them, and checks/view_check.py holds the cluster's
# view of that corner against it, port by port. checks/README.rst,
# section 6, gives the figures and the tolerance.
CLUSTER_VIEW_CHECK_VIEWS   ?= build/pec_cluster/views
CLUSTER_VIEW_CHECK_SIGNOFF ?= build/signoff/pec_cluster
CLUSTER_VIEW_CHECK_ENGINE  ?= build/pec_engine/views
CLUSTER_VIEW_CHECK_CORNERS ?= slow fast
CLUSTER_VIEW_CHECK_DIR     ?= build/cluster-view-check

# the kit's cells and the bank SRAM of the corner, and the engine's view
cluster_view_check_libs = $(filter-out %/pec_engine_$(1).lib,$(CLUSTER_VIEW_LIBS_$(1))) \
                          $(CLUSTER_VIEW_CHECK_ENGINE)/pec_engine_$(1).lib

.PHONY: cluster-view-check
cluster-view-check:
	@mkdir -p $(CLUSTER_VIEW_CHECK_DIR)
	@rm -f $(foreach corner,$(CLUSTER_VIEW_CHECK_CORNERS),$(addprefix $(CLUSTER_VIEW_CHECK_DIR)/$(corner),.cluster .compare .log)) \
	  $(CLUSTER_VIEW_CHECK_DIR)/cluster-view-check.txt
	@status=0; \
	$(foreach corner,$(CLUSTER_VIEW_CHECK_CORNERS),\
	  env -u SIGNOFF_MODE -u VIEW_CHECK_DB VIEW_CHECK_CORNER=$(corner) \
	  VIEW_CHECK_LIBS="$(call cluster_view_check_libs,$(corner))" \
	  VIEW_CHECK_NETLIST=$(CLUSTER_VIEW_CHECK_SIGNOFF)/layout/final.v VIEW_CHECK_TOP=$(CLUSTER) \
	  VIEW_CHECK_SDC=$(CLUSTER_SDC) \
	  VIEW_CHECK_PARASITICS=$(CLUSTER_VIEW_CHECK_SIGNOFF)/parasitics/$(CHECK_CORNER_$(corner)).spef \
	  VIEW_CHECK_RESULT=$(CLUSTER_VIEW_CHECK_DIR)/$(corner).cluster \
	  $(PNR_RUN) -log $(CLUSTER_VIEW_CHECK_DIR)/$(corner).log checks/view_check.tcl > /dev/null 2>&1 \
	    || { grep -E '^(Error|view-check)' $(CLUSTER_VIEW_CHECK_DIR)/$(corner).log | head -5; \
	         echo "cluster-view-check $(corner): FAIL, the timing run stopped (log $(CLUSTER_VIEW_CHECK_DIR)/$(corner).log)"; status=1; }; \
	) \
	$(PYTHON) checks/view_check.py --design $(CLUSTER) --dir $(CLUSTER_VIEW_CHECK_DIR) --views $(CLUSTER_VIEW_CHECK_VIEWS) \
	  --corners $(CLUSTER_VIEW_CHECK_CORNERS) | tee $(CLUSTER_VIEW_CHECK_DIR)/cluster-view-check.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]
