# ============================================================================
# synth.mk : synthesis, stage sweep and equivalence proof
# ============================================================================

SYNTH_DIR      ?= build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/samphire_pue.synth.v
RELABEL_STAGES ?= 3
RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES      := $(wildcard constraints/samphire_pue.*.sdc)

empty          :=
space          := $(empty) $(empty)
comma          := ,

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS     := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-sweep equiv-synth equiv-place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synth,OUT_DIR,STAGES): netlist, reports and equivalence stages
define run_synth
	rm -rf $(1)/stages $(1)/reports
	mkdir -p $(1)/reports
	gatesyn tools/synth.tcl $(1)/samphire_pue.synth.v $(1)/stages $(1)/reports $(2) \
	    constraints/samphire_pue.func.sdc $(RTL_FILES) > $(1)/synth.log 2>&1 \
	    || { tail -n 20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(1)/synth.log
endef

synth: $(SYNTH_NETLIST)

# The SDC files are copied beside the netlist for the layout flow. The
# functional file sources the shared one from its own folder, so they travel
# together.
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	$(call run_synth,$(SYNTH_DIR),$(RELABEL_STAGES))
	cp $(SDC_FILES) $(SYNTH_DIR)/

# ----------------------------------------------------------------------------
# Relabel stage sweep
# ----------------------------------------------------------------------------
SWEEP_DIR := $(SYNTH_DIR)/sweep

synth-sweep: $(SYNTH_DIR)/sweep.txt

$(SWEEP_DIR)/stages_%/samphire_pue.synth.v: tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	$(call run_synth,$(SWEEP_DIR)/stages_$*,$*)

# Buffers and tie cells are counted apart, since layout rebuilds the former
# and shares the latter. The slack is synthesis' own estimate of the layout.
$(SYNTH_DIR)/sweep.txt: $(foreach stages,1 2 3,$(SWEEP_DIR)/stages_$(stages)/samphire_pue.synth.v)
	@printf '%-15s %8s %8s %6s %8s %10s %12s %14s %9s\n' relabel_stages cells buffers ties logic registers area_um2 logic_area_um2 slack_ns > $@
	@for stages in 1 2 3; do \
	    slack=$$(sed -n 's/.*FLOW-040.* met with \([0-9.]*\) ns.*/\1/p; s/.*FLOW-040.* missed by \([0-9.]*\) ns.*/-\1/p' \
	        $(SWEEP_DIR)/stages_$$stages/synth.log); \
	    awk -v stages=$$stages -v slack=$$slack ' \
	        $$3 == "cells"               { cells = $$1; area = $$2 } \
	        $$3 ~ /^sg13g2_buf_/         { buffers += $$1; buffer_area += $$2 } \
	        $$3 ~ /^sg13g2_tie(hi|lo)$$/ { ties += $$1; tie_area += $$2 } \
	        $$3 ~ /^RM_IHPSG13_/         { macro_area += $$2 } \
	        $$3 ~ /^sg13g2_(s)?df/       { registers += $$1 } \
	        END { printf "%-15s %8d %8d %6d %8d %10d %12.1f %14.1f %9s\n", stages, cells, buffers, ties, \
	              cells - buffers - ties, registers, area, area - macro_area - buffer_area - tie_area, slack }' \
	        $(SWEEP_DIR)/stages_$$stages/reports/cells.txt >> $@; \
	done
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_equiv,NETLIST,OUT_DIR,HINTS): proves NETLIST equal to the RTL.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. Scan outputs
# leave both designs, and scan_en is held low, so that a netlist with stitched
# chains is compared in functional mode. Array bits are named as synthesis
# names them. Where the reference holds x (reads past an array's end), any
# netlist value is accepted there.
EQUIV_MODE ?= replace

define run_equiv
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top samphire_pue $(addprefix --lib ,$(SYNTH_LIBS)) -G RELABEL_STAGES=$(RELABEL_STAGES) \
	    --names slang --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) \
	    > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(1) $(2)/in/net.v samphire_pue scan_out
	cp -r $(3) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: samphire_pue"; \
	  echo "verilog_design2_top: samphire_pue"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: $(EQUIV_MODE)"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, readout_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep 'Verdict' eqcheck.out; exit $$status
endef

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(SYNTH_DIR)/equiv
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages

equiv-synth: $(EQUIV_NETLIST)
	$(call run_equiv,$(EQUIV_NETLIST),$(EQUIV_DIR),$(EQUIV_HINTS))

# The placed netlist carries the scan flops and chains; scan_en is held low
# and the scan outputs leave both designs. The layout targets name the level:
# make d1-equiv-place and d1-equiv-route prove D1's netlists, which are laid
# out from the base's synthesized netlist, against the same RTL.
.PHONY: equiv-route
equiv-place: place
	$(call run_equiv,$(PNR_BASE).placed.v,$(RESULTS_DIR)/equiv,$(SYNTH_DIR)/stages)

equiv-route: route
	$(call run_equiv,$(PNR_BASE).final.v,$(RESULTS_DIR)/equiv-route,$(SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Equivalence of D1's ECO revision
# ----------------------------------------------------------------------------
# D1-ECO's routed netlist against the patched RTL, and D1's routed netlist
# against the same RTL, which must not be proved equal. Neither starts the
# layout flow: they stop when make d1-final or d1-eco-final has not run.
D1_ROUTED_NETLIST     := build/d1/pnr/samphire_pue.final.v
D1_ECO_ROUTED_NETLIST := build/d1_eco/pnr/samphire_pue.final.v
D1_ECO_EQUIV_DIR      := build/d1_eco/equiv

.PHONY: d1-eco-equiv d1-eco-equiv-base d1-eco-equiv-bad
d1-eco-equiv: RTL_FILES = $(ECO_RTL_FILES)
d1-eco-equiv: eco-synth
	@test -s $(D1_ECO_ROUTED_NETLIST) || { echo "d1-eco-equiv: $(D1_ECO_ROUTED_NETLIST) is missing, run make d1-eco-final first"; exit 1; }
	$(call run_equiv,$(D1_ECO_ROUTED_NETLIST),$(D1_ECO_EQUIV_DIR),$(ECO_SYNTH_DIR)/stages)

d1-eco-equiv-base: RTL_FILES = $(ECO_RTL_FILES)
d1-eco-equiv-base: eco-synth
	@test -s $(D1_ROUTED_NETLIST) || { echo "d1-eco-equiv-base: $(D1_ROUTED_NETLIST) is missing, run make d1-final first"; exit 1; }
	$(call run_equiv,$(D1_ROUTED_NETLIST),$(D1_ECO_EQUIV_DIR)-base,$(ECO_SYNTH_DIR)/stages)

d1-eco-equiv-bad:
	@mkdir -p $(dir $(D1_ECO_EQUIV_DIR))
	@if $(MAKE) --no-print-directory d1-eco-equiv-base > $(D1_ECO_EQUIV_DIR)-base.log 2>&1; then \
	  echo "d1-eco-equiv-bad: D1's netlist was proved equal to the patched RTL"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(D1_ECO_EQUIV_DIR)-base/eqcheck.out; then \
	  grep -m 1 'Verdict' $(D1_ECO_EQUIV_DIR)-base/eqcheck.out | cut -c 1-200; \
	  echo "d1-eco-equiv-bad: D1's netlist differs from the patched RTL, as it must"; \
	else \
	  tail -n 5 $(D1_ECO_EQUIV_DIR)-base.log; echo "d1-eco-equiv-bad: no verdict on D1's netlist"; exit 1; \
	fi
