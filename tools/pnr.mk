# ============================================================================
# pnr.mk : floorplan to GDS with laypnr and KLayout
# ============================================================================

include flow/flow.mk

export FLOW_DIR    = flow
export RESULTS_DIR = build/pnr
export NUM_CORES   = 8
export NETLIST    ?= build/synth/samphire_pue.synth.v
export SDC_FILE   ?= constraints/samphire_pue.func.sdc
export SHIFT_SDC_FILE ?= constraints/samphire_pue.shift.sdc
SDC_FILES          = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))

LAYPNR   = laypnr -exit
PNR_BASE = $(RESULTS_DIR)/$(DESIGN_NAME)
STAMP    = sh scripts/content_stamp.sh

.PHONY: floorplan place place-picture check-floorplan check-floorplan-bad pnr-inputs-changed \
        cts global-route route gds final clock-report loop-report utilization power-sources

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their time
# stamps: each stamp is rewritten only when the digest of its inputs differs.
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS     = $(PNR_BASE).floorplan.odb $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/place.tcl flow/scan_stitch.tcl

CTS_INPUTS       = $(PNR_BASE).placed.odb $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/cts.tcl
GROUTE_INPUTS    = $(PNR_BASE).cts.odb $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/route.tcl
DROUTE_INPUTS    = $(PNR_BASE).grt.odb $(SDC_FILES) flow/flow.mk tools/pnr.mk \
                   flow/views.tcl flow/route.tcl
GDS_INPUTS       = $(PNR_BASE).final.def flow/flow.mk tools/pnr.mk scripts/stream_gds.py

pnr-inputs-changed:

$(RESULTS_DIR)/floorplan.stamp: pnr-inputs-changed $(NETLIST)
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(RESULTS_DIR)/place.stamp: pnr-inputs-changed $(PNR_BASE).floorplan.odb
	@$(STAMP) $@ $(PLACE_INPUTS)

$(RESULTS_DIR)/cts.stamp: pnr-inputs-changed $(PNR_BASE).placed.odb
	@$(STAMP) $@ $(CTS_INPUTS)

$(RESULTS_DIR)/global_route.stamp: pnr-inputs-changed $(PNR_BASE).cts.odb
	@$(STAMP) $@ $(GROUTE_INPUTS)

$(RESULTS_DIR)/detailed_route.stamp: pnr-inputs-changed $(PNR_BASE).grt.odb
	@$(STAMP) $@ $(DROUTE_INPUTS)

$(RESULTS_DIR)/gds.stamp: pnr-inputs-changed $(PNR_BASE).final.def
	@$(STAMP) $@ $(GDS_INPUTS)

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

# Each stage starts from the database that the stage before it saved. The
# detailed route writes the final database, DEF and netlist together.
cts: $(PNR_BASE).cts.odb

$(PNR_BASE).cts.odb: $(RESULTS_DIR)/cts.stamp
	$(LAYPNR) -log $(RESULTS_DIR)/cts.log flow/cts.tcl

global-route: $(PNR_BASE).grt.odb

$(PNR_BASE).grt.odb: $(RESULTS_DIR)/global_route.stamp
	ROUTE_STAGE=global $(LAYPNR) -log $(RESULTS_DIR)/global_route.log flow/route.tcl

route: $(PNR_BASE).final.odb $(PNR_BASE).final.png

$(PNR_BASE).final.odb: $(RESULTS_DIR)/detailed_route.stamp
	ROUTE_STAGE=detail $(LAYPNR) -log $(RESULTS_DIR)/detailed_route.log flow/route.tcl

$(PNR_BASE).final.def $(PNR_BASE).final.v: $(PNR_BASE).final.odb

$(PNR_BASE).final.png: $(PNR_BASE).final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_BASE).final.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash -log $(RESULTS_DIR)/final_picture.log flow/picture.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Kit cells and SRAMs are merged from the PDK as they stand.
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
            $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

gds: $(PNR_BASE).gds

$(PNR_BASE).gds: $(RESULTS_DIR)/gds.stamp
	GDS_DEF=$(PNR_BASE).final.def GDS_OUT=$@ GDS_TOP=$(DESIGN_NAME) \
	GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	GDS_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  klayout -b -r scripts/stream_gds.py > $(RESULTS_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/gds.log; exit 1; }
	tail -n 4 $(RESULTS_DIR)/gds.log

# ----------------------------------------------------------------------------
# Reports on the routed design
# ----------------------------------------------------------------------------
CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CORNER_LIBS_fast = $(FAST_LIB_FILES)

# One session a corner, with that corner's Liberty alone, so that no
# latency mixes corners.
clock-report: $(RESULTS_DIR)/reports/clock_report.rpt

$(RESULTS_DIR)/reports/clock_report.rpt: $(PNR_BASE).final.def scripts/clock_report.tcl $(SDC_FILES)
	rm -f $@
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)";; typ) libs="$(CORNER_LIBS_typ)";; fast) libs="$(CORNER_LIBS_fast)";; esac; \
	  REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_DEF=$(PNR_BASE).final.def REPORT_OUT=$@ \
	    openroad -exit -no_splash -threads $(NUM_CORES) -log $(RESULTS_DIR)/clock_report_$$corner.log \
	    scripts/clock_report.tcl > /dev/null || exit 1; \
	done
	cat $@

# Loop slack at the slow corner, on the parasitics of the clock report.
loop-report: $(RESULTS_DIR)/reports/loop_report.rpt

$(RESULTS_DIR)/reports/loop_report.rpt: $(RESULTS_DIR)/reports/clock_report.rpt scripts/loop_report.tcl
	REPORT_LIBS="$(CORNER_LIBS_slow)" REPORT_DEF=$(PNR_BASE).final.def \
	REPORT_SPEF=$(RESULTS_DIR)/reports/clock_report.slow.spef REPORT_OUT=$@ \
	  openroad -exit -no_splash -threads $(NUM_CORES) -log $(RESULTS_DIR)/loop_report.log scripts/loop_report.tcl > /dev/null
	cat $@

utilization: $(RESULTS_DIR)/reports/utilization.rpt

$(RESULTS_DIR)/reports/utilization.rpt: $(PNR_BASE).final.def scripts/utilization.tcl
	REPORT_DEF=$(PNR_BASE).final.def REPORT_OUT=$@ \
	  openroad -exit -no_splash -log $(RESULTS_DIR)/utilization.log scripts/utilization.tcl > /dev/null
	cat $@

# ----------------------------------------------------------------------------
# Supply feed points for static IR
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps are assumed every CHIP_STRAP_PITCH um for each
# net. The feed points are rewritten into the sign-off configuration.
CHIP_STRAP_PITCH = 100

power-sources: $(PNR_BASE).final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $(PNR_BASE).final.def --pitch $(CHIP_STRAP_PITCH) \
	  --layer TopMetal1 --config signoff/samphire_pue.toml

# ----------------------------------------------------------------------------
# Everything from the netlist to GDS
# ----------------------------------------------------------------------------
final: route gds clock-report loop-report utilization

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
