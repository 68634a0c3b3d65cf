# ============================================================================
# eco.mk : patched ECO sources and their testbench runs
# ============================================================================

ECO_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_PATCH      := $(ECO_ROOT)/eco/samphire_pue_eco.patch
ECO_DESIGN     := $(ECO_ROOT)/eco/design.json
ECO_BUILD      := $(ECO_ROOT)/build/eco
ECO_SRC        := $(ECO_BUILD)/src
ECO_STAMP      := $(ECO_BUILD)/src.stamp
ECO_PERIOD_NS  ?= 7.5
ECO_THREADS    ?= 4

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The base rtl/ and tb/ are never edited. They are copied afresh and the patch
# must apply exactly, with no fuzz and no rejected hunk.
ECO_BASE_SOURCES := $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv)

$(ECO_STAMP): $(ECO_PATCH) $(ECO_BASE_SOURCES)
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)/
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO_SRC) -i $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 || \
	  { cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_SRC); \
	    echo "eco-src: FAIL, $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	@cat $(ECO_BUILD)/patch.log
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_STAMP)

# ----------------------------------------------------------------------------
# Sources and runs of the ECO design
# ----------------------------------------------------------------------------
eco_design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ECO_DESIGN))

ECO_RTL_FILES   := $(call eco_design_list,d["files"])
ECO_BENCH_FILES := $(call eco_design_list,d["bench"]["files"])
ECO_BENCH_TOP   := $(call eco_design_list,[d["bench"]["top"]])

# The kit's behavioral SRAM core under the bench's fault wrappers, as in sim.mk
ECO_SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_SRAM_FILES  := $(ECO_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(ECO_SRC)/tb/sram_fault_models.sv
ECO_CELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_CELL_ARGS   := -v $(ECO_CELL_DIR)/sg13g2_stdcell.v -v $(ECO_CELL_DIR)/sg13g2_udp.v

# Runs as name:plusargs, with commas for spaces (random_1:+test=random,+seed=1)
ECO_RUN_TABLE := $(shell python3 -c 'import json, sys; \
  entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  args = [dict(a.lstrip("+").split("=", 1) for a in e.split()) for e in entries]; \
  print(" ".join(a["test"] + ("_" + a["seed"] if "seed" in a else "") + ":" + ",".join(e.split()) for a, e in zip(args, entries)))' \
  $(ECO_DESIGN))

# ----------------------------------------------------------------------------
# Verilated runs
# ----------------------------------------------------------------------------
ECO_MAKEFILE := $(ECO_ROOT)/tools/eco.mk
ECO_SIM_DIR  := $(ECO_BUILD)/sim
ECO_SIM_BIN  := $(ECO_SIM_DIR)/patched/V$(ECO_BENCH_TOP)
ECO_BAD_BIN  := $(ECO_SIM_DIR)/base_rtl/V$(ECO_BENCH_TOP)

# $(1) build folder, cleared first, $(2) sources
define eco_verilate
@rm -rf $(1) && mkdir -p $(1)
cd $(ECO_ROOT) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL -j $(ECO_THREADS) \
  --top-module $(ECO_BENCH_TOP) -Mdir $(1) $(ECO_SRAM_FILES) $(2) $(ECO_CELL_ARGS) \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(ECO_SIM_BIN): $(ECO_STAMP) $(ECO_DESIGN) $(ECO_MAKEFILE)
	$(call eco_verilate,$(dir $@),$(ECO_RTL_FILES) $(ECO_BENCH_FILES))

# The base RTL under the ECO bench, the bad input of eco-sim-bad
$(ECO_BAD_BIN): $(ECO_STAMP) $(ECO_DESIGN) $(ECO_MAKEFILE)
	$(call eco_verilate,$(dir $@),$(patsubst build/eco/src/%,%,$(ECO_RTL_FILES)) $(ECO_BENCH_FILES))

# Every run of $(1), logs in $(2). A run passes on a last bench line of BENCH
# PASS with exit 0, and only when the bench says it ran the ECO revision.
define eco_runs
@mkdir -p $(2)
@cd $(ECO_ROOT) && failed=0; start_all=$$(date +%s.%N); \
for entry in $(ECO_RUN_TABLE); do \
  run=$${entry%%:*}; args="$$(echo "$${entry#*:}" | tr ',' ' ') +period_ns=$(ECO_PERIOD_NS)"; \
  $(1) $$args > $(2)/$$run.log 2>&1; status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1); \
  if ! grep -q ' ECO revision$$' $(2)/$$run.log; then \
    echo "FAIL $$run: the bench did not run the ECO revision"; failed=$$((failed + 1)); \
  elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
    echo "PASS $$run"; \
  else \
    echo "FAIL $$run: $${verdict:-no verdict, exit $$status}"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "runs: $(words $(ECO_RUN_TABLE)), failed: $$failed, wall time $$(echo "$$(date +%s.%N) - $$start_all" | bc) s"; \
echo $$failed > $(2)/failed.count
endef

.PHONY: eco-sim eco-sim-bad
eco-sim: $(ECO_SIM_BIN)
	@[ -n "$(ECO_RUN_TABLE)" ] || { echo "eco-sim: no bench plusargs read from $(ECO_DESIGN)"; exit 1; }
	$(call eco_runs,$(ECO_SIM_BIN),$(ECO_SIM_DIR)/logs)
	@[ $$(cat $(ECO_SIM_DIR)/logs/failed.count) -eq 0 ]

# Passes only when the run of the ECO frames reached its comparison on the
# base RTL and failed there, so the bench tells the two revisions apart. The
# ECO frames come first in that run.
ECO_BAD_RUN := eco_extremes

eco-sim-bad: $(ECO_BAD_BIN)
	@[ -n "$(filter $(ECO_BAD_RUN):%,$(ECO_RUN_TABLE))" ] || \
	  { echo "eco-sim-bad: no $(ECO_BAD_RUN) run among the bench plusargs of $(ECO_DESIGN)"; exit 1; }
	$(call eco_runs,$(ECO_BAD_BIN),$(ECO_SIM_DIR)/logs-base-rtl)
	@log=$(ECO_SIM_DIR)/logs-base-rtl/$(ECO_BAD_RUN).log; \
	if grep -q '^BENCH FAIL first differing beat' $$log; then \
	  grep '^BENCH FAIL' $$log; \
	  echo "eco-sim-bad: the base RTL failed the $(ECO_BAD_RUN) run, as it must"; \
	else \
	  tail -n 5 $$log; echo "eco-sim-bad: the base RTL was not caught by the $(ECO_BAD_RUN) run"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Lockstep against release 1.1
# ----------------------------------------------------------------------------
# The patched RTL beside release 1.1's ECO copy under the ECO bench, with the
# wrapper and runs of sim.mk
ECO_RELEASE_BIN      := $(RELEASE_DIR)/eco/match/obj/V$(SIM_TOP)
ECO_RELEASE_LATE_BIN := $(RELEASE_DIR)/eco/late/obj/V$(SIM_TOP)

$(ECO_RELEASE_BIN): $(ECO_STAMP) $(ECO_DESIGN) $(ECO_MAKEFILE) $(call release_inputs,eco)
	$(call release_build,$(RELEASE_DIR)/eco/match,$(ECO_RTL_FILES),eco,,$(ECO_SRAM_FILES),$(ECO_BENCH_FILES))

$(ECO_RELEASE_LATE_BIN): $(ECO_STAMP) $(ECO_DESIGN) $(ECO_MAKEFILE) $(call release_inputs,eco) $(ECO_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RELEASE_DIR)/eco/late,$(ECO_RTL_FILES),eco,$(RELEASE_MENDED)/eco/rtl/egress.sv=$(RELEASE_LATE),$(ECO_SRAM_FILES),$(ECO_BENCH_FILES))

.PHONY: eco-lockstep-release eco-lockstep-release-bad
eco-lockstep-release: $(ECO_RELEASE_BIN)
	$(call release_runs,$(ECO_RELEASE_BIN),$(RELEASE_DIR)/eco/logs,$(ECO_RUN_TABLE),$(ECO_PERIOD_NS),ECO)
	$(call release_pass,$(RELEASE_DIR)/eco/logs)

eco-lockstep-release-bad: $(ECO_RELEASE_LATE_BIN)
	$(call release_runs,$(ECO_RELEASE_LATE_BIN),$(RELEASE_DIR)/eco/logs-late,$(ECO_RUN_TABLE),$(ECO_PERIOD_NS),ECO)
	$(call release_bad,$(RELEASE_DIR)/eco/logs-late,eco-lockstep-release-bad)

# The same pair under the random bench of sim.mk
ECO_RANDOM_BIN      := $(RANDOM_DIR)/eco/match/obj/V$(RANDOM_TOP)
ECO_RANDOM_LATE_BIN := $(RANDOM_DIR)/eco/late/obj/V$(RANDOM_TOP)

$(ECO_RANDOM_BIN): $(ECO_STAMP) $(ECO_DESIGN) $(ECO_MAKEFILE) $(call random_inputs,eco)
	$(call release_build,$(RANDOM_DIR)/eco/match,$(ECO_RTL_FILES),eco,,$(ECO_SRAM_FILES),$(RANDOM_BENCH),$(RANDOM_TOP))

$(ECO_RANDOM_LATE_BIN): $(ECO_STAMP) $(ECO_DESIGN) $(ECO_MAKEFILE) $(call random_inputs,eco) $(ECO_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RANDOM_DIR)/eco/late,$(ECO_RTL_FILES),eco,$(RELEASE_MENDED)/eco/rtl/egress.sv=$(RELEASE_LATE),$(ECO_SRAM_FILES),$(RANDOM_BENCH),$(RANDOM_TOP))

.PHONY: eco-lockstep-random eco-lockstep-random-long eco-lockstep-random-bad
eco-lockstep-random: $(ECO_RANDOM_BIN)
	$(call random_runs,$(ECO_RANDOM_BIN),$(RANDOM_DIR)/eco/logs,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(ECO_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call release_pass,$(RANDOM_DIR)/eco/logs)

eco-lockstep-random-long: $(ECO_RANDOM_BIN)
	$(call random_runs,$(ECO_RANDOM_BIN),$(RANDOM_DIR)/eco/logs-long,$(shell seq 1 $(SEEDS)),$(RANDOM_LONG_FRAMES),$(ECO_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call release_pass,$(RANDOM_DIR)/eco/logs-long)

eco-lockstep-random-bad: $(ECO_RANDOM_LATE_BIN)
	$(call random_runs,$(ECO_RANDOM_LATE_BIN),$(RANDOM_DIR)/eco/logs-late,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(ECO_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call random_bad,$(RANDOM_DIR)/eco/logs-late,eco-lockstep-random-bad,the release copy whose egress is a cycle late)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The ECO's reference netlist for sign-off's equivalence check. The layout
# does not use it: the change is made by script on the routed base.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/samphire_pue.synth.v

$(ECO_SYNTH_DIR)/samphire_pue.synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/samphire_pue.synth.v: $(ECO_STAMP) tools/synth.tcl $(SDC_FILES)
	$(call run_synth,$(ECO_SYNTH_DIR),$(RELABEL_STAGES))
	cp $(SDC_FILES) $(ECO_SYNTH_DIR)/

# ============================================================================
# Layout ECO on the routed base database
# ============================================================================
# The base revision's folders unless set. D1's ECO takes D1's routed
# database and folders of its own (the Makefile's D1_ECO_LAYOUT).
ECO_LEVEL       ?= $(DESIGN_NAME)_eco
ECO_PNR_DIR     ?= $(ECO_BUILD)/pnr
ECO_PNR_BASE    := $(ECO_PNR_DIR)/$(DESIGN_NAME)
ECO_BASE_DB     ?= build/pnr/$(DESIGN_NAME).final.odb
ECO_EQUIV_DIR   ?= $(ECO_BUILD)/equiv
ECO_HANDOFF_DIR ?= build/handoff/eco
ECO_INPUTS       = $(ECO_BASE_DB) $(SDC_FILES) $(SETTING_FILES) tools/pnr.mk tools/eco.mk \
                   flow/views.tcl flow/eco.tcl flow/layer_rc.tcl scripts/antenna_pins.tcl

# laypnr's own options, which flow/eco.tcl takes from the environment so
# that the script keeps to OpenROAD's commands: repair_timing's
# -skip_cell_moves (the late change's repair moves no cell; its cells and
# nets alone are open to it) and extract_parasitics' -for_timing (the
# stage report times the extraction). For OpenROAD both are empty.
ECO_ROUTER_FLAGS = ECO_REPAIR_FLAGS=-skip_cell_moves EXTRACT_FLAGS=-for_timing

.PHONY: eco-layout eco-gds eco-final eco-equiv eco-signoff

$(ECO_PNR_DIR)/eco.stamp: pnr-inputs-changed $(ECO_BASE_DB)
	@mkdir -p $(ECO_PNR_DIR)
	@$(STAMP) $@ $(ECO_INPUTS)

eco-layout: $(ECO_PNR_BASE).final.odb

$(ECO_PNR_BASE).final.odb: $(ECO_PNR_DIR)/eco.stamp
	RESULTS_DIR=$(ECO_PNR_DIR) ECO_BASE_DB=$(ECO_BASE_DB) $(ECO_ROUTER_FLAGS) \
	  $(LAYPNR) -log $(ECO_PNR_DIR)/eco.log flow/eco.tcl

$(ECO_PNR_BASE).final.def $(ECO_PNR_BASE).final.v: $(ECO_PNR_BASE).final.odb

eco-gds: $(ECO_PNR_BASE).gds

$(ECO_PNR_BASE).gds: $(ECO_PNR_BASE).final.def scripts/stream_gds.py
	GDS_DEF=$(ECO_PNR_BASE).final.def GDS_OUT=$@ GDS_TOP=$(DESIGN_NAME) \
	GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  klayout -b -r scripts/stream_gds.py > $(ECO_PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/gds.log; exit 1; }
	tail -n 4 $(ECO_PNR_DIR)/gds.log

eco-final: eco-layout eco-gds eco-synth eco-reports

# The routed ECO netlist against the patched RTL
eco-equiv: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: $(ECO_PNR_BASE).final.odb $(ECO_SYNTH_DIR)/samphire_pue.synth.v
	$(call run_equiv,$(ECO_PNR_BASE).final.v,$(ECO_EQUIV_DIR),$(ECO_SYNTH_DIR)/stages)

eco-signoff: eco-final
	signoff run signoff/$(ECO_LEVEL).toml --out build/signoff/$(ECO_LEVEL)

# The base netlist against the patched RTL: a proof that passed here would
# mean the check cannot see the change.
.PHONY: eco-equiv-base eco-equiv-bad
eco-equiv-base: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv-base: $(ECO_SYNTH_DIR)/samphire_pue.synth.v
	$(call run_equiv,$(PNR_BASE).final.v,$(ECO_EQUIV_DIR)-base,$(ECO_SYNTH_DIR)/stages)

eco-equiv-bad:
	@if $(MAKE) --no-print-directory eco-equiv-base > $(ECO_EQUIV_DIR)-base.log 2>&1; then \
	  echo "eco-equiv-bad: the base netlist was proved equal to the patched RTL"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_EQUIV_DIR)-base/eqcheck.out; then \
	  grep -m 1 'Verdict' $(ECO_EQUIV_DIR)-base/eqcheck.out | cut -c 1-200; \
	  echo "eco-equiv-bad: the base netlist differs from the patched RTL, as it must"; \
	else \
	  tail -n 5 $(ECO_EQUIV_DIR)-base.log; echo "eco-equiv-bad: no verdict on the base netlist"; exit 1; \
	fi

# ============================================================================
# Trial of the ECO on the clock-tree base
# ============================================================================
# The change and its repairs on the base before routing, timed by class on
# placement wires, so that the loops' reserve is seen before the base is
# routed.
ECO_TRIAL_DIR ?= $(ECO_BUILD)/trial

.PHONY: eco-trial
eco-trial: $(PNR_BASE).cts.odb flow/eco.tcl flow/layer_rc.tcl
	@rm -rf $(ECO_TRIAL_DIR) && mkdir -p $(ECO_TRIAL_DIR)
	ECO_TRIAL=1 RESULTS_DIR=$(ECO_TRIAL_DIR) ECO_BASE_DB=$(PNR_BASE).cts.odb $(ECO_ROUTER_FLAGS) \
	  $(LAYPNR) -log $(ECO_TRIAL_DIR)/eco.log flow/eco.tcl > /dev/null \
	  || { tail -n 20 $(ECO_TRIAL_DIR)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_TRIAL_DIR)/eco.log
	@$(MAKE) --no-print-directory stage-classes STAGE=cts STAGE_DEF=$(ECO_TRIAL_DIR)/$(DESIGN_NAME).trial.def \
	  STAGE_OUT=$(ECO_TRIAL_DIR)/reports/trial_classes.rpt

# ============================================================================
# Hand-off views of the ECO revision
# ============================================================================
# The base's view targets, pointed at the ECO's routed database
.PHONY: eco-handoff
eco-handoff: $(ECO_PNR_BASE).final.odb $(ECO_PNR_BASE).gds
	$(MAKE) --no-print-directory handoff RESULTS_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# ============================================================================
# Reports on the ECO layout
# ============================================================================
ECO_REPORTS := $(ECO_PNR_DIR)/reports

.PHONY: eco-reports
eco-reports: $(ECO_REPORTS)/clock_report.rpt $(ECO_REPORTS)/loop_report.rpt $(ECO_REPORTS)/reset_report.rpt \
             $(ECO_REPORTS)/utilization.rpt

$(ECO_REPORTS)/routed.spef: $(ECO_PNR_BASE).final.def scripts/extract_parasitics.tcl tools/pnr.mk
	$(call parasitics_run,$(ECO_PNR_BASE).final.def,$(ECO_PNR_DIR))

$(ECO_REPORTS)/clock_report.rpt: $(foreach corner,slow typ fast,$(ECO_REPORTS)/routed.$(corner).spef) \
                                 scripts/clock_report.tcl $(REPORT_INPUTS)
	$(call clock_report_run,$(ECO_PNR_BASE).final.def,$(ECO_PNR_DIR))

$(ECO_REPORTS)/loop_report.rpt: $(ECO_REPORTS)/routed.slow.spef scripts/loop_report.tcl $(REPORT_INPUTS)
	$(call loop_report_run,$(ECO_PNR_BASE).final.def,$(ECO_PNR_DIR))

$(ECO_REPORTS)/reset_report.rpt: $(ECO_REPORTS)/routed.slow.spef $(ECO_REPORTS)/routed.fast.spef \
                                 scripts/reset_report.tcl $(REPORT_INPUTS)
	$(call reset_report_run,$(ECO_PNR_BASE).final.def,$(ECO_PNR_DIR))

$(ECO_REPORTS)/utilization.rpt: $(ECO_PNR_BASE).final.def scripts/utilization.tcl tools/pnr.mk
	$(call utilization_run,$(ECO_PNR_BASE).final.def,$(ECO_PNR_DIR))
