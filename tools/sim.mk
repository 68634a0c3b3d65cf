# ============================================================================
# sim.mk : testbench builds and runs in Verilator and Poppy
# ============================================================================

SIM_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD      := $(SIM_ROOT)/build/sim
SIM_TOP        := samphire_pue_tb
CORE_PERIOD_NS ?= 8.333
SIM_THREADS    ?= 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
ifneq ($(wildcard $(SIM_ROOT)/design.json),)
SIM_RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_ROOT)/design.json)
else
SIM_RTL_FILES ?= rtl/samphire_pkg.sv $(filter-out rtl/samphire_pkg.sv,$(patsubst $(SIM_ROOT)/%,%,$(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))))
endif

SIM_SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_FILES := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Kit cells that the RTL instantiates (clock gate, reset bypass) take the
# kit's own models, read as libraries.
SIM_CELL_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_CELL_FILES := $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v
SIM_CELL_ARGS  := $(addprefix -v ,$(SIM_CELL_FILES))

SIM_BENCH_FILES := tb/samphire_model_pkg.sv tb/samphire_pue_tb.sv

SIM_SOURCES := $(SIM_SRAM_FILES) \
               $(addprefix $(SIM_ROOT)/,$(SIM_RTL_FILES) $(SIM_BENCH_FILES))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
SIM_RUNS := workload latency stalls reset_readout reset_core malformed config \
            memtest extremes random_1 random_2

sim_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1)) +period_ns=$(CORE_PERIOD_NS)

# A run passes when its last bench line is BENCH PASS and it exits cleanly.
define sim_judge
status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1): $${verdict:-no verdict, exit $$status}"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/V$(SIM_TOP)

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) $(SIM_CELL_FILES)
	@mkdir -p $(SIM_VERILATOR_DIR)
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) -Mdir $(SIM_VERILATOR_DIR) $(SIM_SOURCES) $(SIM_CELL_ARGS) \
	  > $(SIM_VERILATOR_DIR)/build.log 2>&1 || { tail -n 30 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

.PHONY: sim-build
sim-build: $(SIM_VERILATOR_BIN)

sim-verilator-%: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_VERILATOR_DIR)/logs
	@cd $(SIM_ROOT) && start=$$(date +%s.%N); \
	$(SIM_VERILATOR_BIN) $(call sim_plusargs,$*) > $(SIM_VERILATOR_DIR)/logs/$*.log 2>&1; \
	status=$$?; \
	echo "$* $$(echo "$$(date +%s.%N) - $$start" | bc) s" >> $(SIM_VERILATOR_DIR)/logs/times.txt; \
	(exit $$status); $(call sim_judge,$*,$(SIM_VERILATOR_DIR)/logs/$*.log)

# Every run, one after the other; the total wall time is printed last.
.PHONY: sim
sim: $(SIM_VERILATOR_BIN)
	@rm -f $(SIM_VERILATOR_DIR)/logs/times.txt
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-verilator-$$run || failed=$$((failed + 1)); \
	done; \
	echo "runs: $(words $(SIM_RUNS)), failed: $$failed, wall time $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Poppy (four-state)
# ----------------------------------------------------------------------------
SIM_POPPY_DIR := $(SIM_BUILD)/poppy

$(SIM_POPPY_DIR)/files.f: $(SIM_SOURCES) $(SIM_CELL_FILES)
	@mkdir -p $(SIM_POPPY_DIR)
	@printf '%s\n' $(SIM_SOURCES) $(SIM_CELL_ARGS) > $@

sim-poppy-%: $(SIM_POPPY_DIR)/files.f
	@mkdir -p $(SIM_POPPY_DIR)/logs
	@cd $(SIM_ROOT) && poppy sim -f $(SIM_POPPY_DIR)/files.f --top $(SIM_TOP) +define+FUNCTIONAL \
	  --timescale 1ns/1ps --cache $(SIM_POPPY_DIR)/cache --threads $(SIM_THREADS) \
	  $(call sim_plusargs,$*) > $(SIM_POPPY_DIR)/logs/$*.log 2>&1; \
	$(call sim_judge,$*,$(SIM_POPPY_DIR)/logs/$*.log)

.PHONY: sim-poppy
sim-poppy: $(SIM_POPPY_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-poppy-$$run || failed=$$((failed + 1)); \
	done; \
	echo "runs: $(words $(SIM_RUNS)), failed: $$failed"; \
	[ $$failed -eq 0 ]

.PHONY: sim-clean
sim-clean:
	rm -rf $(SIM_VERILATOR_DIR) $(SIM_POPPY_DIR)
