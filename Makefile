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

.PHONY: help ci early signoff release signoff-function signoff-scripts eco-function eco-early
.PHONY: a1-function a1-early

help:
	@echo "make sim            every testbench run on the RTL"
	@echo "make synth          synthesized netlist"
	@echo "make place          floorplan, scan and placement"
	@echo "make lockstep       restructured loop against the first-written one"
	@echo "make xcheck         four-state check of the control outputs after reset"
	@echo "make final          clock tree, routing and GDS"
	@echo "make handoff        LEF, Liberty, SPEF, netlist, SDC and GDS of the base"
	@echo "make eco-sim        ECO revision's patched copy and testbench runs"
	@echo "make eco-final      ECO layout on the routed base, its GDS and synthesis"
	@echo "make a1-sim         revision A1's patched copy and testbench runs"
	@echo "make a1-final       A1 rewired on the routed base, its GDS and synthesis"
	@echo "make signoff        everything from a clean checkout, then sign-off"
	@echo "make release        the same with the release bars, all three levels"
	@echo "make ci             what continuous integration runs"

# ----------------------------------------------------------------------------
# Sign-off groups run by CI
# ----------------------------------------------------------------------------
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/pnr/samphire_pue.placed.def --out build/signoff-early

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

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# The project's own checks run first; the sign-off command then judges the
# routed layout. Its verdict is the last line.
signoff-scripts: final
	$(MAKE) sim lockstep lockstep-bad xcheck xcheck-bad
	$(MAKE) check-floorplan check-floorplan-bad scan-shift scan-shift-bad
	$(MAKE) loop-report handoff handoff-check-bad

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff: signoff-scripts
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/samphire_pue
	$(MAKE) path-report
	$(MAKE) eco-final eco-sim eco-sim-bad eco-equiv eco-equiv-bad eco-handoff
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/samphire_pue_eco
	$(MAKE) path-report PATH_LEVEL=eco
	$(MAKE) a1-final a1-sim a1-sim-bad a1-gatesim-bad a1-equiv a1-equiv-bad a1-handoff
	signoff run $(A1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/samphire_pue_a1
	$(MAKE) path-report PATH_LEVEL=a1

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# All three levels from one build, judged at the release bars. The ECO and A1
# levels are built and judged even when the base fails, so one run shows
# every miss, and the target fails if any verdict is not SIGNOFF PASS. The release bars
# compare figures with runs/signoff.csv, which make signoff SIGNOFF_FLAGS=--record
# writes beforehand.
release: signoff-scripts
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/samphire_pue || failed=1; \
	$(MAKE) path-report || failed=1; \
	$(MAKE) eco-final eco-sim eco-sim-bad eco-equiv eco-equiv-bad eco-handoff || failed=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/samphire_pue_eco || failed=1; \
	$(MAKE) path-report PATH_LEVEL=eco || failed=1; \
	$(MAKE) a1-final a1-sim a1-sim-bad a1-gatesim-bad a1-equiv a1-equiv-bad a1-handoff || failed=1; \
	signoff run $(A1_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/samphire_pue_a1 || failed=1; \
	$(MAKE) path-report PATH_LEVEL=a1 || failed=1; \
	for level in samphire_pue samphire_pue_eco samphire_pue_a1; do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null); \
	  echo "release: $$level $${verdict:-no verdict}"; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	$(MAKE) signoff-function
	$(MAKE) lockstep lockstep-bad
	$(MAKE) xcheck xcheck-bad
	$(MAKE) place check-floorplan check-floorplan-bad
	$(MAKE) equiv-place
	$(MAKE) early
	$(MAKE) eco-function
	$(MAKE) eco-early
	$(MAKE) a1-function
	$(MAKE) a1-early
