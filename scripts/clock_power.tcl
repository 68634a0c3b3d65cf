# ============================================================================
# clock_power.tcl : clock network power by role and level
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
source $::env(FLOW_DIR)/clock_levels.tcl

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

# The table is the sign-off power run's, one instance a line with its total
# in watts in the last column.
set power_of [dict create]
set channel [open $::env(POWER_TABLE)]
gets $channel header
if {[lindex [split $header \t] end] ne "total_w"} {
  puts "Error: $::env(POWER_TABLE) has no total_w column"
  exit 1
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set power_of [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
}
close $channel

set report [open $::env(REPORT_OUT) w]
puts $report "clock network power, $::env(POWER_TABLE)"
report_clock_levels $report {core_clk readout_clk} $power_of
close $report
