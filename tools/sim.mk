# ============================================================================
# sim.mk : testbench builds and runs in Poppy
# ============================================================================

SIM_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD      := $(SIM_ROOT)/build/sim
SIM_TOP        := samphire_pue_tb
CORE_PERIOD_NS ?= 7.5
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

# The bench takes the macro models that sign-off is given: the kit's
# behavioral core under wrappers that can hold one read bit of one macro.
# The scan shift bench keeps the kit's own macro views.
SIM_MACRO_FILES := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SIM_ROOT)/tb/sram_fault_models.sv

SIM_SOURCES := $(SIM_MACRO_FILES) \
               $(addprefix $(SIM_ROOT)/,$(SIM_RTL_FILES) $(SIM_BENCH_FILES))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The runs are the bench plusargs of design.json. Each is named after its test
# and seed (random_1) and kept as name:plusargs, with commas for spaces.
comma := ,
SIM_RUN_TABLE := $(shell python3 -c 'import json, sys; \
  entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  args = [dict(a.lstrip("+").split("=", 1) for a in e.split()) for e in entries]; \
  print(" ".join(a["test"] + ("_" + a["seed"] if "seed" in a else "") + ":" + ",".join(e.split()) for a, e in zip(args, entries)))' \
  $(SIM_ROOT)/design.json)
SIM_RUNS := $(foreach entry,$(SIM_RUN_TABLE),$(firstword $(subst :, ,$(entry))))

sim_plusargs = $(subst $(comma), ,$(patsubst $(1):%,%,$(filter $(1):%,$(SIM_RUN_TABLE)))) +period_ns=$(CORE_PERIOD_NS)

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
# Verilated runs
# ----------------------------------------------------------------------------
# The binaries depend on this file too, so that a change of options
# rebuilds them.
SIM_MAKEFILE      := $(SIM_ROOT)/tools/sim.mk
SIM_VERILATED_DIR := $(SIM_BUILD)/verilated
SIM_VERILATED_BIN := $(SIM_VERILATED_DIR)/V$(SIM_TOP)

# $(1) build folder, $(2) sources. The folder is cleared first, so that no
# object of an earlier build is linked in.
define sim_verilate
@rm -rf $(1) && mkdir -p $(1)
cd $(SIM_ROOT) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL -j $(SIM_THREADS) \
  --top-module $(SIM_TOP) -Mdir $(1) $(2) $(SIM_CELL_ARGS) \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(SIM_VERILATED_BIN): $(SIM_SOURCES) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	$(call sim_verilate,$(SIM_VERILATED_DIR),$(SIM_SOURCES))

.PHONY: sim-build
sim-build: $(SIM_VERILATED_BIN)

# One run named by the shell variable run, with its plusargs in args. It
# counts a failed run in failed and records its time in times.txt.
define sim_verilated_run
start=$$(date +%s.%N); \
$(SIM_VERILATED_BIN) $$args > $(SIM_VERILATED_DIR)/logs/$$run.log 2>&1; \
status=$$?; \
echo "$$run $$(echo "$$(date +%s.%N) - $$start" | bc) s" >> $(SIM_VERILATED_DIR)/logs/times.txt; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_VERILATED_DIR)/logs/$$run.log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
  echo "PASS $$run"; \
else \
  echo "FAIL $$run: $${verdict:-no verdict, exit $$status}"; failed=$$((failed + 1)); \
fi
endef

sim-verilated-%: $(SIM_VERILATED_BIN)
	@mkdir -p $(SIM_VERILATED_DIR)/logs
	@cd $(SIM_ROOT) && run=$*; args="$(call sim_plusargs,$*)"; failed=0; \
	$(sim_verilated_run); \
	[ $$failed -eq 0 ]

# Every run, one after the other in one shell; the total wall time is
# printed last.
.PHONY: sim
sim: $(SIM_VERILATED_BIN)
	@[ -n "$(SIM_RUNS)" ] || { echo "sim: no bench plusargs read from design.json"; exit 1; }
	@mkdir -p $(SIM_VERILATED_DIR)/logs
	@rm -f $(SIM_VERILATED_DIR)/logs/times.txt
	@cd $(SIM_ROOT) && failed=0; start_all=$$(date +%s.%N); \
	for entry in $(SIM_RUN_TABLE); do \
	  run=$${entry%%:*}; args="$$(echo "$${entry#*:}" | tr ',' ' ') +period_ns=$(CORE_PERIOD_NS)"; \
	  $(sim_verilated_run); \
	done; \
	echo "runs: $(words $(SIM_RUNS)), failed: $$failed, wall time $$(echo "$$(date +%s.%N) - $$start_all" | bc) s"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Lockstep comparison
# ----------------------------------------------------------------------------
# The current recurrence step is compared against the first-written one, and
# lockstep-bad against a copy that saturates at 126, which must be caught.
LOCKSTEP_DIR           := $(SIM_BUILD)/lockstep
LOCKSTEP_REPLACED      := rtl/recurrence_step.sv
LOCKSTEP_REFERENCE     := tests/lockstep/recurrence_step.sv
LOCKSTEP_WRONG         := tests/cases/recurrence_step_wrong_saturation.sv
LOCKSTEP_REFERENCE_BIN := $(LOCKSTEP_DIR)/reference/V$(SIM_TOP)
LOCKSTEP_WRONG_BIN     := $(LOCKSTEP_DIR)/wrong_saturation/V$(SIM_TOP)

lockstep_sources = $(SIM_MACRO_FILES) \
                   $(addprefix $(SIM_ROOT)/,$(patsubst $(LOCKSTEP_REPLACED),$(1),$(SIM_RTL_FILES)) $(SIM_BENCH_FILES))

# Without the replaced file among the sources both sides would be one design.
lockstep_guard = $(if $(filter $(LOCKSTEP_REPLACED),$(SIM_RTL_FILES)),,$(error $(LOCKSTEP_REPLACED) is not among the design files))

$(LOCKSTEP_REFERENCE_BIN): $(call lockstep_sources,$(LOCKSTEP_REFERENCE)) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	$(lockstep_guard)
	$(call sim_verilate,$(dir $@),$(call lockstep_sources,$(LOCKSTEP_REFERENCE)))

$(LOCKSTEP_WRONG_BIN): $(call lockstep_sources,$(LOCKSTEP_WRONG)) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	$(lockstep_guard)
	$(call sim_verilate,$(dir $@),$(call lockstep_sources,$(LOCKSTEP_WRONG)))

LOCKSTEP_ENTRIES := $(foreach run,$(SIM_RUNS),"$(run):$(call sim_plusargs,$(run))")

# Beats are compared line by line, and a missing line counts as a difference.
# A run that ends in the same bench miss on both sides still compares its
# beats; the miss itself belongs to the bench and is listed there.
LOCKSTEP_AWK := FILENAME == ARGV[1] { design[FNR] = $$0; designs = FNR; next } \
                { reference[FNR] = $$0; references = FNR } \
                END { total = (designs > references) ? designs : references; count = 0; first = -1; \
                      for (i = 1; i <= total; i++) if (design[i] != reference[i]) { count++; if (count == 1) first = i - 1 } \
                      print total, count, first }

# Every run on the design and on the reference $(2), with the beat trace.
# $(1) names the logs folder.
define lockstep_compare
@mkdir -p $(LOCKSTEP_DIR)/$(1)/logs
@cd $(SIM_ROOT) && logs=$(LOCKSTEP_DIR)/$(1)/logs; \
runs=0; beats=0; differences=0; broken=0; misses=0; \
for entry in $(LOCKSTEP_ENTRIES); do \
  run=$${entry%%:*}; plusargs=$${entry#*:}; \
  $(SIM_VERILATED_BIN) $$plusargs +trace_beats > $$logs/$$run.design.log 2>&1 & design_pid=$$!; \
  $(2) $$plusargs +trace_beats > $$logs/$$run.reference.log 2>&1 & reference_pid=$$!; \
  wait $$design_pid; design_status=$$?; \
  wait $$reference_pid; reference_status=$$?; \
  grep '^BEAT ' $$logs/$$run.design.log > $$logs/$$run.design.beats; \
  grep '^BEAT ' $$logs/$$run.reference.log > $$logs/$$run.reference.beats; \
  set -- $$(awk '$(LOCKSTEP_AWK)' $$logs/$$run.design.beats $$logs/$$run.reference.beats); \
  total=$$1; count=$$2; first=$$3; \
  if [ "$$total" -eq 0 ]; then verdict="no beats traced"; count=0; \
  elif [ "$$count" -eq 0 ]; then verdict="match"; \
  else verdict="$$count differences, first at beat $$first"; fi; \
  design_last=$$(grep -E '^(BENCH (PASS|FAIL)|%Error)' $$logs/$$run.design.log | tail -n 1); \
  reference_last=$$(grep -E '^(BENCH (PASS|FAIL)|%Error)' $$logs/$$run.reference.log | tail -n 1); \
  if [ -z "$$design_last" ] || [ "$$design_last" != "$$reference_last" ] || [ $$design_status -ne $$reference_status ]; then \
    verdict="$$verdict; verdicts differ: design '$${design_last:-none}' exit $$design_status, reference '$${reference_last:-none}' exit $$reference_status"; \
    broken=$$((broken + 1)); \
  elif [ "$$design_last" = "BENCH PASS" ] && [ "$$total" -eq 0 ]; then \
    broken=$$((broken + 1)); \
  elif [ "$$design_last" != "BENCH PASS" ]; then \
    verdict="$$verdict; the same bench miss on both sides"; misses=$$((misses + 1)); \
  fi; \
  printf '%-14s %6d beats, %s\n' "$$run" "$$total" "$$verdict"; \
  runs=$$((runs + 1)); beats=$$((beats + total)); differences=$$((differences + count)); \
done; \
[ $$broken -eq 0 ] || echo "runs whose verdicts differ or that traced nothing: $$broken"; \
[ $$misses -eq 0 ] || echo "runs with the same bench miss on both sides: $$misses"; \
echo "lockstep: $$runs runs, $$beats beats, $$differences differences"; \
[ $$differences -eq 0 ] && [ $$broken -eq 0 ]
endef

.PHONY: lockstep lockstep-bad lockstep-wrong-saturation
lockstep: $(SIM_VERILATED_BIN) $(LOCKSTEP_REFERENCE_BIN)
	$(call lockstep_compare,reference,$(LOCKSTEP_REFERENCE_BIN))

lockstep-wrong-saturation: $(SIM_VERILATED_BIN) $(LOCKSTEP_WRONG_BIN)
	$(call lockstep_compare,wrong_saturation,$(LOCKSTEP_WRONG_BIN))

# Passes only when the comparison ran to its summary and failed.
lockstep-bad: $(SIM_VERILATED_BIN) $(LOCKSTEP_WRONG_BIN)
	@log=$(LOCKSTEP_DIR)/wrong_saturation.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lockstep-wrong-saturation > $$log 2>&1; then \
	  cat $$log; echo "lockstep-bad: the wrong saturation was not detected"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q '^lockstep: ' $$log; then \
	  echo "lockstep-bad: the comparison failed on the wrong saturation, as it must"; \
	else \
	  echo "lockstep-bad: the comparison did not run"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# SRAM test cut after a faulty read
# ----------------------------------------------------------------------------
# The memtest_early_fall run on a copy whose test unit leaves before the
# compare of the march's last read has reached mem_test_fail. Passes only
# when the run fails on that flag.
EARLY_FALL_RUN      := memtest_early_fall
EARLY_FALL_REPLACED := rtl/mem_test.sv
EARLY_FALL_WRONG    := tests/cases/mem_test_short_drain.sv
EARLY_FALL_DIR      := $(SIM_BUILD)/memtest_short_drain
EARLY_FALL_BIN      := $(EARLY_FALL_DIR)/V$(SIM_TOP)

early_fall_sources = $(SIM_MACRO_FILES) \
                     $(addprefix $(SIM_ROOT)/,$(patsubst $(EARLY_FALL_REPLACED),$(EARLY_FALL_WRONG),$(SIM_RTL_FILES)) $(SIM_BENCH_FILES))

$(EARLY_FALL_BIN): $(early_fall_sources) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	$(if $(filter $(EARLY_FALL_REPLACED),$(SIM_RTL_FILES)),,$(error $(EARLY_FALL_REPLACED) is not among the design files))
	$(call sim_verilate,$(EARLY_FALL_DIR),$(early_fall_sources))

.PHONY: memtest-early-fall-bad
memtest-early-fall-bad: $(EARLY_FALL_BIN)
	@[ -n "$(filter $(EARLY_FALL_RUN):%,$(SIM_RUN_TABLE))" ] || \
	  { echo "memtest-early-fall-bad: no $(EARLY_FALL_RUN) run among the bench plusargs of design.json"; exit 1; }
	@mkdir -p $(EARLY_FALL_DIR)/logs
	@cd $(SIM_ROOT) && log=$(EARLY_FALL_DIR)/logs/$(EARLY_FALL_RUN).log; \
	$(EARLY_FALL_BIN) $(call sim_plusargs,$(EARLY_FALL_RUN)) > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	if echo "$$verdict" | grep -q '^BENCH FAIL mem_test_fail = '; then \
	  grep -E '^SRAM test with' $$log | head -n 1; echo "$$verdict"; \
	  echo "memtest-early-fall-bad: the short drain window was caught by $(EARLY_FALL_RUN), as it must be"; \
	else \
	  tail -n 5 $$log; \
	  echo "memtest-early-fall-bad: the short drain window was not caught ($${verdict:-no verdict}, exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Lockstep against release 1.1
# ----------------------------------------------------------------------------
# A level's bench runs on a wrapper that it takes as samphire_pue. The wrapper
# holds the level's current RTL, renamed samphire_pue_design, beside that
# level's release 1.1 copy from tests/release_1_1, whose modules, package and
# macro models take the prefix release_1_1_. Both get the same inputs, the
# bench sees the current RTL, and every output port is compared at every
# edge of both clocks. The release copy's macros have behavioral cores of
# their own, and each takes every fault of its twin, a stuck read bit or a
# stuck cell.
#
# The release copy carries the four port mends of release 1.6, with the
# drain as the current RTL has it, ported to release 1.1's files by
# RELEASE_MENDS and applied to a copy in the build folder, so that the
# comparison stays exact. lockstep-release-plain runs the base against
# release 1.1 as it was, and there the wrapper explains each difference by
# the mends' actions.
RELEASE_DIR      := $(SIM_BUILD)/lockstep_release
RELEASE_RENAME   := tests/lockstep/rename_modules.py
RELEASE_MACROS   := tests/lockstep/release_macros.sv
RELEASE_WRAPPER  := tests/lockstep/release_lockstep.sv
RELEASE_MODELS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RELEASE_LATE     := tests/cases/release_1_1_egress_late.sv
RELEASE_MENDS    := tests/release_1_1/mends.patch
RELEASE_MENDED   := $(SIM_BUILD)/release_1_1_mended

# Release 1.1 files of level $(1), in compile order, as committed and with
# the mends
release_source = $(addprefix tests/release_1_1/$(1)/,$(shell cat $(SIM_ROOT)/tests/release_1_1/$(1)/files.txt))
release_files  = $(addprefix $(RELEASE_MENDED)/$(1)/,$(shell cat $(SIM_ROOT)/tests/release_1_1/$(1)/files.txt))
release_inputs = $(addprefix $(SIM_ROOT)/,$(RELEASE_RENAME) $(RELEASE_MACROS) $(RELEASE_WRAPPER) \
                   tests/release_1_1/$(1)/files.txt $(call release_source,$(1))) $(RELEASE_MENDED)/$(1)/stamp \
                 $(SIM_CELL_FILES) $(SIM_MAKEFILE)

$(RELEASE_MENDED)/%/stamp: $(SIM_ROOT)/$(RELEASE_MENDS) $(SIM_ROOT)/tests/release_1_1/%/files.txt $(SIM_MAKEFILE)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@cp -r $(SIM_ROOT)/tests/release_1_1/$*/rtl $(dir $@)
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(dir $@) -i $(SIM_ROOT)/$(RELEASE_MENDS) > $(dir $@)patch.log 2>&1 || \
	  { cat $(dir $@)patch.log; echo "$(RELEASE_MENDS) does not apply to the $* copy of release 1.1"; exit 1; }
	@touch $@

# $(1) build folder, cleared first, $(2) current RTL files, $(3) level of the
# release copy, $(4) a file of that copy replaced (FILE=BY) or nothing,
# $(5) macro models, $(6) bench files, $(7) bench top (the level's bench when
# empty), $(8) a file of the current RTL replaced (FILE=BY) or nothing,
# $(9) release_source for the copy without the mends
define release_build
@rm -rf $(1) && mkdir -p $(1)
@cd $(SIM_ROOT) && python3 $(RELEASE_RENAME) --out $(1)/design --rename samphire_pue=samphire_pue_design \
  $(if $(8),--replace $(8)) --list $(1)/design.f $(2) > $(1)/rename.log 2>&1 || { cat $(1)/rename.log; exit 1; }
@cd $(SIM_ROOT) && python3 $(RELEASE_RENAME) --out $(1)/release_1_1 --prefix release_1_1_ \
  $(addprefix --extra ,$(RELEASE_MODELS)) $(if $(4),--replace $(4)) \
  --list $(1)/release_1_1.f $(call $(or $(9),release_files),$(3)) >> $(1)/rename.log 2>&1 || { cat $(1)/rename.log; exit 1; }
@cat $(1)/rename.log
cd $(SIM_ROOT) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL -j $(SIM_THREADS) \
  --top-module $(or $(7),$(SIM_TOP)) -Mdir $(1)/obj $(5) $(RELEASE_MACROS) $$(cat $(1)/design.f) $$(cat $(1)/release_1_1.f) \
  $(RELEASE_WRAPPER) $(6) $(SIM_CELL_ARGS) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Every run of a level's table $(3) on binary $(1), logs in $(2), core
# period $(4). A run passes when its comparison summary counts cycles of
# both clocks and no difference, the bench says it ran revision $(5), and its
# last bench line is BENCH PASS with exit 0. With $(6) set to explained, the
# differences that the wrapper explains by the mends' actions are allowed.
# The totals go to $(2)/totals as runs, failed runs, runs without a summary,
# differences not allowed and runs with one.
define release_runs
@rm -rf $(2) && mkdir -p $(2)
@cd $(SIM_ROOT) && runs=0; failed=0; unsummarized=0; differing=0; \
core_cycles=0; core_beats=0; readout_cycles=0; readout_beats=0; differences=0; all_differences=0; \
for entry in $(3); do \
  run=$${entry%%:*}; args="$$(echo "$${entry#*:}" | tr ',' ' ') +period_ns=$(4)"; \
  $(1) $$args > $(2)/$$run.log 2>&1; status=$$?; \
  runs=$$((runs + 1)); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1); \
  summary=$$(grep -E '^LOCKSTEP core_clk ' $(2)/$$run.log | tail -n 1); \
  set -- $$(echo "$$summary" | grep -oE '[0-9]+'); \
  if [ $$# -ne 6 ]; then \
    echo "FAIL $$run: no comparison summary, $${verdict:-no verdict}, exit $$status"; \
    grep -m 3 -E '^(%Error|%Fatal|.*fatal)' $(2)/$$run.log; \
    failed=$$((failed + 1)); unsummarized=$$((unsummarized + 1)); continue; \
  fi; \
  count=$$(($$3 + $$6)); \
  counted=$$count; \
  $(if $(filter explained,$(6)),counted=$$(grep -E '^LOCKSTEP UNEXPLAINED [0-9]+$$' $(2)/$$run.log | tail -n 1 | grep -oE '[0-9]+$$'); \
  if [ -z "$$counted" ]; then \
    echo "FAIL $$run: no count of unexplained differences$(comma) $${verdict:-no verdict}$(comma) exit $$status"; \
    failed=$$((failed + 1)); unsummarized=$$((unsummarized + 1)); continue; \
  fi;) \
  core_cycles=$$((core_cycles + $$1)); core_beats=$$((core_beats + $$2)); \
  readout_cycles=$$((readout_cycles + $$4)); readout_beats=$$((readout_beats + $$5)); \
  all_differences=$$((all_differences + count)); \
  differences=$$((differences + counted)); \
  problem=""; \
  if [ $$counted -ne 0 ]; then problem="$$counted differences$(if $(filter explained,$(6)), not explained by the mends)"; differing=$$((differing + 1)); fi; \
  if [ $$1 -eq 0 ] || [ $$4 -eq 0 ]; then problem="$${problem:+$$problem, }no cycles of one clock"; fi; \
  if ! grep -q ' $(5) revision$$' $(2)/$$run.log; then problem="$${problem:+$$problem, }the bench did not run the $(5) revision"; fi; \
  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then problem="$${problem:+$$problem, }$${verdict:-no verdict}, exit $$status"; fi; \
  printf '%-14s core_clk %7d cycles %6d beats %d differences, readout_clk %7d cycles %6d beats %d differences\n' \
    $$run $$1 $$2 $$3 $$4 $$5 $$6; \
  $(if $(filter explained,$(6)),if [ $$count -ne 0 ]; then grep -m 1 '^LOCKSTEP MENDS' $(2)/$$run.log | sed 's/^LOCKSTEP MENDS/               mends:/'; fi;) \
  if [ -n "$$problem" ]; then \
    echo "FAIL $$run: $$problem"; grep -m 1 '^LOCKSTEP DIFFERENCE' $(2)/$$run.log; failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$runs $$failed $$unsummarized $$differences $$differing" > $(2)/totals; \
echo "lockstep against release 1.1$(if $(filter explained,$(6)), as released, with the mends), $(5) level: $$runs runs, core_clk $$core_cycles cycles $$core_beats beats, readout_clk $$readout_cycles cycles $$readout_beats beats, $$all_differences differences$(if $(filter explained,$(6)),$(comma) $$differences not explained by the mends), $$failed runs failed"
endef

# Passes when runs were made and none of those logged in $(1) failed
define release_pass
@set -- $$(cat $(1)/totals); [ $$1 -gt 0 ] && [ $$2 -eq 0 ]
endef

# Passes only when every run reached its comparison summary and the late
# egress of the release copy was seen as a difference.
define release_bad
@set -- $$(cat $(1)/totals); \
if [ $$3 -ne 0 ]; then \
  echo "$(2): $$3 runs ended without a comparison summary"; exit 1; \
elif [ $$4 -eq 0 ]; then \
  echo "$(2): the release copy whose egress is a cycle late was not told apart"; exit 1; \
else \
  echo "$(2): $$4 differences in $$5 of $$1 runs against the late egress, caught as it must be"; \
fi
endef

RELEASE_BASE_BIN      := $(RELEASE_DIR)/base/match/obj/V$(SIM_TOP)
RELEASE_BASE_LATE_BIN := $(RELEASE_DIR)/base/late/obj/V$(SIM_TOP)

$(RELEASE_BASE_BIN): $(SIM_SOURCES) $(call release_inputs,base)
	$(call release_build,$(RELEASE_DIR)/base/match,$(SIM_RTL_FILES),base,,$(SIM_MACRO_FILES),$(SIM_BENCH_FILES))

$(RELEASE_BASE_LATE_BIN): $(SIM_SOURCES) $(call release_inputs,base) $(SIM_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RELEASE_DIR)/base/late,$(SIM_RTL_FILES),base,$(RELEASE_MENDED)/base/rtl/egress.sv=$(RELEASE_LATE),$(SIM_MACRO_FILES),$(SIM_BENCH_FILES))

RELEASE_PLAIN_BIN      := $(RELEASE_DIR)/base/plain/obj/V$(SIM_TOP)
RELEASE_PLAIN_LATE_BIN := $(RELEASE_DIR)/base/plain-late/obj/V$(SIM_TOP)

$(RELEASE_PLAIN_BIN): $(SIM_SOURCES) $(call release_inputs,base)
	$(call release_build,$(RELEASE_DIR)/base/plain,$(SIM_RTL_FILES),base,,$(SIM_MACRO_FILES),$(SIM_BENCH_FILES),,,release_source)

$(RELEASE_PLAIN_LATE_BIN): $(SIM_SOURCES) $(call release_inputs,base) $(SIM_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RELEASE_DIR)/base/plain-late,$(SIM_RTL_FILES),base,tests/release_1_1/base/rtl/egress.sv=$(RELEASE_LATE),$(SIM_MACRO_FILES),$(SIM_BENCH_FILES),,,release_source)

.PHONY: lockstep-release lockstep-release-bad lockstep-release-plain lockstep-release-plain-bad
lockstep-release-plain: $(RELEASE_PLAIN_BIN)
	$(call release_runs,$(RELEASE_PLAIN_BIN),$(RELEASE_DIR)/base/logs-plain,$(SIM_RUN_TABLE),$(CORE_PERIOD_NS),base,explained)
	$(call release_pass,$(RELEASE_DIR)/base/logs-plain)

lockstep-release-plain-bad: $(RELEASE_PLAIN_LATE_BIN)
	$(call release_runs,$(RELEASE_PLAIN_LATE_BIN),$(RELEASE_DIR)/base/logs-plain-late,$(SIM_RUN_TABLE),$(CORE_PERIOD_NS),base,explained)
	$(call release_bad,$(RELEASE_DIR)/base/logs-plain-late,lockstep-release-plain-bad)

lockstep-release: $(RELEASE_BASE_BIN)
	$(call release_runs,$(RELEASE_BASE_BIN),$(RELEASE_DIR)/base/logs,$(SIM_RUN_TABLE),$(CORE_PERIOD_NS),base)
	$(call release_pass,$(RELEASE_DIR)/base/logs)

lockstep-release-bad: $(RELEASE_BASE_LATE_BIN)
	$(call release_runs,$(RELEASE_BASE_LATE_BIN),$(RELEASE_DIR)/base/logs-late,$(SIM_RUN_TABLE),$(CORE_PERIOD_NS),base)
	$(call release_bad,$(RELEASE_DIR)/base/logs-late,lockstep-release-bad)

# ----------------------------------------------------------------------------
# Random lockstep against release 1.1
# ----------------------------------------------------------------------------
# The same wrapper under a bench of its own, which drives random legal port
# traffic from +seed: egress stalls, ingress gaps, short, cut and surplus
# frames, configuration between and inside frames, each reset alone and SRAM
# test pulses of any length. lockstep-random runs RANDOM_SEEDS for CI, and
# lockstep-random-long runs seeds 1 to SEEDS with longer streams. The seeds
# run RANDOM_JOBS at a time, each on one thread.
RANDOM_DIR          := $(SIM_BUILD)/lockstep_random
RANDOM_TOP          := release_random_tb
RANDOM_BENCH        := tests/lockstep/release_random_tb.sv
RANDOM_SEEDS        ?= 1 2 3 4 5 6 7 8
RANDOM_FRAMES       ?= 24
RANDOM_LONG_FRAMES  ?= 40
RANDOM_JOBS         ?= 4
RANDOM_READOUT_NS   ?= 9.0
SEEDS               ?= 50
RANDOM_TOPDOWN_SKIP := tests/cases/topdown_pass_skip_read_tag.sv

# Seeds $(3) on binary $(1), logs in $(2), streams of $(4) frames, core
# period $(5), readout period $(6). A seed passes when it exits 0 after
# RANDOM LOCKSTEP PASS, which the bench prints only with no difference and at
# least one output beat. The totals go to $(2)/totals as seeds, failed
# seeds, seeds without a summary, differences and seeds with a difference.
define random_runs
@rm -rf $(2) && mkdir -p $(2)
@cd $(SIM_ROOT) && start=$$(date +%s); \
printf '%s\n' $(3) | xargs -P $(RANDOM_JOBS) -I SEED sh -c \
  '$(1) +seed=SEED +frames=$(4) +period_ns=$(5) +readout_period_ns=$(6) > $(2)/seed_SEED.log 2>&1; echo $$? > $(2)/seed_SEED.status'; \
seeds=0; failed=0; unsummarized=0; differing=0; differences=0; \
core_cycles=0; core_beats=0; readout_cycles=0; readout_beats=0; \
for seed in $(3); do \
  log=$(2)/seed_$$seed.log; status=$$(cat $(2)/seed_$$seed.status 2>/dev/null || echo none); \
  seeds=$$((seeds + 1)); \
  summary=$$(grep -E '^RANDOM LOCKSTEP seed [0-9]+: ' $$log | tail -n 1); \
  set -- $$(echo "$${summary#*:}" | grep -oE '[0-9]+'); \
  if [ -z "$$summary" ] || [ $$# -ne 5 ]; then \
    echo "FAIL seed $$seed: no comparison summary, exit $$status"; \
    grep -m 3 -E '(%Error|%Fatal|FAIL)' $$log; \
    failed=$$((failed + 1)); unsummarized=$$((unsummarized + 1)); continue; \
  fi; \
  core_cycles=$$((core_cycles + $$1)); core_beats=$$((core_beats + $$2)); \
  readout_cycles=$$((readout_cycles + $$3)); readout_beats=$$((readout_beats + $$4)); \
  differences=$$((differences + $$5)); \
  probe=$$(grep -oE 'last row.s read [0-9]+' $$log | grep -oE '[0-9]+$$'); \
  printf 'seed %-4s core_clk %8d cycles %7d beats, readout_clk %8d cycles %7d beats, %d differences, %s late top-down writes\n' \
    $$seed $$1 $$2 $$3 $$4 $$5 "$${probe:-no}"; \
  if [ $$5 -ne 0 ]; then differing=$$((differing + 1)); fi; \
  if [ "$$status" != 0 ] || ! grep -q '^RANDOM LOCKSTEP PASS' $$log; then \
    echo "FAIL seed $$seed: exit $$status"; grep -m 1 '^LOCKSTEP DIFFERENCE' $$log; failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$seeds $$failed $$unsummarized $$differences $$differing" > $(2)/totals; \
echo "random lockstep against release 1.1: $$seeds seeds of $(4) frames, core_clk $$core_cycles cycles $$core_beats beats, readout_clk $$readout_cycles cycles $$readout_beats beats, $$differences differences, $$failed seeds failed, $$(( $$(date +%s) - start )) s"
endef

# Passes only when every seed reached its summary and some seed saw a
# difference against the wrong copy named in $(2).
define random_bad
@set -- $$(cat $(1)/totals); \
if [ $$3 -ne 0 ]; then \
  echo "$(2): $$3 seeds ended without a comparison summary"; exit 1; \
elif [ $$4 -eq 0 ]; then \
  echo "$(2): $(3) was not told apart"; exit 1; \
else \
  echo "$(2): $$4 differences in $$5 of $$1 seeds against $(3), caught as it must be"; \
fi
endef

RANDOM_BASE_BIN         := $(RANDOM_DIR)/base/match/obj/V$(RANDOM_TOP)
RANDOM_BASE_LATE_BIN    := $(RANDOM_DIR)/base/late/obj/V$(RANDOM_TOP)
RANDOM_BASE_TOPDOWN_BIN := $(RANDOM_DIR)/base/topdown/obj/V$(RANDOM_TOP)
random_inputs = $(call release_inputs,$(1)) $(SIM_ROOT)/$(RANDOM_BENCH)

$(RANDOM_BASE_BIN): $(SIM_MACRO_FILES) $(addprefix $(SIM_ROOT)/,$(SIM_RTL_FILES)) $(call random_inputs,base)
	$(call release_build,$(RANDOM_DIR)/base/match,$(SIM_RTL_FILES),base,,$(SIM_MACRO_FILES),$(RANDOM_BENCH),$(RANDOM_TOP))

$(RANDOM_BASE_LATE_BIN): $(SIM_MACRO_FILES) $(addprefix $(SIM_ROOT)/,$(SIM_RTL_FILES)) $(call random_inputs,base) $(SIM_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RANDOM_DIR)/base/late,$(SIM_RTL_FILES),base,$(RELEASE_MENDED)/base/rtl/egress.sv=$(RELEASE_LATE),$(SIM_MACRO_FILES),$(RANDOM_BENCH),$(RANDOM_TOP))

$(RANDOM_BASE_TOPDOWN_BIN): $(SIM_MACRO_FILES) $(addprefix $(SIM_ROOT)/,$(SIM_RTL_FILES)) $(call random_inputs,base) $(SIM_ROOT)/$(RANDOM_TOPDOWN_SKIP)
	$(call release_build,$(RANDOM_DIR)/base/topdown,$(SIM_RTL_FILES),base,,$(SIM_MACRO_FILES),$(RANDOM_BENCH),$(RANDOM_TOP),rtl/topdown_pass.sv=$(RANDOM_TOPDOWN_SKIP))

.PHONY: lockstep-random lockstep-random-long lockstep-random-bad lockstep-random-topdown-bad
lockstep-random: $(RANDOM_BASE_BIN)
	$(call random_runs,$(RANDOM_BASE_BIN),$(RANDOM_DIR)/base/logs,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(CORE_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call release_pass,$(RANDOM_DIR)/base/logs)

lockstep-random-long: $(RANDOM_BASE_BIN)
	$(call random_runs,$(RANDOM_BASE_BIN),$(RANDOM_DIR)/base/logs-long,$(shell seq 1 $(SEEDS)),$(RANDOM_LONG_FRAMES),$(CORE_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call release_pass,$(RANDOM_DIR)/base/logs-long)

lockstep-random-bad: $(RANDOM_BASE_LATE_BIN)
	$(call random_runs,$(RANDOM_BASE_LATE_BIN),$(RANDOM_DIR)/base/logs-late,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(CORE_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call random_bad,$(RANDOM_DIR)/base/logs-late,lockstep-random-bad,the release copy whose egress is a cycle late)

# The current top-down pass with its last-row write skip taken from the tag
# of the row being read, which differs only when a row starts within a few
# steps of the last read of the row before
lockstep-random-topdown-bad: $(RANDOM_BASE_TOPDOWN_BIN)
	$(call random_runs,$(RANDOM_BASE_TOPDOWN_BIN),$(RANDOM_DIR)/base/logs-topdown,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(CORE_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call random_bad,$(RANDOM_DIR)/base/logs-topdown,lockstep-random-topdown-bad,the top-down pass that skips writes by the read row's tag)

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

# ----------------------------------------------------------------------------
# Unknown control outputs after reset (four-state)
# ----------------------------------------------------------------------------
# resets applies both resets twice, each reset alone in mid-traffic and the
# raw resets in test mode. The bench fails on an unknown control output once
# each reset has acted.
XCHECK_RUN := resets

# $(1) log name, $(2) extra options
define xcheck_run
@mkdir -p $(SIM_POPPY_DIR)/logs
@cd $(SIM_ROOT) && poppy sim -f $(SIM_POPPY_DIR)/files.f --top $(SIM_TOP) +define+FUNCTIONAL $(2) \
  --timescale 1ns/1ps --cache $(SIM_POPPY_DIR)/cache-$(1) --threads $(SIM_THREADS) \
  $(call sim_plusargs,$(XCHECK_RUN)) > $(SIM_POPPY_DIR)/logs/$(1).log 2>&1; \
echo $$? > $(SIM_POPPY_DIR)/logs/$(1).status
endef

.PHONY: xcheck xcheck-bad
xcheck: $(SIM_POPPY_DIR)/files.f
	$(call xcheck_run,xcheck,)
	@log=$(SIM_POPPY_DIR)/logs/xcheck.log; status=$$(cat $(SIM_POPPY_DIR)/logs/xcheck.status); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	report=$$(grep -E '^X-CHECK four-state simulation' $$log | tail -n 1); \
	set -- $$(echo "$$report" | grep -oE '[0-9]+'); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$${1:-0}" -gt 0 ] && [ "$${2:-0}" -gt 0 ]; then \
	  echo "xcheck $(XCHECK_RUN): four-state check ran over $$1 core and $$2 readout cycles, no control output unknown"; \
	else \
	  echo "xcheck $(XCHECK_RUN): FAIL: $${verdict:-no verdict, exit $$status}$${report:+; $$report}"; \
	  [ -n "$$report" ] || echo "xcheck $(XCHECK_RUN): no four-state X-CHECK report"; exit 1; \
	fi

# The bench leaves mem_test_done unconnected, so the check must fail.
xcheck-bad: $(SIM_POPPY_DIR)/files.f
	$(call xcheck_run,xcheck_bad,+define+XCHECK_OPEN_OUTPUT)
	@log=$(SIM_POPPY_DIR)/logs/xcheck_bad.log; \
	if grep -q '^BENCH FAIL control output unknown after reset' $$log; then \
	  grep '^BENCH FAIL' $$log; \
	  echo "xcheck-bad: the open mem_test_done was caught, as it must be"; \
	else \
	  tail -n 5 $$log; echo "xcheck-bad: the open mem_test_done was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unknown control outputs after reset, routed netlist (four-state)
# ----------------------------------------------------------------------------
# The resets run of a level's bench on that level's routed netlist, with the
# kit's cell models and no cell delays. The bench drives the scan ports as
# for the RTL (scan_en and scan_in low, test_mode high only in the test mode
# reset). The netlist is copied first, because a rerun of the layout rewrites
# it, and these targets never start the layout flow. XCHECK_NETLIST_BENCH
# picks the base, ECO or A1 bench, whose patched copy is made first.
XCHECK_NETLIST       ?= $(SIM_ROOT)/build/pnr/samphire_pue.final.v
XCHECK_NETLIST_DIR   ?= $(SIM_BUILD)/xcheck_netlist
XCHECK_NETLIST_BENCH ?= base
XCHECK_NETLIST_FINAL ?= final
XCHECK_NETLIST_COPY  := $(XCHECK_NETLIST_DIR)/routed.v
XCHECK_DROP_SCRIPT   := $(SIM_ROOT)/tests/xcheck/drop_output_reset.py
XCHECK_DROP_PORT     := mem_test_done

# Macro models and bench files, run table, core period, revision and the
# target that makes the patched sources, by bench
xcheck_bench_files_base = $(SIM_MACRO_FILES) $(addprefix $(SIM_ROOT)/,$(SIM_BENCH_FILES))
xcheck_bench_files_eco  = $(ECO_SRAM_FILES) $(addprefix $(SIM_ROOT)/,$(ECO_BENCH_FILES))
xcheck_bench_files_a1   = $(A1_SRAM_FILES) $(addprefix $(SIM_ROOT)/,$(A1_BENCH_FILES))
xcheck_run_table_base   = $(SIM_RUN_TABLE)
xcheck_run_table_eco    = $(ECO_RUN_TABLE)
xcheck_run_table_a1     = $(A1_RUN_TABLE)
xcheck_period_base      = $(CORE_PERIOD_NS)
xcheck_period_eco       = $(ECO_PERIOD_NS)
xcheck_period_a1        = $(A1_PERIOD_NS)
xcheck_revision_base    = base
xcheck_revision_eco     = ECO
xcheck_revision_a1      = A1
xcheck_sources_eco      = eco-src
xcheck_sources_a1       = a1-src

xcheck_netlist_args = $(subst $(comma), ,$(patsubst $(XCHECK_RUN):%,%,$(filter $(XCHECK_RUN):%,$(xcheck_run_table_$(XCHECK_NETLIST_BENCH))))) \
                      +period_ns=$(xcheck_period_$(XCHECK_NETLIST_BENCH))

.PHONY: xcheck-netlist-inputs xcheck-netlist xcheck-netlist-bad

xcheck-netlist-inputs:
	@[ -n "$(xcheck_revision_$(XCHECK_NETLIST_BENCH))" ] || \
	  { echo "xcheck-netlist: XCHECK_NETLIST_BENCH is base, eco or a1, not $(XCHECK_NETLIST_BENCH)"; exit 1; }
	@cd $(SIM_ROOT) && [ -f $(XCHECK_NETLIST) ] || \
	  { echo "xcheck-netlist: $(XCHECK_NETLIST) is missing, run make $(XCHECK_NETLIST_FINAL) first"; exit 1; }
	@mkdir -p $(XCHECK_NETLIST_DIR)
	@cd $(SIM_ROOT) && { cmp -s $(XCHECK_NETLIST) $(XCHECK_NETLIST_COPY) || cp -p $(XCHECK_NETLIST) $(XCHECK_NETLIST_COPY); }
	$(if $(xcheck_sources_$(XCHECK_NETLIST_BENCH)),@$(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) $(xcheck_sources_$(XCHECK_NETLIST_BENCH)))
	@[ -n "$(filter $(XCHECK_RUN):%,$(xcheck_run_table_$(XCHECK_NETLIST_BENCH)))" ] || \
	  { echo "xcheck-netlist: no $(XCHECK_RUN) run in the $(XCHECK_NETLIST_BENCH) bench's plusargs"; exit 1; }

# $(1) run name, $(2) netlist. The exit status goes to NAME.status, and the
# revision line, verdict and four-state report are printed, or the log's end
# when the run has none of them.
define xcheck_netlist_run
@printf '%s\n' $(xcheck_bench_files_$(XCHECK_NETLIST_BENCH)) $(2) $(SIM_CELL_ARGS) > $(XCHECK_NETLIST_DIR)/$(1).f
@rm -rf $(XCHECK_NETLIST_DIR)/cache-$(1)
@cd $(SIM_ROOT) && start=$$(date +%s.%N); \
poppy sim -f $(XCHECK_NETLIST_DIR)/$(1).f --top $(SIM_TOP) -nospecify --timescale 1ns/1ps \
  --cache $(XCHECK_NETLIST_DIR)/cache-$(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(xcheck_netlist_args) > $(XCHECK_NETLIST_DIR)/$(1).log 2>&1; \
echo $$? > $(XCHECK_NETLIST_DIR)/$(1).status; \
printf '%s: exit %d after %.1f s\n' $(1) $$(cat $(XCHECK_NETLIST_DIR)/$(1).status) $$(echo "$$(date +%s.%N) - $$start" | bc); \
lines='^(run $(XCHECK_RUN),|BENCH (PASS|FAIL)|X-CHECK)'; \
if grep -qE "$$lines" $(XCHECK_NETLIST_DIR)/$(1).log; then \
  grep -E "$$lines" $(XCHECK_NETLIST_DIR)/$(1).log | head -n 4 | cut -c 1-200; \
else \
  tail -n 5 $(XCHECK_NETLIST_DIR)/$(1).log | cut -c 1-200; \
fi
endef

xcheck-netlist: xcheck-netlist-inputs
	$(call xcheck_netlist_run,routed,$(XCHECK_NETLIST_COPY))
	@log=$(XCHECK_NETLIST_DIR)/routed.log; status=$$(cat $(XCHECK_NETLIST_DIR)/routed.status); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	report=$$(grep -E '^X-CHECK four-state simulation' $$log | tail -n 1); \
	set -- $$(echo "$$report" | grep -oE '[0-9]+'); \
	if ! grep -qE '^run $(XCHECK_RUN), .* $(xcheck_revision_$(XCHECK_NETLIST_BENCH)) revision$$' $$log; then \
	  echo "xcheck-netlist: FAIL, the bench did not run $(XCHECK_RUN) on the $(xcheck_revision_$(XCHECK_NETLIST_BENCH)) revision"; exit 1; \
	elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$${1:-0}" -gt 0 ] && [ "$${2:-0}" -gt 0 ]; then \
	  echo "xcheck-netlist $(XCHECK_RUN): four-state check of $(XCHECK_NETLIST) ran over $$1 core and $$2 readout cycles, no control output unknown"; \
	else \
	  echo "xcheck-netlist $(XCHECK_RUN): FAIL on $(XCHECK_NETLIST): $${verdict:-no verdict, exit $$status}$${report:+; $$report}"; \
	  [ -n "$$report" ] || echo "xcheck-netlist $(XCHECK_RUN): no four-state X-CHECK report"; exit 1; \
	fi

# A copy of the routed netlist whose flop behind mem_test_done has its reset
# tied inactive, so that it keeps the unknown start value. Passes only when
# the run failed on an unknown control output.
xcheck-netlist-bad: xcheck-netlist-inputs
	@python3 $(XCHECK_DROP_SCRIPT) --netlist $(XCHECK_NETLIST_COPY) --port $(XCHECK_DROP_PORT) \
	  --out $(XCHECK_NETLIST_DIR)/unreset.v
	$(call xcheck_netlist_run,unreset,$(XCHECK_NETLIST_DIR)/unreset.v)
	@log=$(XCHECK_NETLIST_DIR)/unreset.log; \
	if ! grep -qE '^run $(XCHECK_RUN), .* $(xcheck_revision_$(XCHECK_NETLIST_BENCH)) revision$$' $$log; then \
	  tail -n 5 $$log; echo "xcheck-netlist-bad: FAIL, the bench did not run $(XCHECK_RUN) on the $(xcheck_revision_$(XCHECK_NETLIST_BENCH)) revision"; exit 1; \
	elif grep -q '^BENCH FAIL control output unknown after reset' $$log; then \
	  echo "xcheck-netlist-bad: the unreset $(XCHECK_DROP_PORT) flop was caught, as it must be"; \
	else \
	  tail -n 5 $$log; echo "xcheck-netlist-bad: FAIL, the unreset $(XCHECK_DROP_PORT) flop was not caught"; exit 1; \
	fi

# The same checks on the other levels' routed netlists, each in its own folder
XCHECK_LEVEL_d1     = XCHECK_NETLIST=$(SIM_ROOT)/build/d1/pnr/samphire_pue.final.v \
                      XCHECK_NETLIST_DIR=$(SIM_ROOT)/build/d1/sim/xcheck_netlist XCHECK_NETLIST_FINAL=d1-final
XCHECK_LEVEL_eco    = XCHECK_NETLIST=$(SIM_ROOT)/build/eco/pnr/samphire_pue.final.v \
                      XCHECK_NETLIST_DIR=$(SIM_ROOT)/build/eco/sim/xcheck_netlist XCHECK_NETLIST_FINAL=eco-final \
                      XCHECK_NETLIST_BENCH=eco
XCHECK_LEVEL_d1-eco = XCHECK_NETLIST=$(SIM_ROOT)/build/d1_eco/pnr/samphire_pue.final.v \
                      XCHECK_NETLIST_DIR=$(SIM_ROOT)/build/d1_eco/sim/xcheck_netlist XCHECK_NETLIST_FINAL=d1-eco-final \
                      XCHECK_NETLIST_BENCH=eco
XCHECK_LEVEL_a1     = XCHECK_NETLIST=$(SIM_ROOT)/build/a1/pnr/samphire_pue.final.v \
                      XCHECK_NETLIST_DIR=$(SIM_ROOT)/build/a1/sim/xcheck_netlist XCHECK_NETLIST_FINAL=a1-final \
                      XCHECK_NETLIST_BENCH=a1
XCHECK_LEVEL_TARGETS := $(foreach level,d1 eco d1-eco a1,$(level)-xcheck-netlist $(level)-xcheck-netlist-bad)

.PHONY: $(XCHECK_LEVEL_TARGETS)
$(XCHECK_LEVEL_TARGETS):
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  $(if $(filter %-bad,$@),xcheck-netlist-bad,xcheck-netlist) \
	  $(XCHECK_LEVEL_$(patsubst %-xcheck-netlist,%,$(patsubst %-bad,%,$@)))

# ----------------------------------------------------------------------------
# Bad inputs of the fast-readout checks
# ----------------------------------------------------------------------------
# The fast_readout run on a bench that drops one refused pixel as if it had
# been taken, and on one that expects a core row time of 640 clocks. Each
# must fail on its own check.
FAST_BAD_DIR  := $(SIM_BUILD)/fast_readout_bad
FAST_BAD_RUN  := fast_readout
FAST_LOST_BIN := $(FAST_BAD_DIR)/lost_pixel/V$(SIM_TOP)
FAST_ROW_BIN  := $(FAST_BAD_DIR)/row_time/V$(SIM_TOP)

$(FAST_LOST_BIN): $(SIM_SOURCES) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	$(call sim_verilate,$(FAST_BAD_DIR)/lost_pixel,+define+BENCH_LOSE_PIXEL $(SIM_SOURCES))

$(FAST_ROW_BIN): $(SIM_SOURCES) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	$(call sim_verilate,$(FAST_BAD_DIR)/row_time,+define+BENCH_CORE_ROW_CLOCKS=640 $(SIM_SOURCES))

# $(1) binary, $(2) log name, $(3) pattern of the expected failure, $(4) what it is
define fast_bad_run
$(1) $(call sim_plusargs,$(FAST_BAD_RUN)) > $(FAST_BAD_DIR)/$(2).log 2>&1; \
if grep -qE '^BENCH FAIL $(3)' $(FAST_BAD_DIR)/$(2).log; then \
  grep '^BENCH FAIL' $(FAST_BAD_DIR)/$(2).log; echo "fast-readout-bad: $(4) was caught, as it must be"; \
else \
  tail -n 5 $(FAST_BAD_DIR)/$(2).log; echo "fast-readout-bad: $(4) was not caught"; failed=1; \
fi
endef

.PHONY: fast-readout-bad
fast-readout-bad: $(FAST_LOST_BIN) $(FAST_ROW_BIN)
	@cd $(SIM_ROOT) && failed=0; \
	$(call fast_bad_run,$(FAST_LOST_BIN),lost_pixel,(beat [0-9]+ taken differs|[0-9]+ of [0-9]+ beats sent were taken),the lost pixel); \
	$(call fast_bad_run,$(FAST_ROW_BIN),row_time,core row time [0-9.]+ core clocks$(comma) expected 640,the wrong core row time); \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Latency bound of plain row periods at a fast readout
# ----------------------------------------------------------------------------
# The fast_readout run again, with every row held to (3 + R) row periods
# alone. Where the core sets the pace no row period has spare clocks for the
# pipeline depth and the FIFO wait, so the rows miss that bound. The check
# fails on any other bench miss, and on a miss that signoff/pending does not
# list under LATENCY_KEY with a figure at least as large. A pending row that
# nothing misses fails too. latency-row-periods-bad judges the same log
# against an empty pending list, which must fail.
LATENCY_DIR  := $(SIM_BUILD)/latency_row_periods
LATENCY_LOG  := $(LATENCY_DIR)/fast_readout.log
LATENCY_KEY  := latency_row_periods

# $(1) pending list
define latency_judge
log=$(LATENCY_LOG); \
line=$$(grep -E '^latency of [0-9]+ rows checked, worst [0-9.]+ ns without allowances, bound [0-9.]+ ns$$' $$log | tail -n 1); \
[ -n "$$line" ] || { tail -n 5 $$log; echo "latency-row-periods: no latency line in $$log"; exit 1; }; \
other=$$(grep '^BENCH FAIL' $$log | grep -vE '^BENCH FAIL frame [0-9]+ row [0-9]+ latency [0-9.]+ ns, bound ' || true); \
[ -z "$$other" ] || { echo "$$other"; echo "latency-row-periods: the run failed on another check"; exit 1; }; \
over=$$(echo "$$line" | awk '{ printf "%.1f", $$7 - $$12 }'); \
listed=$$(awk -v key=$(LATENCY_KEY) '$$1 == key { print $$2 }' $(1)); \
echo "$$line"; echo "latency-row-periods: worst row $$over ns over (3 + R) row periods, pending $${listed:-none}"; \
if awk -v over=$$over 'BEGIN { exit !(over > 0) }'; then \
  [ -n "$$listed" ] && awk -v over=$$over -v listed=$$listed 'BEGIN { exit !(listed >= over) }' \
    || { echo "latency-row-periods: FAIL, the miss is not listed in $(1) with a figure of at least $$over ns"; exit 1; }; \
  echo "latency-row-periods: the miss is listed as pending"; \
else \
  [ -z "$$listed" ] || { echo "latency-row-periods: FAIL, $(LATENCY_KEY) is pending but no row misses"; exit 1; }; \
  echo "latency-row-periods: every row within (3 + R) row periods"; \
fi
endef

.PHONY: latency-row-periods latency-row-periods-bad
latency-row-periods: $(SIM_VERILATED_BIN)
	@mkdir -p $(LATENCY_DIR)
	@cd $(SIM_ROOT) && $(SIM_VERILATED_BIN) $(call sim_plusargs,fast_readout) +latency_bound=row_periods > $(LATENCY_LOG) 2>&1; \
	$(call latency_judge,signoff/pending)

latency-row-periods-bad:
	@test -s $(LATENCY_LOG) || { echo "latency-row-periods-bad: run latency-row-periods first"; exit 1; }
	@: > $(LATENCY_DIR)/empty_pending
	@if ( $(call latency_judge,$(LATENCY_DIR)/empty_pending) ) > $(LATENCY_DIR)/bad.log 2>&1; then \
	  cat $(LATENCY_DIR)/bad.log; echo "latency-row-periods-bad: the unlisted miss passed"; exit 1; \
	fi
	@tail -n 1 $(LATENCY_DIR)/bad.log
	@echo "latency-row-periods-bad: the unlisted miss failed, as it must"

# D1 has the base's RTL and bench, so its run is the base's, judged against
# D1's own pending row and kept in D1's folder.
.PHONY: d1-latency-row-periods d1-latency-row-periods-bad
d1-latency-row-periods d1-latency-row-periods-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(patsubst d1-%,%,$@) \
	  LATENCY_KEY=latency_row_periods_d1 LATENCY_DIR=$(SIM_ROOT)/build/d1/sim/latency_row_periods

# ----------------------------------------------------------------------------
# Latency of every row at another readout
# ----------------------------------------------------------------------------
# The bench runs of ROW_LATENCY_RUNS, every run unless given, at
# ROW_LATENCY_READOUT_NS (fast_readout at its own 6 ns), through a wrapper top
# that prints each timed row once the bench has ended. The table fails a run
# without a verdict, a run that fails on another check than latency, and rows
# that disagree with the bench's own count, worst figure or first late row.
# row-latency-bad gives the table the rows of noconfig under the bench lines
# of resets, which must fail.
ROW_LATENCY_READOUT_NS ?= 8
ROW_LATENCY_RUNS       ?= $(SIM_RUNS)
ROW_LATENCY_TOP    := row_latency_tb
ROW_LATENCY_BENCH  := $(SIM_ROOT)/tests/latency/row_latency_tb.sv
ROW_LATENCY_BIN    := $(SIM_BUILD)/row_latency/obj/V$(ROW_LATENCY_TOP)
ROW_LATENCY_DIR    := $(SIM_BUILD)/row_latency/readout_$(ROW_LATENCY_READOUT_NS)
ROW_LATENCY_TABLE  := python3 $(SIM_ROOT)/tests/latency/row_latency.py

$(ROW_LATENCY_BIN): $(SIM_SOURCES) $(ROW_LATENCY_BENCH) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@cd $(SIM_ROOT) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL -j $(SIM_THREADS) \
	  --top-module $(ROW_LATENCY_TOP) -Mdir $(dir $@) $(SIM_SOURCES) $(ROW_LATENCY_BENCH) $(SIM_CELL_ARGS) \
	  > $(dir $@)/build.log 2>&1 || { tail -n 30 $(dir $@)/build.log; exit 1; }

.PHONY: row-latency row-latency-bad
row-latency: $(ROW_LATENCY_BIN)
	@rm -rf $(ROW_LATENCY_DIR) && mkdir -p $(ROW_LATENCY_DIR)
	@cd $(SIM_ROOT) && for entry in $(foreach run,$(ROW_LATENCY_RUNS),$(filter $(run):%,$(SIM_RUN_TABLE))); do \
	  run=$${entry%%:*}; args="$$(echo "$${entry#*:}" | tr ',' ' ') +period_ns=$(CORE_PERIOD_NS)"; \
	  [ $$run = fast_readout ] || args=$$(echo "$$args" | sed 's/+readout_period_ns=[0-9.]*/+readout_period_ns=$(ROW_LATENCY_READOUT_NS)/'); \
	  echo "$$run $$args"; \
	  $(ROW_LATENCY_BIN) $$args > $(ROW_LATENCY_DIR)/$$run.log 2>&1; \
	  echo $$? > $(ROW_LATENCY_DIR)/$$run.status; \
	done
	@$(ROW_LATENCY_TABLE) --logs $(ROW_LATENCY_DIR) --runs $(subst $(space),$(comma),$(strip $(ROW_LATENCY_RUNS))) \
	  --readout $(ROW_LATENCY_READOUT_NS) --rst $(ROW_LATENCY_DIR)/row_latency.rst

row-latency-bad:
	@test -s $(ROW_LATENCY_DIR)/noconfig.log && test -s $(ROW_LATENCY_DIR)/resets.log \
	  || { echo "row-latency-bad: run row-latency first"; exit 1; }
	@rm -rf $(ROW_LATENCY_DIR)/bad && mkdir -p $(ROW_LATENCY_DIR)/bad
	@grep -v '^ROW' $(ROW_LATENCY_DIR)/resets.log > $(ROW_LATENCY_DIR)/bad/resets.log
	@grep '^ROW' $(ROW_LATENCY_DIR)/noconfig.log >> $(ROW_LATENCY_DIR)/bad/resets.log
	@cp $(ROW_LATENCY_DIR)/resets.status $(ROW_LATENCY_DIR)/bad/
	@if $(ROW_LATENCY_TABLE) --logs $(ROW_LATENCY_DIR)/bad --runs resets --readout $(ROW_LATENCY_READOUT_NS) \
	     --rst $(ROW_LATENCY_DIR)/bad/row_latency.rst \
	     > $(ROW_LATENCY_DIR)/bad/table.log 2>&1; then \
	  cat $(ROW_LATENCY_DIR)/bad/table.log; echo "row-latency-bad: the rows of another run passed"; exit 1; \
	fi
	@grep -q 'disagree with the bench' $(ROW_LATENCY_DIR)/bad/table.log \
	  || { cat $(ROW_LATENCY_DIR)/bad/table.log; echo "row-latency-bad: the table failed otherwise"; exit 1; }
	@tail -n 1 $(ROW_LATENCY_DIR)/bad/table.log
	@echo "row-latency-bad: the rows of another run failed, as they must"

.PHONY: sim-clean
sim-clean:
	rm -rf $(SIM_VERILATED_DIR) $(SIM_POPPY_DIR) $(SIM_BUILD)/xcheck_netlist $(LOCKSTEP_DIR) $(RELEASE_DIR) $(RANDOM_DIR) $(FAST_BAD_DIR) $(LATENCY_DIR) $(SIM_BUILD)/row_latency

# ============================================================================
# Scan shift through every chain (routed netlist, four-state)
# ============================================================================
# The routed netlist and the chain list of the clock-tree stage's stitch,
# which is the one that ships, are copied into the scan build folder first,
# because a rerun of the layout flow rewrites them. These targets never
# start the layout flow: they stop when make final has not run.
# SCAN_SHIFT_LEVEL=d1 takes D1's routed netlist, whose chains are stitched
# anew (make d1-scan-shift).
SCAN_SHIFT_LEVEL       ?= base
SCAN_SHIFT_LAYOUT_base  = build/pnr
SCAN_SHIFT_LAYOUT_d1    = build/d1/pnr
SCAN_SHIFT_OUT_base     = build/scan
SCAN_SHIFT_OUT_d1       = build/d1/scan
SCAN_SHIFT_FINAL_base   = final
SCAN_SHIFT_FINAL_d1     = d1-final
SCAN_SHIFT_LAYOUT      := $(SCAN_SHIFT_LAYOUT_$(SCAN_SHIFT_LEVEL))
SCAN_SHIFT_DIR         := $(SIM_ROOT)/$(SCAN_SHIFT_OUT_$(SCAN_SHIFT_LEVEL))
SCAN_SHIFT_TESTS       := $(SIM_ROOT)/tests/scan
SCAN_SHIFT_INPUTS      := $(SIM_ROOT)/$(SCAN_SHIFT_LAYOUT)/samphire_pue.final.v \
                          $(SIM_ROOT)/$(SCAN_SHIFT_LAYOUT)/samphire_pue.cts_chains.txt
SCAN_SHIFT_NETLIST     := $(SCAN_SHIFT_DIR)/samphire_pue.final.v
SCAN_SHIFT_REPORT      := $(SCAN_SHIFT_DIR)/samphire_pue.cts_chains.txt
SCAN_SHIFT_CUT         := $(SCAN_SHIFT_DIR)/samphire_pue.cut.v
SCAN_SHIFT_CHAINS      := 8
SCAN_SHIFT_CUT_CHAIN   := 5
SCAN_SHIFT_SEED        ?= 1

.PHONY: scan-shift-inputs scan-shift scan-shift-bad

scan-shift-inputs:
	@[ -n "$(SCAN_SHIFT_LAYOUT)" ] || { echo "scan-shift: SCAN_SHIFT_LEVEL is base or d1, not $(SCAN_SHIFT_LEVEL)"; exit 1; }
	@for file in $(SCAN_SHIFT_INPUTS); do \
	  [ -f $$file ] || { echo "scan-shift: $$file is missing, run make $(SCAN_SHIFT_FINAL_$(SCAN_SHIFT_LEVEL)) first"; exit 1; }; \
	done
	@mkdir -p $(SCAN_SHIFT_DIR)
	@cp $(SCAN_SHIFT_INPUTS) $(SCAN_SHIFT_DIR)/
	@python3 $(SCAN_SHIFT_TESTS)/chain_table.py --chains $(SCAN_SHIFT_REPORT) --count $(SCAN_SHIFT_CHAINS) \
	  --out $(SCAN_SHIFT_DIR)/scan_chains.svh

# One run of the shift bench. $(1) run name, $(2) netlist
define scan_shift_run
@printf '%s\n' $(SIM_SRAM_FILES) $(SIM_CELL_ARGS) $(2) $(SCAN_SHIFT_TESTS)/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/$(1).f
@cd $(SIM_ROOT) && start=$$(date +%s.%N); \
poppy sim -f $(SCAN_SHIFT_DIR)/$(1).f +incdir+$(SCAN_SHIFT_DIR) --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) \
  -nospecify --timescale 1ns/1ps --cache $(SCAN_SHIFT_DIR)/cache-$(1) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(SCAN_SHIFT_DIR)/$(1).log 2>&1; \
echo $$? > $(SCAN_SHIFT_DIR)/$(1).status; \
printf '%s: exit %d after %.1f s\n' $(1) $$(cat $(SCAN_SHIFT_DIR)/$(1).status) $$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -E '^(chain [0-9]|ERROR|scan shift|SCAN)' $(SCAN_SHIFT_DIR)/$(1).log || tail -n 20 $(SCAN_SHIFT_DIR)/$(1).log
endef

# The structural trace is a helper and the simulation is the test. Both must
# pass, the simulation on every chain of the stitching report.
scan-shift: scan-shift-inputs
	@cd $(SIM_ROOT) && python3 $(SCAN_SHIFT_TESTS)/trace_chains.py --netlist $(SCAN_SHIFT_NETLIST) \
	  --chains $(SCAN_SHIFT_REPORT) --count $(SCAN_SHIFT_CHAINS) --out $(SCAN_SHIFT_DIR)/traced_chains.txt; \
	echo $$? > $(SCAN_SHIFT_DIR)/trace.status
	$(call scan_shift_run,routed,$(SCAN_SHIFT_NETLIST))
	@log=$(SCAN_SHIFT_DIR)/routed.log; status=$$(cat $(SCAN_SHIFT_DIR)/routed.status); \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $$log | tail -n 1); \
	passed=$$(grep -cE '^chain [0-9]+ .* PASS$$' $$log); \
	failed=0; \
	if [ $$(cat $(SCAN_SHIFT_DIR)/trace.status) -ne 0 ]; then \
	  echo "scan-shift: FAIL, the traced chains do not match the stitching report"; failed=1; \
	fi; \
	if [ $$status -ne 0 ] || [ "$$verdict" != "SCAN PASS" ] || [ $$passed -ne $(SCAN_SHIFT_CHAINS) ]; then \
	  echo "scan-shift: FAIL, $$passed of $(SCAN_SHIFT_CHAINS) chains passed, $${verdict:-no verdict}, exit $$status"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] && echo "scan-shift: every chain of the routed netlist shifts its pattern through"; \
	exit $$failed

# A copy of the routed netlist with one link cut: passes only when the
# simulation ran to its verdict and failed on the cut chain.
scan-shift-bad: scan-shift-inputs
	@python3 $(SCAN_SHIFT_TESTS)/cut_chain_link.py --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_REPORT) \
	  --count $(SCAN_SHIFT_CHAINS) --chain $(SCAN_SHIFT_CUT_CHAIN) --out $(SCAN_SHIFT_CUT)
	$(call scan_shift_run,cut,$(SCAN_SHIFT_CUT))
	@log=$(SCAN_SHIFT_DIR)/cut.log; status=$$(cat $(SCAN_SHIFT_DIR)/cut.status); \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $$log | tail -n 1); \
	if [ $$status -ne 0 ] && [ "$${verdict%%:*}" = "SCAN FAIL" ] && grep -qE '^chain $(SCAN_SHIFT_CUT_CHAIN) .* FAIL$$' $$log; then \
	  echo "scan-shift-bad: the cut link of chain $(SCAN_SHIFT_CUT_CHAIN) was caught, as it must be"; \
	else \
	  echo "scan-shift-bad: FAIL, the cut link of chain $(SCAN_SHIFT_CUT_CHAIN) was not caught ($${verdict:-no verdict}, exit $$status)"; exit 1; \
	fi

.PHONY: d1-scan-shift d1-scan-shift-bad
d1-scan-shift d1-scan-shift-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(patsubst d1-%,%,$@) SCAN_SHIFT_LEVEL=d1

# ============================================================================
# SRAM access counts (workload, RTL)
# ============================================================================
# A wrapper top holds the bench as it stands and counts each macro's
# accesses by hierarchical reference. The counts are printed from its final
# block once the bench has passed.
POWER_SRAM_DIR   := $(SIM_BUILD)/sram_access
POWER_SRAM_TOP   := sram_access_tb
POWER_SRAM_BENCH := $(SIM_ROOT)/tests/power/sram_access_tb.sv
POWER_SRAM_BIN   := $(POWER_SRAM_DIR)/V$(POWER_SRAM_TOP)
POWER_SRAM_RUN   ?= workload

$(POWER_SRAM_BIN): $(SIM_SOURCES) $(POWER_SRAM_BENCH) $(SIM_CELL_FILES) $(SIM_MAKEFILE)
	@rm -rf $(POWER_SRAM_DIR) && mkdir -p $(POWER_SRAM_DIR)
	@cd $(SIM_ROOT) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps +define+FUNCTIONAL -j $(SIM_THREADS) \
	  --top-module $(POWER_SRAM_TOP) -Mdir $(POWER_SRAM_DIR) $(SIM_SOURCES) $(POWER_SRAM_BENCH) $(SIM_CELL_ARGS) \
	  > $(POWER_SRAM_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_SRAM_DIR)/build.log; exit 1; }

.PHONY: power-sram
power-sram: $(POWER_SRAM_BIN)
	@cd $(SIM_ROOT) && $(POWER_SRAM_BIN) $(call sim_plusargs,$(POWER_SRAM_RUN)) > $(POWER_SRAM_DIR)/$(POWER_SRAM_RUN).log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_SRAM_DIR)/$(POWER_SRAM_RUN).log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || ! grep -q '^SRAM core cycles' $(POWER_SRAM_DIR)/$(POWER_SRAM_RUN).log; then \
	  tail -n 20 $(POWER_SRAM_DIR)/$(POWER_SRAM_RUN).log; \
	  echo "power-sram: FAIL, $${verdict:-no verdict}, exit $$status"; exit 1; \
	fi; \
	grep '^SRAM ' $(POWER_SRAM_DIR)/$(POWER_SRAM_RUN).log | sed 's/^SRAM //' | tee $(POWER_SRAM_DIR)/$(POWER_SRAM_RUN).counts
