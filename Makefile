# ============================================================================
# Makefile : samphire_pue build, checks and hand-off
# ============================================================================

SHELL          := /bin/bash
.DEFAULT_GOAL  := help
SIGNOFF_CONFIG := signoff/samphire_pue.toml
SIGNOFF_OUT    := build/signoff

# Kit and flow locations of the build machine, unless the shell sets them
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/a1.mk
include tools/mutants.mk

.PHONY: help ci early signoff release signoff-function signoff-scripts eco-function eco-early
.PHONY: a1-function a1-early

help:
	@echo "make sim            every testbench run on the RTL"
	@echo "make synth          synthesized netlist"
	@echo "make place          floorplan, scan and placement"
	@echo "make lockstep       restructured loop against the first-written one"
	@echo "make lockstep-release  every port against release 1.1 with the port mends and the current drain (eco-, a1- for the revisions)"
	@echo "make lockstep-release-plain  the base against release 1.1 as released, each difference explained by a mend"
	@echo "make lockstep-random   the same under random port traffic (-long SEEDS=N for more)"
	@echo "make xcheck         four-state check of the control outputs after reset"
	@echo "make bist-gate-proof  SRAM test registers behind their gates against ungated copies"
	@echo "make mutant-proof-last-row  the last-row tag mutant changes no port, at every level"
	@echo "make mutant-proof-label-shift  the label shift mutant changes no port, at every level (-bad)"
	@echo "make mutant-proof-label-bank   the label bank mutant changes no port, at every level (-bad)"
	@echo "make final          clock tree, routing and GDS"
	@echo "make check-chains   scan chain items on the clock-tree and routed layouts (-bad, d1-)"
	@echo "make hold-buffers   hold buffers by class on the clock-tree and routed layouts (d1-)"
	@echo "make handoff        LEF, Liberty, SPEF, netlist, SDC and GDS of the base"
	@echo "make views-compare  hand-off timing views against sign-off, after it (VIEWS_LEVEL=eco, a1, d1, d1_eco)"
	@echo "make power-report   workload power by unit, class and register bank, after a power run"
	@echo "make faster-clocks  the routed base timed at sign-off's and other clocks, after sign-off (-bad, FASTER_LEVEL=d1)"
	@echo "make eco-sim        ECO revision's patched copy and testbench runs"
	@echo "make eco-final      ECO layout on the routed base, its GDS and synthesis"
	@echo "make a1-sim         revision A1's patched copy and testbench runs"
	@echo "make a1-final       A1 rewired on the routed base, its GDS and synthesis"
	@echo "make signoff        everything from a clean checkout, then sign-off, in two chains"
	@echo "make release        the same with the release bars, all five levels"
	@echo "make d1-final       D1's layout (d1- runs any layout target for D1)"
	@echo "make d1-eco-final   the ECO on D1's routed base (d1-eco-trial, d1-eco-handoff)"
	@echo "make layout-compare routed DEF and GDS of every level against LAYOUT_REF=other build"
	@echo "make release-digests RELEASE=1.3|1.4 BUILD=folder  an earlier release's build against its digests (-bad)"
	@echo "make pin-order-doc  pin order tables of PIN_ORDER_LEVEL from PIN_ORDER_DEF for the Integration Notes (-bad)"
	@echo "make ci             what continuous integration runs"

# ----------------------------------------------------------------------------
# Derivative D1
# ----------------------------------------------------------------------------
# D1 is laid out from the base's netlist by the same stages, with its own
# settings and build folders: make d1-place, d1-final, d1-check-floorplan
# and so on run the layout target of that name for D1.
D1_LAYOUT = FLOW_SETTINGS=flow/d1.mk RESULTS_DIR=build/d1/pnr HANDOFF_DIR=build/d1/handoff

d1-%:
	$(MAKE) $* $(D1_LAYOUT)

# The late change's script on D1's routed database: make d1-eco-final,
# d1-eco-trial, d1-eco-handoff and so on run the ECO target of that name
# with D1's base and the folders of samphire_pue_d1_eco.
D1_ECO_LAYOUT = $(D1_LAYOUT) ECO_LEVEL=$(DESIGN_NAME)_d1_eco ECO_BASE_DB=build/d1/pnr/$(DESIGN_NAME).final.odb \
                ECO_PNR_DIR=build/d1_eco/pnr ECO_TRIAL_DIR=build/d1_eco/trial ECO_EQUIV_DIR=build/d1_eco/equiv \
                ECO_HANDOFF_DIR=build/d1_eco/handoff

d1-eco-%:
	$(MAKE) eco-$* $(D1_ECO_LAYOUT)

# ----------------------------------------------------------------------------
# Sign-off groups run by CI
# ----------------------------------------------------------------------------
# SIGNOFF_JOBS="-j N" limits the cores of a run, where runs go side by side.
SIGNOFF_JOBS ?=

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

early: place
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early build/pnr/samphire_pue.placed.def --out build/signoff-early

# The ECO revision is laid out by script on the routed base, so CI judges it
# on its patched sources and its synthesized netlist.
ECO_SIGNOFF_CONFIG := signoff/samphire_pue_eco.toml

eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-eco-function

eco-early: eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) --early build/eco/synth/samphire_pue.synth.v --out build/signoff-eco-early

# Revision A1 is rewired on the routed base in the same way.
A1_SIGNOFF_CONFIG := signoff/samphire_pue_a1.toml

a1-function: a1-src
	signoff run $(A1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-a1-function

a1-early: a1-synth
	signoff run $(A1_SIGNOFF_CONFIG) --early build/a1/synth/samphire_pue.synth.v --out build/signoff-a1-early

# D1 is laid out from the base's netlist, so CI judges it on its placed DEF.
# D1's ECO revision is made by the ECO's script on D1's routed layout, so CI
# judges it on the ECO's patched sources and synthesized netlist.
D1_SIGNOFF_CONFIG     := signoff/samphire_pue_d1.toml
D1_ECO_SIGNOFF_CONFIG := signoff/samphire_pue_d1_eco.toml

.PHONY: d1-function d1-early d1-eco-function d1-eco-early

d1-function:
	signoff run $(D1_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff-d1-function

d1-early: d1-place
	signoff run $(D1_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early build/d1/pnr/samphire_pue.placed.def --out build/signoff-d1-early

d1-eco-function: eco-src
	signoff run $(D1_ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff-d1-eco-function

d1-eco-early: eco-synth
	signoff run $(D1_ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early build/eco/synth/samphire_pue.synth.v --out build/signoff-d1-eco-early

# ----------------------------------------------------------------------------
# SRAM test clock gate proof
# ----------------------------------------------------------------------------
# The test registers of both wrapper sizes, behind their clock gates, are
# proved equal in every cycle to the ungated registers of release 1.1, with
# every input free. bist-gate-proof-bad gives the gates a window that
# follows test_hold, which closes one cycle before a cleared flag's clear
# register has fallen, and passes only when the proof finds that.
BIST_PROOF_DIR     := build/formal/bist_gate
BIST_PROOF_RELEASE := tests/release_1_1/base/rtl
BIST_PROOF_BAD     := tests/cases/mem_test_window_hold.sv
BIST_PROOF_FILES   := tests/formal/bist_gate_cells.sv tests/formal/bist_gate_check.sv \
                      rtl/clock_gate.sv rtl/sram_512x32.sv rtl/sram_512x64.sv

define bist_proof
rm -rf $(1) && mkdir -p $(1)/src/release
cp tests/formal/bist_gate.sby $(1)/
cp $(BIST_PROOF_FILES) $(1)/src/
cp $(2) $(1)/src/mem_test.sv
python3 tests/lockstep/rename_modules.py --out $(1)/src/release --prefix release_1_1_ --list $(1)/src/release/files.f \
  $(BIST_PROOF_RELEASE)/sram_512x32.sv $(BIST_PROOF_RELEASE)/sram_512x64.sv > $(1)/rename.log
cd $(1) && timeout 600 sby -f bist_gate.sby > proof.log 2>&1; echo $$? > $(1)/proof.rc
endef

.PHONY: bist-gate-proof bist-gate-proof-bad

bist-gate-proof:
	@$(call bist_proof,$(CURDIR)/$(BIST_PROOF_DIR)/design,rtl/mem_test.sv)
	@log=$(BIST_PROOF_DIR)/design/proof.log; \
	if [ "$$(cat $(BIST_PROOF_DIR)/design/proof.rc)" = 0 ] && grep -q 'DONE (PASS' $$log; then \
	  echo "bist-gate-proof: every pair test register equals its ungated copy"; \
	else \
	  tail -n 20 $$log; echo "bist-gate-proof: not proved"; exit 1; \
	fi

bist-gate-proof-bad:
	@$(call bist_proof,$(CURDIR)/$(BIST_PROOF_DIR)/window_hold,$(BIST_PROOF_BAD))
	@log=$(BIST_PROOF_DIR)/window_hold/proof.log; \
	if grep -q 'DONE (FAIL' $$log && grep -q 'failed assertion' $$log; then \
	  grep 'failed assertion' $$log | head -n 3; \
	  echo "bist-gate-proof-bad: the proof failed on the short window, as it must"; \
	else \
	  tail -n 20 $$log; echo "bist-gate-proof-bad: the short window was not found"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Last-row tag mutant proof
# ----------------------------------------------------------------------------
# The surviving mutant last_row_constant is proved to change no port from
# reset at each level. The bad case drops the first-row tag of a frame's
# column 0, which the forward pass reads, and the proof must end on a
# counterexample there.
LAST_ROW_PROOF_DIR := build/formal/last_row
LAST_ROW_TREES     := base=. eco=$(ECO_SRC) a1=$(A1_SRC)
LAST_ROW_MUTANT    := tests/mutants/patches/last_row_constant.patch
LAST_ROW_BAD       := tests/cases/last_row_first_tag.patch

.PHONY: mutant-proof-last-row mutant-proof-last-row-bad

mutant-proof-last-row: eco-src a1-src
	@failed=0; \
	for entry in $(LAST_ROW_TREES); do \
	  level=$${entry%%=*}; echo "mutant-proof-last-row: $$level"; \
	  tests/mutants/prove_last_row.sh $${entry#*=} $(LAST_ROW_MUTANT) $(LAST_ROW_PROOF_DIR)/$$level || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "mutant-proof-last-row: last_row_constant changes no port from reset at any level"; \
	else \
	  echo "mutant-proof-last-row: not proved"; exit 1; \
	fi

mutant-proof-last-row-bad:
	@mkdir -p $(LAST_ROW_PROOF_DIR); log=$(LAST_ROW_PROOF_DIR)/first_tag.log; \
	if tests/mutants/prove_last_row.sh . $(LAST_ROW_BAD) $(LAST_ROW_PROOF_DIR)/first_tag > $$log 2>&1; then \
	  cat $$log; echo "mutant-proof-last-row-bad: the dropped first-row tag was proved equal"; exit 1; \
	fi; \
	if grep -q 'DONE (FAIL' $(LAST_ROW_PROOF_DIR)/first_tag/proof/prove.log && grep -q 'failed assertion .* step [0-9]' $$log; then \
	  grep 'failed assertion\|NOT proved' $$log; \
	  echo "mutant-proof-last-row-bad: the proof failed on the dropped first-row tag, as it must"; \
	else \
	  tail -n 5 $$log; echo "mutant-proof-last-row-bad: no counterexample"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Relabel mutant proofs
# ----------------------------------------------------------------------------
# The surviving mutants label_shift_gap and label_bank_stuck are proved to
# change no port from reset at each level. The whole top gives the first
# relabel stage a record on every step of an open label word and the last
# stage its records in column order, and under those rules each mutated
# stage equals its original. Each bad case must end on a failed proof of
# its stage: the first stage shifting its labels on even columns only, and
# the last stage writing every label word to bank 0 alone.
RELABEL_PROOF_DIR := build/formal/relabel
RELABEL_TREES     := base=. eco=$(ECO_SRC) a1=$(A1_SRC)
SHIFT_GAP_MUTANT  := tests/mutants/patches/label_shift_gap.patch
SHIFT_GAP_BAD     := tests/cases/shift_gap_pair_gate.patch
BANK_STUCK_MUTANT := tests/mutants/patches/label_bank_stuck.patch
BANK_STUCK_BAD    := tests/cases/bank_stuck_lost_word.patch

.PHONY: mutant-proof-label-shift mutant-proof-label-shift-bad mutant-proof-label-bank mutant-proof-label-bank-bad

# $(1) mutant name, $(2) patch
define relabel_proof
	@failed=0; \
	for entry in $(RELABEL_TREES); do \
	  level=$${entry%%=*}; echo "$(1): $$level"; \
	  tests/mutants/prove_relabel.sh $${entry#*=} $(2) $(RELABEL_PROOF_DIR)/$(1)/$$level || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "$(1): the mutant changes no port from reset at any level"; \
	else \
	  echo "$(1): not proved"; exit 1; \
	fi
endef

# $(1) case name, $(2) patch, $(3) stage whose proof must fail, $(4) its assertion
define relabel_proof_bad
	@mkdir -p $(RELABEL_PROOF_DIR); log=$(RELABEL_PROOF_DIR)/$(1).log; \
	if tests/mutants/prove_relabel.sh . $(2) $(RELABEL_PROOF_DIR)/$(1) > $$log 2>&1; then \
	  cat $$log; echo "$(1): the bad case was proved equal"; exit 1; \
	fi; \
	if grep -q 'whole label words .*: proved' $$log \
	   && grep -q 'stage $(3) outputs .*: NOT proved' $$log \
	   && grep -q 'failed assertion relabel_miter.$(4)' $(RELABEL_PROOF_DIR)/$(1)/proof/stage$(3).log; then \
	  grep 'failed assertion\|NOT proved' $$log; \
	  echo "$(1): the stage $(3) proof failed on $(4), as it must"; \
	else \
	  tail -n 5 $$log; echo "$(1): the stage $(3) proof did not fail on $(4)"; exit 1; \
	fi
endef

mutant-proof-label-shift: eco-src a1-src
	$(call relabel_proof,label_shift_gap,$(SHIFT_GAP_MUTANT))

mutant-proof-label-shift-bad:
	$(call relabel_proof_bad,shift_gap_pair_gate,$(SHIFT_GAP_BAD),0,open_labels)

mutant-proof-label-bank: eco-src a1-src
	$(call relabel_proof,label_bank_stuck,$(BANK_STUCK_MUTANT))

mutant-proof-label-bank-bad:
	$(call relabel_proof_bad,bank_stuck_lost_word,$(BANK_STUCK_BAD),2,bank1_pins)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# The project's own checks run first; the sign-off command then judges the
# routed layout. The path report and the comparison of the hand-off timing
# views read its output, so they follow it at each level.
signoff-scripts: final
	$(MAKE) sim lockstep lockstep-bad lockstep-release lockstep-release-bad
	$(MAKE) lockstep-release-plain lockstep-release-plain-bad
	$(MAKE) xcheck xcheck-bad memtest-early-fall-bad
	$(MAKE) fast-readout-bad latency-row-periods latency-row-periods-bad row-latency row-latency-bad
	$(MAKE) lockstep-random lockstep-random-bad lockstep-random-topdown-bad
	$(MAKE) check-floorplan check-floorplan-bad check-chains check-chains-bad hold-buffers
	$(MAKE) scan-shift scan-shift-bad xcheck-netlist xcheck-netlist-bad
	$(MAKE) bist-gate-proof bist-gate-proof-bad
	$(MAKE) mutant-proof-last-row mutant-proof-last-row-bad
	$(MAKE) loop-report handoff handoff-check-bad

# D1's checks of its own layout and netlists. Its RTL, testbench and proofs
# are the base's and run in the base's chain. A check that reads a level's
# netlist joins these lists by its D1 name (d1-equiv, d1-scan-shift and
# their bad cases, for example). A d1- name without a rule of its own runs
# the base's target with D1's folders, which is right only for a target
# that follows RESULTS_DIR, so such a name is listed only once its rule
# exists.
D1_CHECKS     ?= d1-check-floorplan d1-check-floorplan-bad d1-check-chains d1-equiv-place d1-equiv-route \
                 d1-scan-shift d1-scan-shift-bad d1-xcheck-netlist d1-xcheck-netlist-bad \
                 d1-latency-row-periods d1-latency-row-periods-bad
D1_ECO_CHECKS ?= d1-eco-equiv d1-eco-equiv-bad d1-eco-xcheck-netlist d1-eco-xcheck-netlist-bad

signoff-scripts-d1:
	$(MAKE) d1-final
	$(MAKE) $(D1_CHECKS)
	$(MAKE) d1-loop-report d1-hold-buffers d1-handoff d1-handoff-check-bad

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

# The sign-off command at one level
SIGNOFF_LEVELS = $(DESIGN_NAME) $(DESIGN_NAME)_eco $(DESIGN_NAME)_a1 $(DESIGN_NAME)_d1 $(DESIGN_NAME)_d1_eco
SIGNOFF_LEVEL_TARGETS = $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

.PHONY: signoff-scripts-d1 chain-base chain-d1 $(SIGNOFF_LEVEL_TARGETS)
$(SIGNOFF_LEVEL_TARGETS): signoff-level-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# ----------------------------------------------------------------------------
# Chains of levels
# ----------------------------------------------------------------------------
# Release 1.3's levels (base, ECO, A1) and D1's (D1, D1-ECO) share only the
# synthesized netlists, which are built before the two chains start side by
# side. Each level's layout and checks come first, then the sign-off
# command, then the path report and the views comparison, which read its
# output. CHAIN_MODE=signoff stops a chain at its first failure, and
# CHAIN_MODE=release goes on, so one run shows every miss. Every step is a
# make call, so make -n writes the chains' commands into their logs and
# starts no sign-off run.
CHAIN_MODE  ?= signoff
CHAIN_FLAGS  = SIGNOFF_FLAGS='$(if $(filter release,$(CHAIN_MODE)),--release,$(SIGNOFF_FLAGS))'
CHAIN_LOGS   = build/chains
DRY_RUN      = $(findstring n,$(firstword -$(MAKEFLAGS)))
chain_step   = $(MAKE) --no-print-directory $(1) || { echo "$@: FAIL at make $(1)"; failed=1; $(if $(filter release,$(CHAIN_MODE)),,exit 1;) };

chain-base:
	+@failed=0; \
	$(call chain_step,signoff-scripts) \
	$(call chain_step,signoff-level-$(DESIGN_NAME) $(CHAIN_FLAGS)) \
	$(call chain_step,path-report) \
	$(call chain_step,views-compare views-compare-bad) \
	$(call chain_step,eco-final eco-sim eco-sim-bad eco-lockstep-release eco-lockstep-release-bad eco-lockstep-random eco-lockstep-random-bad eco-equiv eco-equiv-bad eco-xcheck-netlist eco-xcheck-netlist-bad eco-handoff) \
	$(call chain_step,signoff-level-$(DESIGN_NAME)_eco $(CHAIN_FLAGS)) \
	$(call chain_step,path-report PATH_LEVEL=eco) \
	$(call chain_step,views-compare views-compare-bad VIEWS_LEVEL=eco) \
	$(call chain_step,a1-final a1-sim a1-sim-bad a1-lockstep-release a1-lockstep-release-bad a1-lockstep-random a1-lockstep-random-bad a1-gatesim-bad a1-equiv a1-equiv-bad a1-xcheck-netlist a1-xcheck-netlist-bad a1-handoff) \
	$(call chain_step,signoff-level-$(DESIGN_NAME)_a1 $(CHAIN_FLAGS)) \
	$(call chain_step,path-report PATH_LEVEL=a1) \
	$(call chain_step,views-compare views-compare-bad VIEWS_LEVEL=a1) \
	exit $$failed

chain-d1:
	+@failed=0; \
	$(call chain_step,signoff-scripts-d1) \
	$(call chain_step,signoff-level-$(DESIGN_NAME)_d1 $(CHAIN_FLAGS)) \
	$(call chain_step,path-report PATH_LEVEL=d1) \
	$(call chain_step,views-compare views-compare-bad VIEWS_LEVEL=d1) \
	$(call chain_step,d1-eco-final $(D1_ECO_CHECKS) d1-eco-handoff) \
	$(call chain_step,signoff-level-$(DESIGN_NAME)_d1_eco $(CHAIN_FLAGS)) \
	$(call chain_step,path-report PATH_LEVEL=d1_eco) \
	$(call chain_step,views-compare views-compare-bad VIEWS_LEVEL=d1_eco) \
	exit $$failed

# Both chains with their logs in CHAIN_LOGS, then each chain's outcome and
# every level's verdict. A verdict counts only from a report written by this
# run. The layout stages take 8 threads and most other steps 4, so the two
# chains stay near the machine's 15 cores. Every run with --record rewrites
# its level's rows of runs/signoff.csv. Two runs of the two chains could end
# at the same moment and one keep the other's old rows, so after a recording
# run every level's rows are checked against its report from this run.
# $(1) is signoff or release.
chain_run    = ( $(MAKE) --no-print-directory chain-$(1) CHAIN_MODE=$(2) > $(CHAIN_LOGS)/$(1).log 2>&1; \
               echo $$? > $(CHAIN_LOGS)/$(1).status )

define run_chains
+@mkdir -p $(CHAIN_LOGS) && rm -f $(CHAIN_LOGS)/*.status && touch $(CHAIN_LOGS)/started && \
echo "$(1): base, ECO and A1 logged in $(CHAIN_LOGS)/base.log, D1 and D1-ECO in $(CHAIN_LOGS)/d1.log"; \
$(call chain_run,base,$(1)) & $(call chain_run,d1,$(1)) & wait
+@failed=0; \
for chain in base d1; do \
  log=$(CHAIN_LOGS)/$$chain.log; \
  $(if $(DRY_RUN),cat $$log;) \
  if [ "$$(cat $(CHAIN_LOGS)/$$chain.status)" = 0 ]; then \
    echo "$(1): chain $$chain passed"; \
  else \
    failed=1; echo "$(1): chain $$chain FAILED, last lines of $$log:"; \
    grep '^chain-.*: FAIL at ' $$log | cut -c 1-160; tail -n 15 $$log; \
  fi; \
done; \
$(if $(filter --record,$(SIGNOFF_FLAGS)),{ $(RECORD_CHECK) --csv runs/signoff.csv && $(MAKE) --no-print-directory record-check-bad; } || failed=1;) \
for level in $(SIGNOFF_LEVELS); do \
  report=$(SIGNOFF_OUT)/$$level/report.json; verdict=; \
  if [ $$report -nt $(CHAIN_LOGS)/started ]; then \
    verdict=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
      print("SIGNOFF " + report["verdict"] + ("" if report["release"] else ", not at the release bars"))' $$report 2>/dev/null); \
  fi; \
  echo "$(1): $$level $${verdict:-no verdict from this run}"; \
  $(if $(filter release,$(1)),[ "$$verdict" = "SIGNOFF PASS" ] || failed=1;) \
done; \
exit $$failed
endef

signoff: synth eco-synth
	$(call run_chains,signoff)

# The record's rows against the reports of the run that wrote them. The bad
# copy changes one figure and drops D1-ECO's rows, and both must be found.
RECORD_CHECK = python3 scripts/check_record.py --signoff $(SIGNOFF_OUT) --levels $(SIGNOFF_LEVELS)

.PHONY: record-check record-check-bad
record-check:
	$(RECORD_CHECK) --csv runs/signoff.csv

record-check-bad:
	@mkdir -p build/record-check-bad
	@awk -F, -v OFS=, '$$1 == "$(DESIGN_NAME)" && $$2 == "setup_slack_ns" { $$3 = $$3 + 0.001 } $$1 != "$(DESIGN_NAME)_d1_eco"' \
	  runs/signoff.csv > build/record-check-bad/signoff.csv
	@if $(RECORD_CHECK) --csv build/record-check-bad/signoff.csv > build/record-check-bad/check.log 2>&1; then \
	  cat build/record-check-bad/check.log; echo "record-check-bad: the changed record passed"; exit 1; \
	fi
	@grep -q 'FAULT $(DESIGN_NAME): setup_slack_ns recorded' build/record-check-bad/check.log \
	  && grep -q 'FAULT $(DESIGN_NAME)_d1_eco: no rows' build/record-check-bad/check.log \
	  || { cat build/record-check-bad/check.log; echo "record-check-bad: a change was not found"; exit 1; }
	@grep FAULT build/record-check-bad/check.log
	@echo "record-check-bad: the changed figure and the missing level were found, as they must be"

# ----------------------------------------------------------------------------
# Hand-off timing views against sign-off
# ----------------------------------------------------------------------------
# Each port's figures are timed twice with the same constraints at each
# corner and mode: on the routed layout with the sign-off command's
# parasitics and Liberty, and on the hand-off timing view held in a wrapper
# of the same ports. Inputs give the latest and earliest arrival that their
# checks allow, outputs their latest and earliest arrival. The layout's
# figures are held to the sign-off command's own port slacks, and the hand-off
# SPEF to its parasitics. A difference over VIEWS_LIMIT_PS fails, unless
# signoff/pending lists it under the level's key with a figure at least as
# large. VIEWS_LEVEL=eco compares the ECO revision, VIEWS_LEVEL=a1 revision A1,
# and VIEWS_LEVEL=d1 or d1_eco the two levels of D1.
VIEWS_LEVEL         ?= base
VIEWS_DEF_base       = $(PNR_BASE).final.def
VIEWS_DEF_eco        = build/eco/pnr/$(DESIGN_NAME).final.def
VIEWS_DEF_a1         = build/a1/pnr/$(DESIGN_NAME).final.def
VIEWS_DEF_d1         = build/d1/pnr/$(DESIGN_NAME).final.def
VIEWS_DEF_d1_eco     = build/d1_eco/pnr/$(DESIGN_NAME).final.def
VIEWS_HANDOFF_base   = build/handoff
VIEWS_HANDOFF_eco    = build/handoff/eco
VIEWS_HANDOFF_a1     = build/handoff/a1
VIEWS_HANDOFF_d1     = build/d1/handoff
VIEWS_HANDOFF_d1_eco = build/d1_eco/handoff
VIEWS_SIGNOFF_base   = $(SIGNOFF_OUT)/$(DESIGN_NAME)
VIEWS_SIGNOFF_eco    = $(SIGNOFF_OUT)/$(DESIGN_NAME)_eco
VIEWS_SIGNOFF_a1     = $(SIGNOFF_OUT)/$(DESIGN_NAME)_a1
VIEWS_SIGNOFF_d1     = $(SIGNOFF_OUT)/$(DESIGN_NAME)_d1
VIEWS_SIGNOFF_d1_eco = $(SIGNOFF_OUT)/$(DESIGN_NAME)_d1_eco
VIEWS_DEF            = $(VIEWS_DEF_$(VIEWS_LEVEL))
VIEWS_HANDOFF        = $(VIEWS_HANDOFF_$(VIEWS_LEVEL))
VIEWS_SIGNOFF        = $(VIEWS_SIGNOFF_$(VIEWS_LEVEL))
VIEWS_OUT            = $(VIEWS_HANDOFF)/compare
VIEWS_KEY            = handoff_views_$(VIEWS_LEVEL)
VIEWS_RESET_ARGS     = --top $(DESIGN_NAME) --resets $(HANDOFF_RESETS) --reset-clocks $(HANDOFF_RESET_CLOCKS) \
                       --min-pulse-ns $(HANDOFF_RESET_PULSE_NS)
VIEWS_LIMIT_PS       = 10
VIEWS_THREADS        = 4
VIEWS_CORNERS        = slow typ fast
VIEWS_MODES          = func shift

# Each reset is synchronized in both clock domains. Its views carry recovery
# and removal to both clocks and the minimum pulse width of Samphire-PUE
# Interface, section 7, and the comparison checks all three.
HANDOFF_RESETS         = core_rst_n readout_rst_n
HANDOFF_RESET_CLOCKS   = core_clk readout_clk
HANDOFF_RESET_PULSE_NS = 40.0

# The corner step corrects each model's clock arcs for the drive at the
# clock pins, so the views follow these scripts too.
HANDOFF_INPUTS += scripts/clock_port_boundary.tcl scripts/view_clock_ports.py

VIEWS_NAME_slow      = slow_1p08V_125C
VIEWS_NAME_typ       = typ_1p20V_25C
VIEWS_NAME_fast      = fast_1p32V_m40C
VIEWS_SRAM_slow      = slow_1p08V_125C
VIEWS_SRAM_typ       = typ_1p20V_25C
VIEWS_SRAM_fast      = fast_1p32V_m55C
views_libs           = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEWS_NAME_$(1)).lib \
                       $(VIEWS_SIGNOFF)/liberty$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(VIEWS_SRAM_$(1)).lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(VIEWS_SRAM_$(1)).lib
views_spef           = $(VIEWS_SIGNOFF)/parasitics/$(VIEWS_NAME_$(1)).spef

# The shell variables corner, mode, view (the view's Liberty) and folder
# name one pair of sessions. The layout session writes the port constraints
# that the view session reads.
define views_sessions
case $$corner in \
  slow) libs="$(call views_libs,slow)"; spef=$(call views_spef,slow); cells=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEWS_NAME_slow).lib;; \
  typ)  libs="$(call views_libs,typ)";  spef=$(call views_spef,typ);  cells=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEWS_NAME_typ).lib;; \
  fast) libs="$(call views_libs,fast)"; spef=$(call views_spef,fast); cells=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEWS_NAME_fast).lib;; \
  *) echo "views-compare: no corner $$corner"; exit 1;; \
esac; \
echo "views-compare: $$mode $$corner"; \
export COMPARE_RESETS="$(HANDOFF_RESETS)" COMPARE_RESET_CLOCKS="$(HANDOFF_RESET_CLOCKS)"; \
COMPARE_STEP=layout COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_LIBS="$$libs" \
COMPARE_INPUTS="$(VIEWS_DEF) $$spef" COMPARE_DEF=$(VIEWS_DEF) COMPARE_SPEF=$$spef \
COMPARE_SDC=$(dir $(SDC_FILE))$(DESIGN_NAME).$$mode.sdc COMPARE_OUT=$$folder/layout.$$mode.$$corner.rpt \
  openroad -exit -no_splash -threads $(VIEWS_THREADS) -log $$folder/layout.$$mode.$$corner.log scripts/compare_views.tcl > /dev/null \
  || { tail -n 20 $$folder/layout.$$mode.$$corner.log; echo "views-compare: the $$mode $$corner layout session failed"; exit 1; }; \
COMPARE_STEP=view COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_LIBS="$$cells $$view" \
COMPARE_INPUTS="$(VIEWS_OUT)/wrapper.v $$folder/layout.$$mode.$$corner.rpt.ports.sdc" \
COMPARE_WRAPPER=$(VIEWS_OUT)/wrapper.v COMPARE_TOP=$(DESIGN_NAME)_view \
COMPARE_PORT_SDC=$$folder/layout.$$mode.$$corner.rpt.ports.sdc COMPARE_OUT=$$folder/view.$$mode.$$corner.rpt \
  sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/compare_views.tcl > $$folder/view.$$mode.$$corner.log 2>&1 \
  || { tail -n 20 $$folder/view.$$mode.$$corner.log; echo "views-compare: the $$mode $$corner view session failed"; exit 1; }
endef

.PHONY: views-compare views-compare-bad

# The sessions take the sign-off command's output and the views as they
# stand, and rebuild neither.
views-compare: scripts/compare_views.tcl scripts/compare_views.py
	@test -n "$(VIEWS_DEF)" || { echo "views-compare: VIEWS_LEVEL is base, eco, a1, d1 or d1_eco, not $(VIEWS_LEVEL)"; exit 1; }
	@missing=0; for input in $(VIEWS_DEF) $(VIEWS_HANDOFF)/$(DESIGN_NAME).v \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HANDOFF)/$(DESIGN_NAME)_$(corner).lib $(call views_libs,$(corner)) $(call views_spef,$(corner))); do \
	  test -s $$input || { echo "views-compare: missing input $$input"; missing=1; }; \
	done; test $$missing -eq 0
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)/sessions
	python3 scripts/compare_views.py wrapper --netlist $(VIEWS_HANDOFF)/$(DESIGN_NAME).v --top $(DESIGN_NAME) --out $(VIEWS_OUT)/wrapper.v
	@folder=$(VIEWS_OUT)/sessions; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    view=$(VIEWS_HANDOFF)/$(DESIGN_NAME)_$$corner.lib; \
	    $(views_sessions); \
	  done; \
	done
	python3 scripts/compare_views.py compare --sessions $(VIEWS_OUT)/sessions \
	  --corners $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_NAME_$(corner))) --modes $(VIEWS_MODES) \
	  --signoff $(VIEWS_SIGNOFF) --spef $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_HANDOFF)/$(DESIGN_NAME)_$(corner).spef) \
	  --liberty $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_HANDOFF)/$(DESIGN_NAME)_$(corner).lib) $(VIEWS_RESET_ARGS) \
	  --limit-ps $(VIEWS_LIMIT_PS) --pending signoff/pending --key $(VIEWS_KEY) \
	  --out $(VIEWS_OUT)/compare.tsv --rst $(VIEWS_OUT)/compare.rst

# The bad fast model carries the slow corner's clock-to-output, no arcs on
# most ports, and neither reset checks nor a pulse width on the resets, so
# the comparison must fail on it at the fast corner for each of these.
VIEWS_BAD_FAULTS = 'differ by more than' 'MISS func fast core_rst_n recovery/core_clk' \
                   'MISS func fast readout_rst_n removal/readout_clk' 'core_rst_n in .* has no minimum pulse width'

views-compare-bad: scripts/compare_views.tcl scripts/compare_views.py
	@test -s $(VIEWS_OUT)/wrapper.v || { echo "views-compare-bad: run views-compare first"; exit 1; }
	@rm -rf $(VIEWS_OUT)/bad && mkdir -p $(VIEWS_OUT)/bad
	@folder=$(VIEWS_OUT)/bad; corner=fast; mode=func; view=tests/cases/handoff_fast_bad.lib; \
	$(views_sessions)
	@if python3 scripts/compare_views.py compare --sessions $(VIEWS_OUT)/bad --corners fast=$(VIEWS_NAME_fast) --modes func \
	     --liberty fast=tests/cases/handoff_fast_bad.lib $(VIEWS_RESET_ARGS) \
	     --limit-ps $(VIEWS_LIMIT_PS) --pending signoff/pending --key $(VIEWS_KEY) \
	     --out $(VIEWS_OUT)/bad/compare.tsv --rst $(VIEWS_OUT)/bad/compare.rst > $(VIEWS_OUT)/bad/compare.log 2>&1; then \
	  cat $(VIEWS_OUT)/bad/compare.log; echo "views-compare-bad: the bad fast model passed"; exit 1; \
	fi
	@for fault in $(VIEWS_BAD_FAULTS); do \
	  grep -q -- "$$fault" $(VIEWS_OUT)/bad/compare.log \
	    || { tail -n 5 $(VIEWS_OUT)/bad/compare.log; echo "views-compare-bad: no fault matches $$fault"; exit 1; }; \
	done
	@grep -E '^(largest|compare_views|MISS .*_rst_n|FAULT .*_rst_n)' $(VIEWS_OUT)/bad/compare.log
	@echo "views-compare-bad: the bad fast model failed on each of its faults, as it must"

# ----------------------------------------------------------------------------
# Workload power by unit, class and register bank
# ----------------------------------------------------------------------------
# Reads the folder of a sign-off power run, made with
#   signoff run signoff/samphire_pue.toml --only power --out build/signoff-power
# and rebuilds nothing. POWER_RUN names the layout in the tables' title.
.PHONY: power-report

POWER_SIGNOFF  ?= build/signoff-power
POWER_OUT      ?= build/power-report
POWER_RUN      ?= $(POWER_SIGNOFF)
POWER_MIN_BANK ?= 4
# The macros' Liberty is the copy that the power run read. The kit's own
# 512x32 view gives 0.27 mW less, which the table script refuses.
POWER_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(POWER_SIGNOFF)/power/macro0.lib $(POWER_SIGNOFF)/power/macro1.lib

power-report: scripts/power_split.tcl scripts/power_table.py
	@missing=0; for input in $(POWER_LIBS) $(POWER_SIGNOFF)/layout/final.odb $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/power/instances.tsv; do \
	  test -s $$input || { echo "power-report: missing input $$input"; missing=1; }; \
	done; test $$missing -eq 0
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	POWER_LIBS="$(POWER_LIBS)" POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb \
	POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	POWER_OUT=$(POWER_OUT) POWER_PORT_LOAD_PF=0.010 POWER_REGISTER_CELLS='sg13g2_sdfrbpq*' \
	  openroad -exit -no_splash -threads 4 -log $(POWER_OUT)/split.log scripts/power_split.tcl > /dev/null \
	  || { tail -n 20 $(POWER_OUT)/split.log; echo "power-report: the power session failed"; exit 1; }
	@grep -q '^power split written' $(POWER_OUT)/split.log || { echo "power-report: the power session did not finish"; exit 1; }
	python3 scripts/power_table.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --clock-pins $(POWER_OUT)/clock_pins.tsv --pins $(POWER_OUT)/pins.tsv \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --run "$(POWER_RUN)" \
	  --annotated $(POWER_OUT)/annotated.tsv --min-bank $(POWER_MIN_BANK) --out $(POWER_OUT)/power_tables.txt

# ----------------------------------------------------------------------------
# Timing at other clocks
# ----------------------------------------------------------------------------
# Reads the routed DEF and the sign-off command's parasitics and Liberty of
# the base, as path-report does, and rebuilds nothing. The first case is timed
# at the periods of the func constraints, which are sign-off's, and must give
# the sign-off command's slack. Each other case is a pair of core_clk and
# readout_clk periods, slower or faster, timed from a copy of the func
# constraints in which only the period lines whose value changes differ, so
# the bounds derived from them (the 50% test and scan port budgets, the
# crossing and reset maximum delays) follow. The default cases are the
# specified clocks, the specified readout at the grade's core clock, and the
# 8 ns readout that the latency bound rules out. FASTER_LEVEL=d1 times
# D1's routed base, and eco, a1 and d1_eco the other levels, each from its
# own sign-off run into a folder of its own.
.PHONY: faster-clocks faster-clocks-bad

FASTER_LEVEL          ?= base
FASTER_SIGNOFF_base    = build/signoff/$(DESIGN_NAME)
FASTER_SIGNOFF_eco     = build/signoff/$(DESIGN_NAME)_eco
FASTER_SIGNOFF_a1      = build/signoff/$(DESIGN_NAME)_a1
FASTER_SIGNOFF_d1      = build/signoff/$(DESIGN_NAME)_d1
FASTER_SIGNOFF_d1_eco  = build/signoff/$(DESIGN_NAME)_d1_eco
FASTER_DEF_base        = $(PNR_BASE).final.def
FASTER_DEF_eco         = build/eco/pnr/$(DESIGN_NAME).final.def
FASTER_DEF_a1          = build/a1/pnr/$(DESIGN_NAME).final.def
FASTER_DEF_d1          = build/d1/pnr/$(DESIGN_NAME).final.def
FASTER_DEF_d1_eco      = build/d1_eco/pnr/$(DESIGN_NAME).final.def
FASTER_OUT_base        = build/faster-clocks
FASTER_OUT_eco         = build/faster-clocks-eco
FASTER_OUT_a1          = build/faster-clocks-a1
FASTER_OUT_d1          = build/faster-clocks-d1
FASTER_OUT_d1_eco      = build/faster-clocks-d1_eco

FASTER_SIGNOFF     ?= $(FASTER_SIGNOFF_$(FASTER_LEVEL))
FASTER_DEF         ?= $(FASTER_DEF_$(FASTER_LEVEL))
FASTER_CONSTRAINTS ?= constraints/$(DESIGN_NAME).func.sdc
FASTER_OUT         ?= $(FASTER_OUT_$(FASTER_LEVEL))
FASTER_CASES       ?= 8.333/10.000 7.500/10.000 7.500/8.000
FASTER_THREADS      = 4
FASTER_OUTSIDE      = 25
FASTER_NAME_slow = slow_1p08V_125C
FASTER_NAME_typ  = typ_1p20V_25C
FASTER_NAME_fast = fast_1p32V_m40C
FASTER_SRAM_slow = slow_1p08V_125C
FASTER_SRAM_typ  = typ_1p20V_25C
FASTER_SRAM_fast = fast_1p32V_m55C
faster_libs     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FASTER_NAME_$(1)).lib \
                  $(FASTER_SIGNOFF)/liberty$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(FASTER_SRAM_$(1)).lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(FASTER_SRAM_$(1)).lib
faster_spef     = $(FASTER_SIGNOFF)/parasitics/$(FASTER_NAME_$(1)).spef
FASTER_INPUTS   = $(FASTER_DEF) $(FASTER_CONSTRAINTS) $(FASTER_SIGNOFF)/report.json \
                  $(FASTER_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv $(FASTER_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv \
                  $(foreach corner,slow typ fast,$(call faster_libs,$(corner)) $(call faster_spef,$(corner)))
FASTER_TABLES   = python3 scripts/faster_clocks.py tables --outside-listed $(FASTER_OUTSIDE)

# One session: the shell variables step, corner, case and sdc name it
define faster_session
case $$corner in \
  slow) libs="$(call faster_libs,slow)"; spef=$(call faster_spef,slow);; \
  typ)  libs="$(call faster_libs,typ)";  spef=$(call faster_spef,typ);; \
  fast) libs="$(call faster_libs,fast)"; spef=$(call faster_spef,fast);; \
esac; \
report=$(FASTER_OUT)/sessions/$$label.rpt; \
echo "faster-clocks: $$step $$case $$corner"; \
FASTER_STEP=$$step FASTER_CORNER=$$corner FASTER_CASE=$$case FASTER_LIBS="$$libs" FASTER_DEF=$(FASTER_DEF) \
FASTER_SPEF=$$spef FASTER_SDC=$$sdc FASTER_OUT=$$report FASTER_OUTSIDE_LISTED=$(FASTER_OUTSIDE) \
  openroad -exit -no_splash -threads $(FASTER_THREADS) -log $(FASTER_OUT)/sessions/$$label.log scripts/faster_clocks.tcl > /dev/null \
  || { tail -n 20 $(FASTER_OUT)/sessions/$$label.log; echo "faster-clocks: the $$label session failed"; exit 1; }
endef

faster-clocks: scripts/faster_clocks.tcl scripts/faster_clocks.py scripts/path_class_queries.tcl
	@test -n "$(FASTER_DEF)" -a -n "$(FASTER_SIGNOFF)" -a -n "$(FASTER_OUT)" \
	  || { echo "faster-clocks: FASTER_LEVEL is base, eco, a1, d1 or d1_eco, not $(FASTER_LEVEL)"; exit 1; }
	@missing=0; for input in $(FASTER_INPUTS); do \
	  test -s $$input || { echo "faster-clocks: missing input $$input"; missing=1; }; \
	done; test $$missing -eq 0
	@rm -rf $(FASTER_OUT) && mkdir -p $(FASTER_OUT)/sessions
	python3 scripts/faster_clocks.py cases --constraints $(FASTER_CONSTRAINTS) --signoff $(FASTER_SIGNOFF) \
	  --out $(FASTER_OUT)/constraints $(FASTER_CASES)
	@cases=$$(cut -f 1 $(FASTER_OUT)/constraints/cases.tsv); test -n "$$cases" || { echo "faster-clocks: no case"; exit 1; }; \
	for case in $$cases; do \
	  sdc=$(FASTER_OUT)/constraints/$$case/$(notdir $(FASTER_CONSTRAINTS)); step=case; \
	  for corner in slow fast; do \
	    label=$$case.$$corner; $(faster_session); \
	  done; \
	done; \
	case=$$(head -n 1 $(FASTER_OUT)/constraints/cases.tsv | cut -f 1); \
	sdc=$(FASTER_OUT)/constraints/$$case/$(notdir $(FASTER_CONSTRAINTS)); step=clock; \
	for corner in slow typ fast; do \
	  label=clock.$$corner; $(faster_session); \
	done
	$(FASTER_TABLES) --sessions $(FASTER_OUT)/sessions --signoff $(FASTER_SIGNOFF) \
	  --cases $(FASTER_OUT)/constraints/cases.tsv --rst $(FASTER_OUT)/faster_clocks.rst

# Each bad input must stop the target with its own message: a case that is
# not a period pair, the sign-off periods after the first case, a case given
# twice, constraints that set a period twice, by an expression or not at
# all, constraints saved under the name of the file they source, a sign-off
# run at another readout period (before the sessions and again at the
# tables), and a sign-off figure 10 ps away from the sign-off case's. The
# copy of a sourced file of the constraints' own name overwrites each case's
# copy with the original, and the check of the changed lines stops it first.
FASTER_BAD = $(FASTER_OUT)/bad
faster_bad_cases = python3 scripts/faster_clocks.py cases --constraints $(2) --signoff $(1) --out $(FASTER_BAD)/$(3) $(4) \
  > $(FASTER_BAD)/$(3).log 2>&1 && { cat $(FASTER_BAD)/$(3).log; echo "faster-clocks-bad: $(3) passed"; exit 1; }; \
  grep -q -- '$(5)' $(FASTER_BAD)/$(3).log || { cat $(FASTER_BAD)/$(3).log; echo "faster-clocks-bad: $(3) failed otherwise"; exit 1; }; \
  tail -n 1 $(FASTER_BAD)/$(3).log

faster-clocks-bad: scripts/faster_clocks.py
	@test -s $(FASTER_OUT)/constraints/cases.tsv || { echo "faster-clocks-bad: run faster-clocks first"; exit 1; }
	@rm -rf $(FASTER_BAD) && mkdir -p $(FASTER_BAD)/sdc
	@cp $(dir $(FASTER_CONSTRAINTS))*.sdc $(FASTER_BAD)/sdc/
	@sed '/^set core_period/p' $(FASTER_CONSTRAINTS) > $(FASTER_BAD)/sdc/twice.sdc
	@sed 's/^set readout_period .*/set readout_period [expr {1.2 * $$core_period}]/' $(FASTER_CONSTRAINTS) > $(FASTER_BAD)/sdc/expression.sdc
	@sed '/^set readout_period/d' $(FASTER_CONSTRAINTS) > $(FASTER_BAD)/sdc/unset.sdc
	@sourced=$$(sed -n 's/.*\[file dirname \[info script\]\] *\([^] ]*\)\].*/\1/p' $(FASTER_CONSTRAINTS) | head -n 1); \
	test -n "$$sourced" || { echo "faster-clocks-bad: $(FASTER_CONSTRAINTS) sources no file of its folder"; exit 1; }; \
	mkdir -p $(FASTER_BAD)/same_name && cp $(FASTER_CONSTRAINTS) $(FASTER_BAD)/same_name/$$sourced
	@for copy in shifted period; do \
	  mkdir -p $(FASTER_BAD)/$$copy/timing/func; \
	  cp $(FASTER_SIGNOFF)/report.json $(FASTER_BAD)/$$copy/; \
	  cp -r $(FASTER_SIGNOFF)/timing/func/slow_1p08V_125C $(FASTER_SIGNOFF)/timing/func/fast_1p32V_m40C $(FASTER_BAD)/$$copy/timing/func/; \
	done
	@awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" { $$3 = sprintf("%+.4f", $$3 + 0.010) } { print }' \
	  $(FASTER_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv > $(FASTER_BAD)/shifted/timing/func/slow_1p08V_125C/sta.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["period_readout_clk_ns"] += 1.0; \
	  json.dump(report, open(sys.argv[1], "w"))' $(FASTER_BAD)/period/report.json
	@signoff_pair=$$(head -n 1 $(FASTER_OUT)/constraints/cases.tsv | cut -f 2,3 --output-delimiter=/); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$(FASTER_CONSTRAINTS),not_a_pair,7.500/9.000/1,is not CORE_NS/READOUT_NS); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$(FASTER_CONSTRAINTS),signoff_later,6.000/8.000 $$signoff_pair,timed as the first case only); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$(FASTER_CONSTRAINTS),given_twice,6.000/8.000 6.0/8.0,is given twice); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$(FASTER_BAD)/sdc/twice.sdc,set_twice,6.000/8.000,core_period is set on 2 lines); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$(FASTER_BAD)/sdc/expression.sdc,expression,6.000/8.000,unparsed readout_period line); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$(FASTER_BAD)/sdc/unset.sdc,unset,6.000/8.000,readout_period is set on 0 lines); \
	$(call faster_bad_cases,$(FASTER_SIGNOFF),$$(ls $(FASTER_BAD)/same_name/*.sdc),same_name,6.000/8.000,constraints change lines \[\]$(comma) not); \
	$(call faster_bad_cases,$(FASTER_BAD)/period,$(FASTER_CONSTRAINTS),signoff_period,6.000/8.000,sign-off was timed at)
	@for copy in shifted period; do \
	  if $(FASTER_TABLES) --sessions $(FASTER_OUT)/sessions --signoff $(FASTER_BAD)/$$copy \
	       --cases $(FASTER_OUT)/constraints/cases.tsv --rst $(FASTER_BAD)/$$copy.rst > $(FASTER_BAD)/$$copy.log 2>&1; then \
	    cat $(FASTER_BAD)/$$copy.log; echo "faster-clocks-bad: the $$copy sign-off copy passed"; exit 1; \
	  fi; \
	done
	@grep -q 'differs from sign-off by 10.0 ps at slow (max)' $(FASTER_BAD)/shifted.log \
	  || { cat $(FASTER_BAD)/shifted.log; echo "faster-clocks-bad: the shifted sign-off figure failed otherwise"; exit 1; }
	@grep -q 'sign-off was timed at' $(FASTER_BAD)/period.log \
	  || { cat $(FASTER_BAD)/period.log; echo "faster-clocks-bad: the other sign-off period failed otherwise"; exit 1; }
	@tail -q -n 1 $(FASTER_BAD)/shifted.log $(FASTER_BAD)/period.log
	@echo "faster-clocks-bad: every bad case, constraint and sign-off figure stopped the target, as it must"

# ----------------------------------------------------------------------------
# Path classes at placement and clock tree
# ----------------------------------------------------------------------------
# Judges a stage's DEF before routing, on wires estimated from placement.
# STAGE is placed or cts; the clock tree counts as built only at cts.
.PHONY: stage-classes

STAGE       ?= cts
STAGE_DEF   ?= $(PNR_BASE).$(STAGE).def
STAGE_OUT   ?= $(RESULTS_DIR)/reports/$(STAGE)_classes.rpt
stage-classes: scripts/stage_classes.tcl scripts/path_class_queries.tcl
	@test "$(STAGE)" = placed -o "$(STAGE)" = cts || { echo "stage-classes: STAGE is placed or cts"; exit 1; }
	NUM_CORES=4 STAGE_DEF=$(STAGE_DEF) STAGE_TREE_BUILT=$(if $(filter cts,$(STAGE)),1,0) STAGE_OUT=$(STAGE_OUT) \
	  openroad -exit -no_splash -threads 4 -log $(STAGE_OUT:.rpt=.log) scripts/stage_classes.tcl > /dev/null \
	  || { tail -n 20 $(STAGE_OUT:.rpt=.log); exit 1; }
	@cat $(STAGE_OUT)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# All five levels from one build, judged at the release bars, in the two
# chains of make signoff. Every level is built and judged even when another
# fails. The target fails if any level's verdict is not SIGNOFF PASS. The
# release bars compare figures with runs/signoff.csv, which make signoff
# SIGNOFF_FLAGS=--record writes beforehand.
release: synth eco-synth
	$(call run_chains,release)

# ----------------------------------------------------------------------------
# Layouts against an earlier build
# ----------------------------------------------------------------------------
# Each level's routed DEF is compared line for line and its GDS record for
# record with another build's, the dates in the GDS headers masked, since two
# builds of one input differ only there. LAYOUT_REF is the other build folder,
# and LAYOUT_COMPARE names the levels (all five unless set, for example
# LAYOUT_COMPARE="base eco a1" against a build of release 1.3).
# layout-compare-bad changes one DEF line and one GDS coordinate of the base
# in copies and passes only when both are found.
LAYOUT_REF        ?=
LAYOUT_COMPARE    ?= base eco a1 d1 d1_eco
LAYOUT_PNR_base    = pnr
LAYOUT_PNR_eco     = eco/pnr
LAYOUT_PNR_a1      = a1/pnr
LAYOUT_PNR_d1      = d1/pnr
LAYOUT_PNR_d1_eco  = d1_eco/pnr
layout_level       = --level $(1) $(LAYOUT_REF)/$(LAYOUT_PNR_$(1))/$(DESIGN_NAME).final.def build/$(LAYOUT_PNR_$(1))/$(DESIGN_NAME).final.def \
                       $(LAYOUT_REF)/$(LAYOUT_PNR_$(1))/$(DESIGN_NAME).gds build/$(LAYOUT_PNR_$(1))/$(DESIGN_NAME).gds
LAYOUT_LEVELS      = $(foreach level,$(LAYOUT_COMPARE),$(call layout_level,$(level)))
LAYOUT_BAD         = build/layout-compare-bad

.PHONY: layout-compare layout-compare-bad
layout-compare: scripts/compare_layouts.py
	@test -n "$(LAYOUT_REF)" || { echo "layout-compare: set LAYOUT_REF to the other build folder"; exit 1; }
	@for level in $(LAYOUT_COMPARE); do \
	  case $$level in base|eco|a1|d1|d1_eco) ;; *) echo "layout-compare: no level $$level"; exit 1;; esac; \
	done
	python3 scripts/compare_layouts.py $(LAYOUT_LEVELS)

layout-compare-bad: scripts/compare_layouts.py
	@rm -rf $(LAYOUT_BAD) && mkdir -p $(LAYOUT_BAD)
	sed '0,/^COMPONENTS/{/^COMPONENTS/s/$$/ /}' build/pnr/$(DESIGN_NAME).final.def > $(LAYOUT_BAD)/bad.def
	python3 -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); i = d.find(bytes([0, 12, 0x10, 0x03])); \
	  assert i > 0; d[i + 7] ^= 1; open(sys.argv[2], "wb").write(d)' build/pnr/$(DESIGN_NAME).gds $(LAYOUT_BAD)/bad.gds
	@if python3 scripts/compare_layouts.py --level base build/pnr/$(DESIGN_NAME).final.def $(LAYOUT_BAD)/bad.def \
	     build/pnr/$(DESIGN_NAME).gds $(LAYOUT_BAD)/bad.gds > $(LAYOUT_BAD)/compare.log; then \
	  cat $(LAYOUT_BAD)/compare.log; echo "layout-compare-bad: the changed copies passed"; exit 1; \
	fi
	@grep -q '1 differ; GDS .* 1 differ' $(LAYOUT_BAD)/compare.log || { cat $(LAYOUT_BAD)/compare.log; \
	  echo "layout-compare-bad: the changed line and record were not both found"; exit 1; }
	@head -n 2 $(LAYOUT_BAD)/compare.log
	@echo "layout-compare-bad: the changed DEF line and GDS record were found, as they must be"

# ----------------------------------------------------------------------------
# Layouts of earlier releases
# ----------------------------------------------------------------------------
# Release 1.3's three levels and release 1.4's five are released masks
# (Samphire-PUE Architecture, section 15). A build of a release commit must
# give exactly the digests that its release build recorded, GDS header dates
# masked. BUILD is the build folder of that commit's own clone and is only
# read. Release 1.5's layouts are new masks, so make release checks no
# digests.
#   make release-digests RELEASE=1.4 BUILD=/path/to/clone/build
# release-digests-bad checks copies of BUILD's layouts against the same
# table. One DEF line and one GDS coordinate of the base are changed, the
# ECO GDS is cut short, the A1 GDS is missing and, for release 1.4, one GDS
# coordinate of D1 is changed. A table without the last level's rows is
# checked too. It passes only when the check names those faults and nothing
# else.
RELEASE            ?=
BUILD              ?= build
RELEASE_LEVELS_1.3  = $(DESIGN_NAME) $(DESIGN_NAME)_eco $(DESIGN_NAME)_a1
RELEASE_LEVELS_1.4  = $(RELEASE_LEVELS_1.3) $(DESIGN_NAME)_d1 $(DESIGN_NAME)_d1_eco
RELEASE_LEVELS      = $(RELEASE_LEVELS_$(RELEASE))
RELEASE_DIGESTS     = runs/release-$(RELEASE)-digests.tsv
RELEASE_DIGESTS_BAD = build/release-digests-bad
RELEASE_BAD_COPY    = $(RELEASE_DIGESTS_BAD)/copy
RELEASE_BAD_FAULTS  = 'DIFFERS samphire_pue def file:' 'DIFFERS samphire_pue def COMPONENTS:' \
                      'DIFFERS samphire_pue gds file:' 'DIFFERS samphire_pue_eco gds: unreadable' \
                      'DIFFERS samphire_pue_a1 gds: missing' \
                      $(if $(filter 1.4,$(RELEASE)),'DIFFERS samphire_pue_d1 gds file:')
release_digests_check = python3 scripts/layout_digests.py check --build $(1) --table $(2) --levels $(RELEASE_LEVELS)
flip_gds_coordinate   = python3 -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); i = d.find(bytes([0, 12, 0x10, 0x03])); \
                          assert i > 0; d[i + 7] ^= 1; open(sys.argv[2], "wb").write(d)' $(1) $(2)

.PHONY: release-digests release-digests-bad release-digests-inputs
release-digests-inputs:
	@test -n "$(RELEASE_LEVELS)" || { echo "release-digests: RELEASE must be 1.3 or 1.4"; exit 1; }
	@test -f $(RELEASE_DIGESTS) || { echo "release-digests: no table $(RELEASE_DIGESTS)"; exit 1; }
	@test -d "$(BUILD)" || { echo "release-digests: no build folder $(BUILD)"; exit 1; }

release-digests: release-digests-inputs scripts/layout_digests.py scripts/compare_layouts.py
	$(call release_digests_check,$(BUILD),$(RELEASE_DIGESTS))

release-digests-bad: release-digests-inputs scripts/layout_digests.py scripts/compare_layouts.py
	@rm -rf $(RELEASE_DIGESTS_BAD) && mkdir -p $(RELEASE_BAD_COPY)/pnr $(RELEASE_BAD_COPY)/eco/pnr $(RELEASE_BAD_COPY)/a1/pnr
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  changed = re.sub(r"( PLACED \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 480), text, count=1); \
	  assert changed != text; open(sys.argv[2], "w").write(changed)' $(BUILD)/pnr/$(DESIGN_NAME).final.def $(RELEASE_BAD_COPY)/pnr/$(DESIGN_NAME).final.def
	$(call flip_gds_coordinate,$(BUILD)/pnr/$(DESIGN_NAME).gds,$(RELEASE_BAD_COPY)/pnr/$(DESIGN_NAME).gds)
	head -c 1000000 $(BUILD)/eco/pnr/$(DESIGN_NAME).gds > $(RELEASE_BAD_COPY)/eco/pnr/$(DESIGN_NAME).gds
	ln -s $(abspath $(BUILD))/eco/pnr/$(DESIGN_NAME).final.def $(RELEASE_BAD_COPY)/eco/pnr/
	ln -s $(abspath $(BUILD))/a1/pnr/$(DESIGN_NAME).final.def $(RELEASE_BAD_COPY)/a1/pnr/
	$(if $(filter 1.4,$(RELEASE)),mkdir -p $(RELEASE_BAD_COPY)/d1/pnr $(RELEASE_BAD_COPY)/d1_eco/pnr && \
	  ln -s $(abspath $(BUILD))/d1/pnr/$(DESIGN_NAME).final.def $(RELEASE_BAD_COPY)/d1/pnr/ && \
	  $(call flip_gds_coordinate,$(BUILD)/d1/pnr/$(DESIGN_NAME).gds,$(RELEASE_BAD_COPY)/d1/pnr/$(DESIGN_NAME).gds) && \
	  ln -s $(abspath $(BUILD))/d1_eco/pnr/$(DESIGN_NAME).final.def $(abspath $(BUILD))/d1_eco/pnr/$(DESIGN_NAME).gds $(RELEASE_BAD_COPY)/d1_eco/pnr/)
	@if $(call release_digests_check,$(RELEASE_BAD_COPY),$(RELEASE_DIGESTS)) > $(RELEASE_DIGESTS_BAD)/check.log; then \
	  cat $(RELEASE_DIGESTS_BAD)/check.log; echo "release-digests-bad: the changed copies passed"; exit 1; \
	fi
	@for fault in $(RELEASE_BAD_FAULTS); do \
	  grep -q -- "$$fault" $(RELEASE_DIGESTS_BAD)/check.log \
	    || { cat $(RELEASE_DIGESTS_BAD)/check.log; echo "release-digests-bad: no difference matches $$fault"; exit 1; }; \
	done
	@if grep -E 'DIFFERS samphire_pue_(eco|a1|d1|d1_eco) def|DIFFERS samphire_pue_a1 gds [^:]|DIFFERS samphire_pue_d1_eco gds' \
	     $(RELEASE_DIGESTS_BAD)/check.log; then \
	  echo "release-digests-bad: an unchanged file was reported"; exit 1; \
	fi
	@grep DIFFERS $(RELEASE_DIGESTS_BAD)/check.log
	@last=$(lastword $(RELEASE_LEVELS)); awk -F '\t' -v level=$$last '$$1 != level' $(RELEASE_DIGESTS) > $(RELEASE_DIGESTS_BAD)/short.tsv; \
	if $(call release_digests_check,$(BUILD),$(RELEASE_DIGESTS_BAD)/short.tsv) > $(RELEASE_DIGESTS_BAD)/short.log; then \
	  cat $(RELEASE_DIGESTS_BAD)/short.log; echo "release-digests-bad: a table without $$last passed"; exit 1; \
	fi; \
	grep "no $$last def file row" $(RELEASE_DIGESTS_BAD)/short.log \
	  || { cat $(RELEASE_DIGESTS_BAD)/short.log; echo "release-digests-bad: the missing rows of $$last were not named"; exit 1; }
	@echo "release-digests-bad: the changed DEF line, GDS coordinates, cut GDS, missing GDS and missing level were all found, as they must be"

# ----------------------------------------------------------------------------
# Pin order of the Integration Notes
# ----------------------------------------------------------------------------
# pin-order-doc writes one level's pin order tables from its routed DEF to
# doc/pin_order/LEVEL.rst, which the Integration Notes include, for example
#   make pin-order-doc PIN_ORDER_DEF=build/pnr/samphire_pue.final.def PIN_ORDER_LEVEL=samphire_pue
# It writes nothing when a pin lies off its interface's edge or a bus is out
# of bit order. pin-order-doc-bad must stop on a DEF whose ingress bits 2 and
# 3 are swapped.
PIN_ORDER_DEF     ?=
PIN_ORDER_LEVEL   ?=
PIN_ORDER_BAD      = tests/cases/pin_order_ingress_swap.def
PIN_ORDER_BAD_OUT  = build/pin-order-doc-bad

.PHONY: pin-order-doc pin-order-doc-bad
pin-order-doc: scripts/pin_order_doc.py scripts/pin_order.py
	@test -n "$(PIN_ORDER_DEF)" -a -n "$(PIN_ORDER_LEVEL)" || { echo "pin-order-doc: set PIN_ORDER_DEF and PIN_ORDER_LEVEL"; exit 1; }
	python3 scripts/pin_order_doc.py --def $(PIN_ORDER_DEF) --level $(PIN_ORDER_LEVEL) --out doc/pin_order/$(PIN_ORDER_LEVEL).rst

pin-order-doc-bad: scripts/pin_order_doc.py scripts/pin_order.py
	@rm -rf $(PIN_ORDER_BAD_OUT) && mkdir -p $(PIN_ORDER_BAD_OUT)
	@log=$(PIN_ORDER_BAD_OUT)/pin_order.log; \
	if python3 scripts/pin_order_doc.py --def $(PIN_ORDER_BAD) --level samphire_pue --out $(PIN_ORDER_BAD_OUT)/samphire_pue.rst > $$log 2>&1; then \
	  cat $$log; echo "pin-order-doc-bad: the swapped ingress bits passed"; exit 1; \
	fi; \
	grep -q 's_axis_tdata\[2\] lies east of s_axis_tdata\[3\] on the north edge' $$log \
	  || { cat $$log; echo "pin-order-doc-bad: the swapped ingress bits failed otherwise"; exit 1; }; \
	test ! -e $(PIN_ORDER_BAD_OUT)/samphire_pue.rst || { echo "pin-order-doc-bad: a table was written"; exit 1; }; \
	cat $$log
	@echo "pin-order-doc-bad: the swapped ingress bits stopped the pin order, as they must"

# ----------------------------------------------------------------------------
# Kit's extra DRC rules
# ----------------------------------------------------------------------------
# The sign-off configurations leave the kit's extra rules out, as a release
# of this size does. drc-extra runs the sign-off command's drc on a build-time
# copy of the level's configuration with them on, once for each release.
# DRC_LEVEL=eco, a1, d1 or d1_eco takes the other levels, which need their
# GDS built.
DRC_LEVEL          ?= base
DRC_CONFIG_base     = signoff/samphire_pue.toml
DRC_CONFIG_eco      = signoff/samphire_pue_eco.toml
DRC_CONFIG_a1       = signoff/samphire_pue_a1.toml
DRC_CONFIG_d1       = signoff/samphire_pue_d1.toml
DRC_CONFIG_d1_eco   = signoff/samphire_pue_d1_eco.toml
DRC_EXTRA_DIR       = build/drc-extra/$(DRC_LEVEL)

.PHONY: drc-extra
drc-extra:
	@test -n "$(DRC_CONFIG_$(DRC_LEVEL))" || { echo "drc-extra: DRC_LEVEL is base, eco, a1, d1 or d1_eco, not $(DRC_LEVEL)"; exit 1; }
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_CONFIG_$(DRC_LEVEL)) > $(DRC_EXTRA_DIR)/$(notdir $(DRC_CONFIG_$(DRC_LEVEL)))
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(notdir $(DRC_CONFIG_$(DRC_LEVEL)))
	signoff run $(DRC_EXTRA_DIR)/$(notdir $(DRC_CONFIG_$(DRC_LEVEL))) --only drc --out build/signoff-drc-extra-$(DRC_LEVEL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	$(MAKE) eco-src a1-src
	@rm -f $(CI_LOGS)/proofs.status && mkdir -p $(CI_LOGS)
	@( $(MAKE) --no-print-directory ci-proofs > $(CI_LOGS)/proofs.log 2>&1; echo $$? > $(CI_LOGS)/proofs.status ) &
	$(MAKE) signoff-function
	$(MAKE) lockstep lockstep-bad
	$(MAKE) lockstep-release lockstep-release-bad
	$(MAKE) lockstep-random lockstep-random-bad lockstep-random-topdown-bad
	$(MAKE) xcheck xcheck-bad
	$(MAKE) memtest-early-fall-bad fast-readout-bad latency-row-periods latency-row-periods-bad
	$(MAKE) row-latency row-latency-bad
	$(MAKE) bist-gate-proof bist-gate-proof-bad
	$(MAKE) mutant-proof-last-row mutant-proof-last-row-bad
	$(MAKE) ci-place
	$(MAKE) eco-function
	$(MAKE) eco-lockstep-release eco-lockstep-release-bad
	$(MAKE) eco-lockstep-random eco-lockstep-random-bad
	$(MAKE) eco-early
	$(MAKE) d1-eco-early
	$(MAKE) a1-function
	$(MAKE) a1-lockstep-release a1-lockstep-release-bad
	$(MAKE) a1-lockstep-random a1-lockstep-random-bad
	$(MAKE) a1-early
	@for second in $$(seq 1 $(CI_PROOFS_WAIT)); do test -s $(CI_LOGS)/proofs.status && break; sleep 1; done; \
	cat $(CI_LOGS)/proofs.log; \
	test -s $(CI_LOGS)/proofs.status || { echo "ci: the relabel mutant proofs did not finish"; exit 1; }; \
	test "$$(cat $(CI_LOGS)/proofs.status)" = 0 || { echo "ci: the relabel mutant proofs failed"; exit 1; }

# The relabel mutants' proofs take about 3.5 minutes on 4 cores, so CI runs
# them beside its other steps, which leave most cores idle, and waits for
# them at the end.
CI_PROOFS_WAIT = 1800
.PHONY: ci-proofs
ci-proofs:
	$(MAKE) mutant-proof-label-shift mutant-proof-label-shift-bad mutant-proof-label-bank mutant-proof-label-bank-bad

# The base's and D1's flows through global placement run side by side, each
# with its floorplan check, the equivalence of its placed netlist and its
# early sign-off, in CI_THREADS threads and with a log of its own. Both read
# the synthesized netlist, which is made first. The chain items' bad cases
# need no layout and run with the base. The chain items themselves read the
# clock-tree and routed layouts, which CI does not build.
CI_THREADS  = 4
CI_LOGS     = build/ci
CI_BASE     = place check-floorplan check-floorplan-bad check-chains-bad equiv-place early
CI_D1       = d1-place d1-check-floorplan d1-check-floorplan-bad d1-equiv-place d1-early

.PHONY: ci-place
ci-place:
	$(MAKE) synth
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_BASE) NUM_CORES=$(CI_THREADS) SIGNOFF_JOBS="-j $(CI_THREADS)" \
	  > $(CI_LOGS)/place_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory $(CI_D1) NUM_CORES=$(CI_THREADS) SIGNOFF_JOBS="-j $(CI_THREADS)" \
	  > $(CI_LOGS)/place_d1.log 2>&1 & d1=$$!; \
	wait $$base; base_status=$$?; \
	wait $$d1; d1_status=$$?; \
	for level in base d1; do \
	  echo "==== ci-place: $$level ($(CI_LOGS)/place_$$level.log)"; cat $(CI_LOGS)/place_$$level.log; \
	done; \
	echo "ci-place: base exit $$base_status, D1 exit $$d1_status, $$(( $$(date +%s) - start )) s side by side"; \
	[ $$base_status -eq 0 ] && [ $$d1_status -eq 0 ]
