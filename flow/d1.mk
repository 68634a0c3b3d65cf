# ============================================================================
# d1.mk : layout settings of derivative D1
# ============================================================================

include flow/flow.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The second chip leaves the block a column at most 2,451 um wide, at 2:1.
# The core holds release 1.3's cells and macros at 52% (Samphire-PUE
# Specification, section 10.1): 312 rows of 5,064 sites, a 2,430.72 x
# 1,179.36 um core in a 2,450.88 x 1,202.04 um die.
export FLOORPLAN_TCL       = flow/floorplan_d1.tcl
export CORE_ASPECT_RATIO   = 2.0
export CORE_ROWS           = 312
export CORE_SITES          = 5064
export DIE_WIDTH_MAX       = 2451

# Legalization spread one of D1's islands to 29 x 15 um on the netlist of
# release 1.7, which left a cell 201.8 um from its farthest spare type, so
# D1's cover keeps 16 um of the radius for an island's spread instead of the
# base's 9 um.
export SPARE_MARGIN        = 16

# Two tiers of pairs, each listed from west to east. The data runs east
# along the upper tier, turns down at the east edge and runs west along the
# lower one to the egress pins.
export TIER_UPPER_PAIRS    = u_row_buffer u_topdown u_relabel0
export TIER_LOWER_PAIRS    = u_relabel2 u_relabel1

# Columns of the upper tier are the base's. The lower tier's west column
# holds the egress and the SRAM test controller, and each relabel stage's
# column lies on its upstream side, east of its pair.
export COLUMN_WEST_UNITS       = u_ingress_fifo u_config_regs u_step_control u_cost_unit u_forward_pass
export COLUMN_LOWER_WEST_UNITS = u_egress u_mem_test

# Placed layout that the floorplan check must fail
export FLOORPLAN_BAD_DEF       = tests/cases/floorplan_d1_bad.def
