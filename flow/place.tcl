# ============================================================================
# place.tcl : placement, scan chains, repair and placement reports
# ============================================================================

source $::env(FLOW_DIR)/views.tcl

set result $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

read_db $result.floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_constraints $::env(SDC_FILE)
require_constrained_endpoints
require_legal_macros

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc save_stage {name} {
  write_db  $::result.$name.odb
  write_def $::result.$name.def
}

# Buffers that placement and repair add join no region, and legalization
# would put those on a loop's nets outside its fence. A cell whose every
# neighbour lies in one region joins it, repeated for chains of buffers.
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend groups [[$other getInst] getGroup]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "regions: $adopted added cells joined the region of their neighbours"
}

# ============================================================================
# Global placement
# ============================================================================

# Timing-driven placement weighs nets by their setup slack over both loaded
# corners, which the slow one sets, with the derates and uncertainties of the
# constraints. The scan enable is held out of the placer's buffering, since
# the stitch builds its tree by location.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
adopt_into_regions
global_connect
require_connected_supplies -floorplanning
require_constrained_endpoints
save_stage global

# ============================================================================
# Scan chains
# ============================================================================
unset_dont_touch [get_nets scan_en]
source $::env(FLOW_DIR)/scan_stitch.tcl

# The scan ports take the clock of the chain that they reach, which the
# constraints can tell only once the chains exist.
read_constraints $::env(SDC_FILE)
require_connected_supplies -floorplanning
require_constrained_endpoints
save_stage scan

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
repair_design
adopt_into_regions
global_connect
detailed_placement

# ============================================================================
# Spare cells
# ============================================================================
source $::env(FLOW_DIR)/spares.tcl
check_placement -verbose
require_legal_macros
require_connected_supplies

save_stage placed
write_verilog $result.placed.v

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement

file delete $report_dir/place_loops.rpt

# ----------------------------------------------------------------------------
# Worst setup paths at the slow corner
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count $::env(PLACE_REPORT_PATHS) \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(PLACE_REPORT_PATHS) \
  -digits 3 > $report_dir/place_hold_fast.rpt

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "%-14s %10s %10s %8s" clock worst_ns tns_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set tns 0.0
  set failing 0
  foreach ends [list [all_registers -clock $name -data_pins] [all_outputs]] {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                    -endpoint_path_count 1 -to $ends] {
      set capture [get_property $path endpoint_clock]
      if {$capture eq "" || [get_name $capture] ne $name} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
  }
  puts $summary [format "%-14s %10.3f %10.3f %8d" $name $worst $tns $failing]
}
foreach hold [find_timing_paths -path_delay min -corner fast] {
  puts $summary [format "%-14s %10.3f  %s" "hold, fast" [get_property $hold slack] \
    [get_full_name [get_property $hold endpoint]]]
}

# ----------------------------------------------------------------------------
# Recurrence loops
# ----------------------------------------------------------------------------
puts $summary ""
puts $summary [format "%-14s %10s  %s" loop slack_ns path]
foreach region {forward_loop reverse_loop topdown_loop} {
  set registers {}
  foreach inst [[$block findGroup $region] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend registers [sta::db_inst_to_sta $inst]
    }
  }
  set paths [find_timing_paths -path_delay max -corner slow -from $registers -to $registers]
  if {[llength $paths] == 0} {
    puts $summary [format "%-14s %10s  no register-to-register path" $region -]
    continue
  }
  set path [lindex $paths 0]
  puts $summary [format "%-14s %10.3f  %s -> %s" $region [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -corner slow -from $registers -to $registers -digits 3 >> $report_dir/place_loops.rpt
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary ""
puts $summary [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
close $summary
report_design_area

set channel [open $report_dir/place_summary.rpt]
puts [read $channel]
close $channel
