# ============================================================================
# a1.mk : patched sources of revision A1 and their testbench runs
# ============================================================================

A1_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
A1_PATCH     := $(A1_ROOT)/a1/samphire_pue_a1.patch
A1_DESIGN    := $(A1_ROOT)/a1/design.json
A1_BUILD     := $(A1_ROOT)/build/a1
A1_SRC       := $(A1_BUILD)/src
A1_STAMP     := $(A1_BUILD)/src.stamp
A1_PERIOD_NS ?= 7.5
A1_THREADS   ?= 4

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# As for the ECO revision: rtl/ and tb/ are copied afresh, and the patch
# must apply exactly, with no fuzz and no rejected hunk.
A1_BASE_SOURCES := $(wildcard $(A1_ROOT)/rtl/*.sv $(A1_ROOT)/tb/*.sv)

$(A1_STAMP): $(A1_PATCH) $(A1_BASE_SOURCES)
	@rm -rf $(A1_SRC) $@
	@mkdir -p $(A1_SRC)
	@cp -r $(A1_ROOT)/rtl $(A1_ROOT)/tb $(A1_SRC)/
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(A1_SRC) -i $(A1_PATCH) > $(A1_BUILD)/patch.log 2>&1 || \
	  { cat $(A1_BUILD)/patch.log; rm -rf $(A1_SRC); \
	    echo "a1-src: FAIL, $(A1_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	@cat $(A1_BUILD)/patch.log
	@touch $@

.PHONY: a1-src
a1-src: $(A1_STAMP)

# ----------------------------------------------------------------------------
# Sources and runs of the A1 design
# ----------------------------------------------------------------------------
a1_design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(A1_DESIGN))

A1_RTL_FILES   := $(call a1_design_list,d["files"])
A1_BENCH_FILES := $(call a1_design_list,d["bench"]["files"])
A1_BENCH_TOP   := $(call a1_design_list,[d["bench"]["top"]])

A1_SRAM_FILES  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(A1_SRC)/tb/sram_fault_models.sv
A1_CELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
A1_CELL_ARGS   := -v $(A1_CELL_DIR)/sg13g2_stdcell.v -v $(A1_CELL_DIR)/sg13g2_udp.v

# Runs as name:plusargs, with commas for spaces (random_1:+test=random,+seed=1)
A1_RUN_TABLE := $(shell python3 -c 'import json, sys; \
  entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  args = [dict(a.lstrip("+").split("=", 1) for a in e.split()) for e in entries]; \
  print(" ".join(a["test"] + ("_" + a["seed"] if "seed" in a else "") + ":" + ",".join(e.split()) for a, e in zip(args, entries)))' \
  $(A1_DESIGN))

# The run that tells the reset values apart, for the bad inputs below
A1_BAD_RUN  := noconfig
A1_BAD_ARGS := $(subst $(comma), ,$(patsubst $(A1_BAD_RUN):%,%,$(filter $(A1_BAD_RUN):%,$(A1_RUN_TABLE)))) \
               +period_ns=$(A1_PERIOD_NS)

# ----------------------------------------------------------------------------
# Verilated runs
# ----------------------------------------------------------------------------
A1_MAKEFILE := $(A1_ROOT)/tools/a1.mk
A1_SIM_DIR  := $(A1_BUILD)/sim
A1_SIM_BIN  := $(A1_SIM_DIR)/patched/V$(A1_BENCH_TOP)
A1_BAD_BIN  := $(A1_SIM_DIR)/base_rtl/V$(A1_BENCH_TOP)
A1_GATE_BIN := $(A1_SIM_DIR)/base_netlist/V$(A1_BENCH_TOP)

# $(1) build folder, cleared first, $(2) sources
define a1_verilate
@rm -rf $(1) && mkdir -p $(1)
cd $(A1_ROOT) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL -j $(A1_THREADS) \
  --top-module $(A1_BENCH_TOP) -Mdir $(1) $(A1_SRAM_FILES) $(2) $(A1_CELL_ARGS) \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(A1_SIM_BIN): $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE)
	$(call a1_verilate,$(dir $@),$(A1_RTL_FILES) $(A1_BENCH_FILES))

# The base RTL under the A1 bench, the bad input of a1-sim-bad
$(A1_BAD_BIN): $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE)
	$(call a1_verilate,$(dir $@),$(patsubst build/a1/src/%,%,$(A1_RTL_FILES)) $(A1_BENCH_FILES))

# Every run of $(1), logs in $(2). A run passes on a last bench line of BENCH
# PASS with exit 0, and only when the bench says it ran revision A1.
define a1_runs
@mkdir -p $(2)
@cd $(A1_ROOT) && failed=0; start_all=$$(date +%s.%N); \
for entry in $(A1_RUN_TABLE); do \
  run=$${entry%%:*}; args="$$(echo "$${entry#*:}" | tr ',' ' ') +period_ns=$(A1_PERIOD_NS)"; \
  $(1) $$args > $(2)/$$run.log 2>&1; status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1); \
  if ! grep -q ' A1 revision$$' $(2)/$$run.log; then \
    echo "FAIL $$run: the bench did not run revision A1"; failed=$$((failed + 1)); \
  elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
    echo "PASS $$run"; \
  else \
    echo "FAIL $$run: $${verdict:-no verdict, exit $$status}"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "runs: $(words $(A1_RUN_TABLE)), failed: $$failed, wall time $$(echo "$$(date +%s.%N) - $$start_all" | bc) s"; \
echo $$failed > $(2)/failed.count
endef

# The noconfig run of the A1 bench on $(1), log $(2). Passes only when the
# bench ran revision A1 and failed at a compared beat, so that it tells the
# reset values apart. $(3) names the design in the messages.
define a1_bad_run
@[ -n "$(filter $(A1_BAD_RUN):%,$(A1_RUN_TABLE))" ] || \
  { echo "no $(A1_BAD_RUN) run among the bench plusargs of $(A1_DESIGN)"; exit 1; }
@mkdir -p $(dir $(2))
@cd $(A1_ROOT) && start=$$(date +%s.%N); \
$(1) $(A1_BAD_ARGS) > $(2) 2>&1; status=$$?; \
echo "$(A1_BAD_RUN) on $(3): exit $$status after $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
if ! grep -q ' A1 revision$$' $(2); then \
  tail -n 5 $(2); echo "the bench did not run revision A1 on $(3)"; exit 1; \
elif grep -q '^BENCH FAIL first differing beat' $(2); then \
  grep '^BENCH FAIL' $(2) | cut -c 1-300; \
  echo "the A1 bench failed on $(3), as it must"; \
else \
  tail -n 5 $(2); echo "$(3) was not caught by the A1 bench"; exit 1; \
fi
endef

.PHONY: a1-sim a1-sim-bad
a1-sim: $(A1_SIM_BIN)
	@[ -n "$(A1_RUN_TABLE)" ] || { echo "a1-sim: no bench plusargs read from $(A1_DESIGN)"; exit 1; }
	$(call a1_runs,$(A1_SIM_BIN),$(A1_SIM_DIR)/logs)
	@[ $$(cat $(A1_SIM_DIR)/logs/failed.count) -eq 0 ]

a1-sim-bad: $(A1_BAD_BIN)
	$(call a1_bad_run,$(A1_BAD_BIN),$(A1_SIM_DIR)/logs-base-rtl/$(A1_BAD_RUN).log,the base RTL)

# ----------------------------------------------------------------------------
# The A1 bench on the base revision's routed netlist
# ----------------------------------------------------------------------------
# The netlist is copied first, keeping its time, so that the build follows a
# new base netlist. This target never starts the layout flow: it stops when
# make final has not run.
A1_GATE_NETLIST ?= $(A1_ROOT)/build/pnr/$(DESIGN_NAME).final.v
A1_GATE_COPY    := $(A1_SIM_DIR)/base_netlist.v

.PHONY: a1-gatesim-inputs a1-gatesim-bad
a1-gatesim-inputs:
	@[ -f $(A1_GATE_NETLIST) ] || { echo "a1-gatesim-bad: $(A1_GATE_NETLIST) is missing, run make final first"; exit 1; }
	@mkdir -p $(A1_SIM_DIR)
	@cmp -s $(A1_GATE_NETLIST) $(A1_GATE_COPY) || cp -p $(A1_GATE_NETLIST) $(A1_GATE_COPY)

$(A1_GATE_BIN): $(A1_GATE_COPY) $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE)
	$(call a1_verilate,$(dir $@),$(A1_GATE_COPY) $(A1_BENCH_FILES))

a1-gatesim-bad: a1-gatesim-inputs
	@$(MAKE) --no-print-directory $(A1_GATE_BIN)
	$(call a1_bad_run,$(A1_GATE_BIN),$(A1_SIM_DIR)/logs-base-netlist/$(A1_BAD_RUN).log,the base routed netlist)

# ----------------------------------------------------------------------------
# Lockstep against release 1.1
# ----------------------------------------------------------------------------
# The patched RTL beside release 1.1's A1 copy under the A1 bench, with the
# wrapper and runs of sim.mk
A1_RELEASE_BIN      := $(RELEASE_DIR)/a1/match/obj/V$(SIM_TOP)
A1_RELEASE_LATE_BIN := $(RELEASE_DIR)/a1/late/obj/V$(SIM_TOP)

$(A1_RELEASE_BIN): $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE) $(call release_inputs,a1)
	$(call release_build,$(RELEASE_DIR)/a1/match,$(A1_RTL_FILES),a1,,$(A1_SRAM_FILES),$(A1_BENCH_FILES))

$(A1_RELEASE_LATE_BIN): $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE) $(call release_inputs,a1) $(A1_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RELEASE_DIR)/a1/late,$(A1_RTL_FILES),a1,$(RELEASE_MENDED)/a1/rtl/egress.sv=$(RELEASE_LATE),$(A1_SRAM_FILES),$(A1_BENCH_FILES))

.PHONY: a1-lockstep-release a1-lockstep-release-bad
a1-lockstep-release: $(A1_RELEASE_BIN)
	$(call release_runs,$(A1_RELEASE_BIN),$(RELEASE_DIR)/a1/logs,$(A1_RUN_TABLE),$(A1_PERIOD_NS),A1)
	$(call release_pass,$(RELEASE_DIR)/a1/logs)

a1-lockstep-release-bad: $(A1_RELEASE_LATE_BIN)
	$(call release_runs,$(A1_RELEASE_LATE_BIN),$(RELEASE_DIR)/a1/logs-late,$(A1_RUN_TABLE),$(A1_PERIOD_NS),A1)
	$(call release_bad,$(RELEASE_DIR)/a1/logs-late,a1-lockstep-release-bad)

# The same pair under the random bench of sim.mk
A1_RANDOM_BIN      := $(RANDOM_DIR)/a1/match/obj/V$(RANDOM_TOP)
A1_RANDOM_LATE_BIN := $(RANDOM_DIR)/a1/late/obj/V$(RANDOM_TOP)

$(A1_RANDOM_BIN): $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE) $(call random_inputs,a1)
	$(call release_build,$(RANDOM_DIR)/a1/match,$(A1_RTL_FILES),a1,,$(A1_SRAM_FILES),$(RANDOM_BENCH),$(RANDOM_TOP))

$(A1_RANDOM_LATE_BIN): $(A1_STAMP) $(A1_DESIGN) $(A1_MAKEFILE) $(call random_inputs,a1) $(A1_ROOT)/$(RELEASE_LATE)
	$(call release_build,$(RANDOM_DIR)/a1/late,$(A1_RTL_FILES),a1,$(RELEASE_MENDED)/a1/rtl/egress.sv=$(RELEASE_LATE),$(A1_SRAM_FILES),$(RANDOM_BENCH),$(RANDOM_TOP))

.PHONY: a1-lockstep-random a1-lockstep-random-long a1-lockstep-random-bad
a1-lockstep-random: $(A1_RANDOM_BIN)
	$(call random_runs,$(A1_RANDOM_BIN),$(RANDOM_DIR)/a1/logs,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(A1_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call release_pass,$(RANDOM_DIR)/a1/logs)

a1-lockstep-random-long: $(A1_RANDOM_BIN)
	$(call random_runs,$(A1_RANDOM_BIN),$(RANDOM_DIR)/a1/logs-long,$(shell seq 1 $(SEEDS)),$(RANDOM_LONG_FRAMES),$(A1_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call release_pass,$(RANDOM_DIR)/a1/logs-long)

a1-lockstep-random-bad: $(A1_RANDOM_LATE_BIN)
	$(call random_runs,$(A1_RANDOM_LATE_BIN),$(RANDOM_DIR)/a1/logs-late,$(RANDOM_SEEDS),$(RANDOM_FRAMES),$(A1_PERIOD_NS),$(RANDOM_READOUT_NS))
	$(call random_bad,$(RANDOM_DIR)/a1/logs-late,a1-lockstep-random-bad,the release copy whose egress is a cycle late)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# A1's reference netlist for sign-off's equivalence check. The layout does
# not use it: A1 is rewired on the routed base.
A1_SYNTH_DIR := $(A1_BUILD)/synth

.PHONY: a1-synth
a1-synth: $(A1_SYNTH_DIR)/samphire_pue.synth.v

$(A1_SYNTH_DIR)/samphire_pue.synth.v: RTL_FILES = $(A1_RTL_FILES)
$(A1_SYNTH_DIR)/samphire_pue.synth.v: $(A1_STAMP) tools/synth.tcl $(SDC_FILES)
	$(call run_synth,$(A1_SYNTH_DIR),$(RELABEL_STAGES))
	cp $(SDC_FILES) $(A1_SYNTH_DIR)/

# ============================================================================
# Metal-only layout on the routed base database
# ============================================================================
# The change rewires spare cells of the base layout. No cell is added, moved
# or resized, and fill stays, so only metal and via layers change.
A1_PNR_DIR   := $(A1_BUILD)/pnr
A1_PNR_BASE  := $(A1_PNR_DIR)/$(DESIGN_NAME)
A1_BASE_DB   ?= build/pnr/$(DESIGN_NAME).final.odb
A1_BASE_DEF  ?= build/pnr/$(DESIGN_NAME).final.def
A1_INPUTS     = $(A1_BASE_DB) $(SDC_FILES) flow/flow.mk tools/pnr.mk tools/a1.mk \
                flow/views.tcl flow/a1.tcl flow/layer_rc.tcl

# laypnr's own option, which flow/a1.tcl takes from the environment so that
# the script keeps to OpenROAD's commands: extract_parasitics' -for_timing
# (the stage report times the extraction). For OpenROAD it is empty.
A1_ROUTER_FLAGS = EXTRACT_FLAGS=-for_timing

.PHONY: a1-layout a1-gds a1-final a1-metal-report a1-equiv a1-equiv-base a1-equiv-bad a1-handoff a1-reports a1-signoff

$(A1_PNR_DIR)/a1.stamp: pnr-inputs-changed $(A1_BASE_DB)
	@mkdir -p $(A1_PNR_DIR)
	@$(STAMP) $@ $(A1_INPUTS)

a1-layout: $(A1_PNR_BASE).final.odb

$(A1_PNR_BASE).final.odb: $(A1_PNR_DIR)/a1.stamp
	RESULTS_DIR=$(A1_PNR_DIR) A1_BASE_DB=$(A1_BASE_DB) $(A1_ROUTER_FLAGS) \
	  $(LAYPNR) -log $(A1_PNR_DIR)/a1.log flow/a1.tcl

$(A1_PNR_BASE).final.def $(A1_PNR_BASE).final.v: $(A1_PNR_BASE).final.odb

a1-gds: $(A1_PNR_BASE).gds

$(A1_PNR_BASE).gds: $(A1_PNR_BASE).final.def scripts/stream_gds.py
	GDS_DEF=$(A1_PNR_BASE).final.def GDS_OUT=$@ GDS_TOP=$(DESIGN_NAME) \
	GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  klayout -b -r scripts/stream_gds.py > $(A1_PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(A1_PNR_DIR)/gds.log; exit 1; }
	tail -n 4 $(A1_PNR_DIR)/gds.log

# Cells, pins and supply wiring unchanged, and the nets and layers that the
# change rerouted
a1-metal-report: $(A1_PNR_DIR)/reports/metal_diff.rpt

$(A1_PNR_DIR)/reports/metal_diff.rpt: $(A1_PNR_BASE).final.def $(A1_BASE_DEF) scripts/metal_diff.py
	@mkdir -p $(dir $@)
	python3 scripts/metal_diff.py --base $(A1_BASE_DEF) --revision $(A1_PNR_BASE).final.def --report $@
	@sed -n '4,9p' $@

a1-final: a1-layout a1-gds a1-synth a1-reports a1-metal-report

# The routed A1 netlist against the changed RTL
a1-equiv: RTL_FILES = $(A1_RTL_FILES)
a1-equiv: $(A1_PNR_BASE).final.odb $(A1_SYNTH_DIR)/samphire_pue.synth.v
	$(call run_equiv,$(A1_PNR_BASE).final.v,$(A1_BUILD)/equiv,$(A1_SYNTH_DIR)/stages)

# The base netlist against the changed RTL must not be proved equal
a1-equiv-base: RTL_FILES = $(A1_RTL_FILES)
a1-equiv-base: $(A1_SYNTH_DIR)/samphire_pue.synth.v
	$(call run_equiv,$(PNR_BASE).final.v,$(A1_BUILD)/equiv-base,$(A1_SYNTH_DIR)/stages)

a1-equiv-bad:
	@if $(MAKE) --no-print-directory a1-equiv-base > $(A1_BUILD)/equiv-base.log 2>&1; then \
	  echo "a1-equiv-bad: the base netlist was proved equal to the changed RTL"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(A1_BUILD)/equiv-base/eqcheck.out; then \
	  grep -m 1 'Verdict' $(A1_BUILD)/equiv-base/eqcheck.out | cut -c 1-200; \
	  echo "a1-equiv-bad: the base netlist differs from the changed RTL, as it must"; \
	else \
	  tail -n 5 $(A1_BUILD)/equiv-base.log; echo "a1-equiv-bad: no verdict on the base netlist"; exit 1; \
	fi

a1-handoff: $(A1_PNR_BASE).final.odb $(A1_PNR_BASE).gds
	$(MAKE) --no-print-directory handoff RESULTS_DIR=$(A1_PNR_DIR) HANDOFF_DIR=build/handoff/a1

A1_REPORTS := $(A1_PNR_DIR)/reports

a1-reports: $(A1_REPORTS)/clock_report.rpt $(A1_REPORTS)/loop_report.rpt $(A1_REPORTS)/reset_report.rpt \
            $(A1_REPORTS)/utilization.rpt

$(A1_REPORTS)/routed.spef: $(A1_PNR_BASE).final.def scripts/extract_parasitics.tcl tools/pnr.mk
	$(call parasitics_run,$(A1_PNR_BASE).final.def,$(A1_PNR_DIR))

$(A1_REPORTS)/clock_report.rpt: $(foreach corner,slow typ fast,$(A1_REPORTS)/routed.$(corner).spef) \
                                scripts/clock_report.tcl $(REPORT_INPUTS)
	$(call clock_report_run,$(A1_PNR_BASE).final.def,$(A1_PNR_DIR))

$(A1_REPORTS)/loop_report.rpt: $(A1_REPORTS)/routed.slow.spef scripts/loop_report.tcl $(REPORT_INPUTS)
	$(call loop_report_run,$(A1_PNR_BASE).final.def,$(A1_PNR_DIR))

$(A1_REPORTS)/reset_report.rpt: $(A1_REPORTS)/routed.slow.spef $(A1_REPORTS)/routed.fast.spef \
                                scripts/reset_report.tcl $(REPORT_INPUTS)
	$(call reset_report_run,$(A1_PNR_BASE).final.def,$(A1_PNR_DIR))

$(A1_REPORTS)/utilization.rpt: $(A1_PNR_BASE).final.def scripts/utilization.tcl tools/pnr.mk
	$(call utilization_run,$(A1_PNR_BASE).final.def,$(A1_PNR_DIR))

a1-signoff: a1-final
	signoff run signoff/samphire_pue_a1.toml --out build/signoff/samphire_pue_a1
