# ============================================================================
# pnr.mk : floorplan and placement with laypnr
# ============================================================================

include flow/flow.mk

export FLOW_DIR    = flow
export RESULTS_DIR = build/pnr
export NUM_CORES   = 8
export NETLIST    ?= build/synth/samphire_pue.synth.v
export SDC_FILE   ?= constraints/samphire_pue.func.sdc
SDC_FILES          = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))

LAYPNR   = laypnr -exit
PNR_BASE = $(RESULTS_DIR)/$(DESIGN_NAME)
STAMP    = sh scripts/content_stamp.sh

.PHONY: floorplan place place-picture check-floorplan check-floorplan-bad pnr-inputs-changed

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their time
# stamps: each stamp is rewritten only when the digest of its inputs differs.
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS     = $(PNR_BASE).floorplan.odb $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/place.tcl flow/scan_stitch.tcl

pnr-inputs-changed:

$(RESULTS_DIR)/floorplan.stamp: pnr-inputs-changed
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(RESULTS_DIR)/place.stamp: pnr-inputs-changed $(PNR_BASE).floorplan.odb
	@$(STAMP) $@ $(PLACE_INPUTS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
floorplan: $(PNR_BASE).floorplan.odb

$(PNR_BASE).floorplan.odb: $(RESULTS_DIR)/floorplan.stamp
	$(LAYPNR) -log $(RESULTS_DIR)/floorplan.log flow/floorplan.tcl

place: $(PNR_BASE).placed.odb

$(PNR_BASE).placed.odb: $(RESULTS_DIR)/place.stamp
	$(LAYPNR) -log $(RESULTS_DIR)/place.log flow/place.tcl

place-picture: $(PNR_BASE).placed.png

$(PNR_BASE).placed.png: $(PNR_BASE).placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_BASE).placed.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash -log $(RESULTS_DIR)/picture.log flow/picture.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(PNR_BASE).placed.odb
	python3 scripts/check_floorplan.py --def $(PNR_BASE).placed.def --settings flow/flow.mk

# The bad case breaks most targets on purpose, so the check must fail on it.
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/flow.mk; then \
	  echo "check_floorplan passed a layout that breaks the targets"; exit 1; \
	else \
	  echo "check_floorplan failed on the bad layout, as it must"; \
	fi
