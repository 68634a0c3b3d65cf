# ============================================================================
# a1.tcl : metal-only revision A1 on the routed base database
# ============================================================================

source $::env(FLOW_DIR)/views.tcl

set result     $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

read_db $::env(A1_BASE_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
global_route -start_incremental

# ============================================================================
# Registers whose reset value changes
# ============================================================================

# AMP_FLOOR resets to 96 and VOTE_MIN to 4. In the frame set (config_t)
# that moves bit 37 (AMP_FLOOR[5]) and bit 12 (VOTE_MIN[2]) from 0 to 1, and
# bits 10 and 11 (VOTE_MIN[1:0]) from 1 to 0. Synthesis names part of the
# staging register after the frame set's input (loaded).
set config_bits [dict create 10 0 11 0 12 1 37 1]
set vote_bits   [dict create 0 0 1 0 2 1]

set targets {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_config_regs\.(staged|loaded|frame_config)\[(\d+)\]\$_DFFE?_PN([01])} $name -> field bit reset] &&
      [dict exists $config_bits $bit]} {
    lappend targets [list $inst $reset [dict get $config_bits $bit]]
  } elseif {[regexp {^u_relabel\[\d+\]\.u_stage\.frame_vote_min\[(\d+)\]\$_DFFE?_PN([01])} $name -> bit reset] &&
            [dict exists $vote_bits $bit]} {
    lappend targets [list $inst $reset [dict get $vote_bits $bit]]
  }
}

# Two copies of each configuration bit (staged and frame set), and three
# vote bits in each relabel stage
set stages 0
foreach inst [$block getInsts] {
  if {[regexp {^u_relabel\[\d+\]\.u_stage\.frame_vote_min\[0\]} [plain_name $inst]]} {
    incr stages
  }
}
set expected [expr {2 * [dict size $config_bits] + $stages * [dict size $vote_bits]}]
if {$stages == 0 || [llength $targets] != $expected} {
  puts "Error: a1: found [llength $targets] registers holding the changed reset values, expected $expected"
  exit 1
}

# ============================================================================
# Spare cells
# ============================================================================

# Cells that invert, and the pin that takes the signal. Pins not listed stay
# tied low, which leaves xnor2 and a21oi as inverters; nand2 and nor2 take
# the signal on both inputs.
set inverting {
  inv_1   {A}
  inv_4   {A}
  nand2_1 {A B}
  nor2_1  {A B}
  xnor2_1 {A}
  a21oi_1 {B1}
}
set spares_free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> island type] && [dict exists $inverting $type]} {
    lappend spares_free $inst
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The nearest free inverting spare, inverters first unless another type is
# SPARE_RADIUS nearer
proc take_spare {x y} {
  set best ""
  set best_cost 0
  foreach inst $::spares_free {
    regexp {^spare_\d+_(\S+)$} [$inst getName] -> type
    set cost [distance $inst $x $y]
    if {![string match inv_* $type]} {
      incr cost [expr {round($::env(SPARE_RADIUS) * $::dbu)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    puts "Error: a1: no free inverting spare cell left"
    exit 1
  }
  set ::spares_free [lsearch -all -inline -not -exact $::spares_free $best]
  lappend ::spares_used $best
  return $best
}

# Inputs of the spare leave their tie net for the signal, and the output
# drives a new net
proc spare_inverter {x y input_net name} {
  set spare [take_spare $x $y]
  regexp {^spare_\d+_(\S+)$} [$spare getName] -> type
  $spare setDoNotTouch 0
  foreach pin [dict get $::inverting $type] {
    set iterm [$spare findITerm $pin]
    lappend ::touched [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
  }
  set output [odb::dbNet_create $::block $name]
  [$spare findITerm Y] connect $output
  lappend ::touched $input_net $output
  puts "a1: [$spare getName] inverts [$input_net getName] onto $name"
  return $output
}

# ============================================================================
# Storage inversion
# ============================================================================

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A load of Q is on the scan path if it is a scan input, or a buffer whose
# loads all are.
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
  set loads [input_loads $output]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![scan_load $load]} {
      return 0
    }
  }
  return 1
}

proc move_loads {loads net} {
  foreach iterm $loads {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::touched $net
}

# A register whose reset value changes stores the complement from now on,
# since the kit's registers reset to 0 only. Its data input takes the
# inverse of the old data, and its logic loads the inverse of Q; the scan
# path keeps Q as it is. An inverter already in either place is bypassed
# and left unused, and a spare inverter serves where none is.
set spares_used {}
set touched {}
set bypassed {}
foreach target $targets {
  lassign $target register old new
  set name [plain_name $register]
  lassign [$register getLocation] rx ry

  # Data input
  set d_iterm [$register findITerm D]
  set d_net   [$d_iterm getNet]
  set driver  [$d_net getFirstOutput]
  if {$driver ne "NULL" && [is_inverter [$driver getInst]] && [llength [input_loads $d_net]] == 1} {
    set source [[[$driver getInst] findITerm A] getNet]
    move_loads [list $d_iterm] $source
    lappend touched $d_net
    lappend bypassed [$driver getInst]
  } else {
    $d_iterm disconnect
    $d_iterm connect [spare_inverter $rx $ry $d_net a1_d_[llength $spares_used]]
  }

  # Output
  set q_net [[$register findITerm Q] getNet]
  set logic {}
  foreach iterm [input_loads $q_net] {
    if {![scan_load $iterm]} {
      lappend logic $iterm
    }
  }
  if {[llength $logic] == 1 && [is_inverter [[lindex $logic 0] getInst]]} {
    set inverter [[lindex $logic 0] getInst]
    set inverted [[$inverter findITerm Y] getNet]
    move_loads [input_loads $inverted] $q_net
    lappend touched $inverted
    lappend bypassed $inverter
  } elseif {[llength $logic]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $logic {
      lassign [[$iterm getInst] getLocation] lx ly
      incr sum_x $lx
      incr sum_y $ly
    }
    set count [llength $logic]
    move_loads $logic [spare_inverter [expr {$sum_x / $count}] [expr {$sum_y / $count}] $q_net a1_q_[llength $spares_used]]
  }
  puts "a1: $name reset $old to $new"
}
puts "a1: [llength $targets] registers, [llength $spares_used] spare cells used, [llength $bypassed] cells left unused"

# ============================================================================
# Routing
# ============================================================================

# Only the nets whose pins changed are routed again. Every cell, fill
# included, stays as placed, so that the base's front-end masks hold.
set nets [dict create]
foreach net $touched {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt
detailed_route -output_drc $report_dir/detailed_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/detailed_route_antennas.rpt
require_connected_supplies

set channel [open $report_dir/a1_nets.rpt w]
foreach name [lsort [dict keys $nets]] {
  puts $channel $name
}
close $channel
puts "a1: [dict size $nets] nets routed again"

write_db      $result.final.odb
write_def     $result.final.def
write_verilog $result.final.v

# ============================================================================
# Timing
# ============================================================================
read_constraints $::env(SDC_FILE)
# EXTRACT_FLAGS holds the router's own extraction option for timing, set by
# the make include that runs this script; it is empty for OpenROAD.
if {![info exists ::env(EXTRACT_FLAGS)]} {
  puts "Error: a1: EXTRACT_FLAGS is not set (the router's own option, empty for OpenROAD)"
  exit 1
}
extract_parasitics {*}$::env(EXTRACT_FLAGS) -ext_model_file $::env(RCX_RULES)
report_stage_timing a1
