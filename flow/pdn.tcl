# ============================================================================
# pdn.tcl : rails, Metal5 and TopMetal1 straps, SRAM supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, for the chip's TopMetal2
# grid to land on. TopMetal2 itself stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_METAL5_WIDTH) \
  -pitch $::env(PDN_METAL5_PITCH) -offset $::env(PDN_METAL5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) \
  -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET) -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars. Metal5
# straps at the core pitch cross them, and a pitch under the 38.8 um of the
# VDD! bars puts at least one VDD strap over each of them.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_METAL5_WIDTH) \
  -pitch $::env(PDN_METAL5_PITCH) -offset $::env(PDN_METAL5_OFFSET)

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
