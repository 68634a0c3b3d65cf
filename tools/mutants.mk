# ============================================================================
# mutants.mk : testbench build of a mutated source tree
# ============================================================================

# MUTANT_TREE holds rtl/ and tb/, MUTANT_DESIGN its design description and
# MUTANT_OUT the build folder. The port trace is bound into the top, so the
# same binary gives the bench verdict and the port changes of each run.
MUTANT_TREE    ?=
MUTANT_DESIGN  ?=
MUTANT_OUT     ?=
MUTANT_THREADS ?= 4
MUTANT_TRACE   := $(SIM_ROOT)/tests/mutants/port_trace.sv

# MUTANT_ASSERT=off builds without the design's assertions, as the sign-off
# command's mutant check reads the RTL.
MUTANT_ASSERT  ?= on
mutant_assert_flags = $(if $(filter off,$(MUTANT_ASSERT)),--no-assert,)

# MUTANT_BENCH names other bench files and MUTANT_TOP their top, in place of
# the design description's bench.
MUTANT_BENCH   ?=
MUTANT_TOP     ?= $(SIM_TOP)

mutant_design_list = $(shell python3 -c 'import json, re, sys; d = json.load(open(sys.argv[1])); files = d["files"] if sys.argv[2] == "files" else d["bench"]["files"]; print(" ".join(re.sub(r"^.*?\b(rtl|tb)/", r"\1/", f) for f in files))' $(MUTANT_DESIGN) $(1))

.PHONY: mutant-build
mutant-build:
	@[ -d "$(MUTANT_TREE)/rtl" ] && [ -f "$(MUTANT_DESIGN)" ] && [ -n "$(MUTANT_OUT)" ] || \
	  { echo "mutant-build: MUTANT_TREE, MUTANT_DESIGN and MUTANT_OUT are needed"; exit 1; }
	@rm -rf $(MUTANT_OUT) && mkdir -p $(MUTANT_OUT)
	@cd $(MUTANT_TREE) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL -j $(MUTANT_THREADS) \
	  --top-module $(MUTANT_TOP) -Mdir $(MUTANT_OUT) $(mutant_assert_flags) \
	  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MUTANT_TREE)/tb/sram_fault_models.sv \
	  $(addprefix $(MUTANT_TREE)/,$(call mutant_design_list,files) $(if $(MUTANT_BENCH),,$(call mutant_design_list,bench))) \
	  $(MUTANT_BENCH) \
	  $(MUTANT_TRACE) $(SIM_CELL_ARGS) > $(MUTANT_OUT)/build.log 2>&1 || { tail -n 30 $(MUTANT_OUT)/build.log; exit 1; }
	@echo "mutant-build: $(MUTANT_OUT)/V$(MUTANT_TOP)"
