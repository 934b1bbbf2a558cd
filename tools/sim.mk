# ------------------------------------------------------------------
# sim.mk  simulator commands for the cluster testbench
# ------------------------------------------------------------------

THREADS   ?= 4
VERILATOR ?= verilator
POPPY     ?= poppy
PYTHON    ?= python3

SIM_TESTS  ?= isa workload idle swap backpressure reset commands config errors local lone store_shared
SIM_PERIOD ?= 7.5
SIM_SEED   ?= 1
SIM_DIR    ?= build/bench
SIM_TOP    ?= pec_cluster_tb
TEST       ?= isa

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# kit models: SRAM wrappers with their behavioural cores, and the clock-gate cell
SIM_KIT_FILES = \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SIM_CELL_FILES = $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v

SIM_RTL_FILES   = $(sort $(wildcard rtl/*.sv))
SIM_BENCH_FILES = $(shell grep -v '^\s*\(//\|$$\)' tb/files.f)
SIM_CASE_FILES  = $(addprefix tests/cases/,$(addsuffix .hex,$(SIM_TESTS)))
SIM_FILE_LIST   = $(SIM_DIR)/files.f

$(SIM_FILE_LIST): $(SIM_RTL_FILES) tb/files.f | $(SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_KIT_FILES) $(addprefix -v ,$(SIM_CELL_FILES)) \
	  $(SIM_RTL_FILES) $(SIM_BENCH_FILES) > $@

$(SIM_DIR):
	mkdir -p $@

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

SIM_VERILATOR_DIR = $(SIM_DIR)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/$(SIM_TOP)

SIM_VERILATOR_FLAGS = --binary --timing -j $(THREADS) --top-module $(SIM_TOP) \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN

$(SIM_VERILATOR_BIN): $(SIM_FILE_LIST) $(SIM_BENCH_FILES) $(SIM_RTL_FILES)
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) -Mdir $(SIM_VERILATOR_DIR) -o $(SIM_TOP) \
	  -f $(SIM_FILE_LIST) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/verilator_build.log; exit 1)

# one run: log in SIM_DIR, verdict from the last testbench line
define SIM_VERDICT
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|%Error|^ERROR' $(1); then \
    echo "$(2): passed $$(grep -E '^FIGURE' $(1) | tr '\n' ' ')"; \
  else \
    echo "$(2): FAILED $$(grep -m1 -E '^ERROR|%Error' $(1))"; false; \
  fi
endef

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: sim sim-one sim-poppy sim-poppy-one sim-cases

sim: $(SIM_VERILATOR_BIN)
	@passed=0; failed=0; \
	for name in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/$$name.log; \
	  $(SIM_VERILATOR_BIN) +test=$$name +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if ( $(call SIM_VERDICT,$$log,$$name) ); then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

sim-one: $(SIM_VERILATOR_BIN)
	@$(SIM_VERILATOR_BIN) +test=$(TEST) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(TEST).log 2>&1; \
	$(call SIM_VERDICT,$(SIM_DIR)/$(TEST).log,$(TEST))

sim-poppy: $(SIM_FILE_LIST)
	@passed=0; failed=0; \
	for name in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/$$name.poppy.log; \
	  $(POPPY) sim -f $(SIM_FILE_LIST) --top pec_cluster_tb --seed $(SIM_SEED) \
	    --timescale 1ns/1ps --build-threads $(THREADS) --cache $(SIM_DIR)/poppy \
	    +test=$$name +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if ( $(call SIM_VERDICT,$$log,$$name) ); then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

sim-poppy-one: $(SIM_FILE_LIST)
	@$(POPPY) sim -f $(SIM_FILE_LIST) --top pec_cluster_tb --seed $(SIM_SEED) \
	  --timescale 1ns/1ps --build-threads $(THREADS) --cache $(SIM_DIR)/poppy \
	  +test=$(TEST) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(TEST).poppy.log 2>&1; \
	$(call SIM_VERDICT,$(SIM_DIR)/$(TEST).poppy.log,$(TEST))

sim-cases:
	$(PYTHON) tests/cases/gen_cases.py

# ------------------------------------------------------------------
# Unit bench: refill crossbar and control store
# ------------------------------------------------------------------

SIM_UNIT_DIR   ?= $(SIM_DIR)/units
SIM_UNIT_SEED  ?= 1
SIM_UNIT_TOP    = pec_refill_crossbar_tb
SIM_UNIT_BENCH  = tb/pec_refill_crossbar_tb.sv
SIM_UNIT_LIST   = $(SIM_UNIT_DIR)/files.f
SIM_UNIT_BIN    = $(SIM_UNIT_DIR)/verilator/$(SIM_UNIT_TOP)

SIM_UNIT_VERILATOR_FLAGS = --binary --timing -j $(THREADS) --top-module $(SIM_UNIT_TOP) \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN

$(SIM_UNIT_LIST): $(SIM_RTL_FILES) $(SIM_UNIT_BENCH) | $(SIM_UNIT_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_KIT_FILES) $(addprefix -v ,$(SIM_CELL_FILES)) \
	  $(SIM_RTL_FILES) $(SIM_UNIT_BENCH) > $@

$(SIM_UNIT_DIR):
	mkdir -p $@

$(SIM_UNIT_BIN): $(SIM_UNIT_LIST) $(SIM_UNIT_BENCH) $(SIM_RTL_FILES)
	$(VERILATOR) $(SIM_UNIT_VERILATOR_FLAGS) -Mdir $(SIM_UNIT_DIR)/verilator -o $(SIM_UNIT_TOP) \
	  -f $(SIM_UNIT_LIST) > $(SIM_UNIT_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(SIM_UNIT_DIR)/verilator_build.log; exit 1)

.PHONY: sim-units sim-units-poppy

# fails on anything but BENCH PASS as the last verdict, with no ERROR or %Error line
sim-units: $(SIM_UNIT_BIN)
	@$(SIM_UNIT_BIN) +seed=$(SIM_UNIT_SEED) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_UNIT_DIR)/refill_crossbar.log 2>&1; \
	$(call SIM_VERDICT,$(SIM_UNIT_DIR)/refill_crossbar.log,refill_crossbar)

sim-units-poppy: $(SIM_UNIT_LIST)
	@$(POPPY) sim -f $(SIM_UNIT_LIST) --top $(SIM_UNIT_TOP) --seed $(SIM_SEED) \
	  --timescale 1ns/1ps --build-threads $(THREADS) --cache $(SIM_UNIT_DIR)/poppy \
	  +seed=$(SIM_UNIT_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_UNIT_DIR)/refill_crossbar.poppy.log 2>&1; \
	$(call SIM_VERDICT,$(SIM_UNIT_DIR)/refill_crossbar.poppy.log,refill_crossbar)

# ------------------------------------------------------------------
# Netlist runs of the cluster bench
# ------------------------------------------------------------------

# The cluster runs in two states from a start that sets every register
# and memory bit. In four states the kit's models keep unknown values in
# registers that no reset clears (the last flop of each scan chain, the
# request data registers), and the bench rejects those once reset has
# acted. A start is 'ones', 'zeros' or 'randomN', N seeding the draw.
sim_netlist_start = $$(echo $(1) | sed 's/^ones$$/1/; s/^zeros$$/0/; s/^random/random:/')

# file list of one netlist set: design and bench files, list
sim_netlist_list = printf '%s\n' +define+FUNCTIONAL -nospecify $(SIM_KIT_FILES) $(addprefix -v ,$(SIM_CELL_FILES)) \
  $(1) > $(2)

# one run on one thread, arguments may be shell words: file list, test,
# start, log
SIM_NETLIST_RUN = $(POPPY) sim -f $(1) --top pec_netlist_tb --seed $(SIM_SEED) --timescale 1ns/1ps \
  --threads 1 --build-threads 1 --two-state=$(call sim_netlist_start,$(3)) --two-state-module pec_cluster \
  +test=$(2) +period_ns=$(SIM_PERIOD) > $(4) 2>&1

# lines that fail a netlist run: the bench's errors and verdict, and the
# simulator's errors at compile and at run time
SIM_NETLIST_ERRORS = ^ERROR|^BENCH FAIL|: error:|^poppy: error
