# ============================================================================
# flow.mk : layout settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME         = samphire_pue
export PLATFORM            = ihp-sg13g2
export PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR           ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF            = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF              = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS     = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                             $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

export DONT_USE_CELLS      = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export PLACE_SITE          = CoreSite

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze from the routed area of run 05, at 52%
# utilization and 4.5:1 (Samphire-PUE Specification, section 10). The
# margins put the core's corner on the site and row grid (21 sites, 3 rows)
# and on the Metal1 to Metal5 tracks.
export CORE_UTILIZATION    = 52
export CORE_ASPECT_RATIO   = 4.5
export CORE_ROWS           = 210
export CORE_SITES          = 7622
export CORE_MARGIN_X       = 10.08
export CORE_MARGIN_Y       = 11.34

export MACRO_PLACE_HALO    = 10 10
export MACRO_CHANNEL_MIN   = 60
export MACRO_COLUMN_MIN    = 40
export MACRO_PAIRS         = u_row_buffer u_topdown u_relabel

# Units by logic column; their area sets the column widths.
export COLUMN_WEST_UNITS    = u_ingress_fifo u_config_regs u_step_control u_cost_unit u_forward_pass u_mem_test
export COLUMN_TOPDOWN_UNITS = u_topdown u_decision_unit
export COLUMN_RELABEL_UNITS = u_relabel
export COLUMN_EAST_UNITS    = u_egress

export LOOP_REGION_FILL    = 0.60
export LOOP_REGION_ASPECT  = 4
export LOOP_FORWARD_UNIT   = u_forward_pass
export LOOP_REVERSE_UNIT   = u_reverse_pass
export LOOP_TOPDOWN_UNIT   = u_topdown

export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2
export IO_MIN_DISTANCE     = 2.0
export IO_INGRESS_PINS     = s_axis_*
export IO_EGRESS_PINS      = m_axis_*
export IO_WEST_PINS        = core_clk readout_clk core_rst_n readout_rst_n scan_en test_mode scan_in* scan_out* mem_test_*

# West runs, south to north: test, clocks and resets, SRAM test. Scan pairs
# move to their chain ends once the chains are stitched.
export IO_CLOCK_PINS       = readout_rst_n readout_clk core_clk core_rst_n
export IO_MEMTEST_PINS     = mem_test_*
export IO_TEST_PINS        = scan_en test_mode
export IO_TEST_GAP         = 1
export IO_WEST_DEPTH       = 0.72
export IO_WEST_WIDTH       = 0.20

export MIN_ROUTING_LAYER   = Metal1
export MAX_ROUTING_LAYER   = TopMetal1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal5 straps lie midway between two rails, at a whole number of rows, so
# that the via stacks from the rails to TopMetal1 pass beside them.
export PDN_RAIL_WIDTH      = 0.44
export PDN_METAL5_WIDTH    = 2.0
export PDN_METAL5_PITCH    = 30.24
export PDN_METAL5_OFFSET   = 1.89
export PDN_TOP_WIDTH       = 4.0
export PDN_TOP_PITCH       = 60.0
export PDN_TOP_OFFSET      = 15.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS         = 8
export SCAN_FLOP_MAP       = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                             sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                             sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
                             sg13g2_dfrbp_2  sg13g2_sdfrbp_2
export SCAN_BUFFER_CELL    = sg13g2_buf_2
export SCAN_ENABLE_FANOUT  = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60
export PLACE_REPORT_PATHS  = 20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands for metal-only changes, placed after placement and fixed before the
# clock tree. Every logic cell lies within SPARE_RADIUS of an island, and the
# greedy cover keeps SPARE_MARGIN of that for the island's own spread. The
# cover counts a bin by its farthest corner, so 10 um bins lose less of the
# radius than 20 um ones: with release 1.2's smaller cell count, 20 um bins
# needed 35 islands (2.11% of the placed cells) and 10 um bins need 32.
export SPARE_RADIUS         = 200
export SPARE_MARGIN         = 9
export SPARE_GRID           = 10
export SPARE_CELLS          = sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 \
                              sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
                              sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_sdfrbpq_1
export SPARE_TIE_CELL       = sg13g2_tielo
export SPARE_TIE_FANOUT     = 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so each leaf tree groups
# its loads by eight, level by level, and every register of a tree sits at
# the same depth. A group's buffer is sized by its load in fF, estimated
# from its pins and its box. The trunk is a line of 16-size buffers on
# Metal4 and Metal5 at twice the width and spacing, and the clock nets
# above the leaves keep to those layers. The SRAM clock pins lead their
# read capture registers, which gives the read path and the SRAM input hold
# more room. Roots later than the latest by more than CTS_BALANCE_WINDOW
# (ns) get delay cells, and no others. After routing, a leaf wider than
# CTS_LEAF_SPLIT (um, half perimeter) whose registers arrive CTS_LATE_LEAF
# (ns) after its clock's mean is split in two.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_CELLS    = 40 sg13g2_buf_4 90 sg13g2_buf_8 1000 sg13g2_buf_16
export CTS_WIRE_LOAD        = 0.2
export CTS_GATE_LOAD        = 12
export CTS_LEAF_CELLS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_CELL        = sg13g2_buf_8
export CTS_TRUNK_CELL       = sg13g2_buf_16
export CTS_TRUNK_SPAN       = 900
export CTS_TRUNK_NDR        = Metal4:Metal5 *2
export CTS_CLOCK_LAYERS     = Metal4-Metal5
export CTS_TAP_CELL         = sg13g2_buf_8
export CTS_GATE_TAP_SKIP    = 4
export CTS_SRAM_SKIP        = 4
export CTS_DELAY_CELL       = sg13g2_dlygate4sd1_1
export CTS_DELAY_ESTIMATE   = 0.23
export CTS_TRIM_CELL        = sg13g2_buf_1
export CTS_TRIM_CELLS       = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1
export CTS_TRIM_MIN         = 0.03
export CTS_BALANCE_WINDOW   = 0.04
export CTS_LEAF_SPLIT       = 500
export CTS_LATE_LEAF        = 0.10
export CTS_SRAM_LEAD        = 0.80
export PORT_BUFFER_CELL     = sg13g2_buf_4
export PORT_BUFFER_REACH    = 50

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# Each synchronized reset is built as a trunk along the clock spine, a tap a
# segment and leaf clusters within the kit's fanout limit of 8. A buffer
# whose place falls on a macro or its halo moves to the margin's edge. The
# trees are kept from repair, so their slew is held to a target of their
# own, well inside the kit's 2.5 ns.
export RESET_CLUSTER_SIZE   = 8
export RESET_TRUNK_CELL     = sg13g2_buf_16
export RESET_TAP_CELL       = sg13g2_buf_8
export RESET_BRANCH_CELL    = sg13g2_buf_4
export RESET_LEAF_CELL      = sg13g2_buf_4
export RESET_MACRO_MARGIN   = 12
export RESET_MAX_SLEW       = 0.50

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold into the SRAMs needs a margin over the library's figures on the
# estimates. On the extracted wires, which are scaled by corner as sign-off
# scales them, the last repair keeps a smaller one.
export SETUP_SLACK_MARGIN       = 0.0
export HOLD_SLACK_MARGIN        = 0.10
export ROUTED_HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN              = 15
export POST_ROUTE_ROUNDS        = 2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity cut by layer for global routing. Metal2 and Metal3 carry the pin
# access, so the detailed router gets room there.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export DIODE_CELL            = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN  = 30
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES             = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The rules hold one nominal model. Each corner scales its capacitance as
# the sign-off command scales its own for that corner.
export CORNER_CAP_SCALE_slow  = 1.12
export CORNER_CAP_SCALE_typ   = 1
export CORNER_CAP_SCALE_fast  = 0.88
export HOLD_REPORT_ENDPOINTS  = 1000
