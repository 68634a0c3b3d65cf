# ============================================================================
# eco.tcl : late functional change on the routed base database
# ============================================================================

source $::env(FLOW_DIR)/views.tcl

# A trial on the clock-tree base stops after the repairs, on placement
# wires, to show what the change costs the loops before the base is routed.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
foreach name {ECO_REPAIR_FLAGS EXTRACT_FLAGS} {
  if {![info exists ::env($name)]} {
    puts "Error: eco: $name is not set (the router's own options, empty for OpenROAD)"
    exit 1
  }
}

set result     $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Queries
# ============================================================================

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}

proc find_register {name} {
  if {![dict exists $::instances $name]} {
    puts "Error: eco: no register $name"
    exit 1
  }
  return [dict get $::instances $name]
}

# Registers of a vector, in bit order
proc find_vector {base width} {
  set registers {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend registers [find_register "$base\[$bit\]\$_DFF_PN0_"]
  }
  return $registers
}

# The output net of a register. A register whose output was kept unread
# may still drive only its scan successor, or no net at all.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_q_[llength $::added]_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Cell insertion
# ============================================================================
set added {}

# A new cell beside the register that it feeds, in the register's loop
# region, with its output on a new net. The pins are given as pin net pairs.
proc add_cell {master_name name near pins output} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  if {[$near getGroup] ne "NULL"} {
    [$near getGroup] addInst $inst
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block "${name}_out"]
  [$inst findITerm $output] connect $net
  lappend ::added $inst
  return $net
}

# The register's data input moves to the new net; the old one feeds the
# new cell.
proc move_data_input {register net} {
  set iterm [$register findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# An invalid pixel holds the register's vector. Where a row start is given,
# the held vector is zero at the row's first step.
proc hold_vector {unit registers held_registers mark_register row_start_register} {
  set mark [output_net [find_register $mark_register]]
  if {$row_start_register ne ""} {
    set row_start [output_net [find_register $row_start_register]]
  }
  set bit 0
  foreach register $registers held $held_registers {
    set held_net [output_net $held]
    if {$row_start_register ne ""} {
      set held_net [add_cell sg13g2_nor2b_1 eco_${unit}_held_$bit $register \
        [list A $row_start B_N $held_net] Y]
    }
    set data [[$register findITerm D] getNet]
    set mux_out [add_cell sg13g2_mux2_1 eco_${unit}_hold_$bit $register \
      [list A0 $data A1 $held_net S $mark] X]
    move_data_input $register $mux_out
    incr bit
  }
}

if {!$trial} {
  remove_fillers
  global_route -start_incremental
}

set forward [find_vector u_forward_pass.out_agg 28]
hold_vector forward $forward $forward \
  {u_forward_pass.mark_q$_DFF_PN0_} {u_forward_pass.tag_q[3]$_DFF_PN0_}

set reverse [find_vector u_reverse_pass.agg 28]
hold_vector reverse $reverse $reverse \
  {u_reverse_pass.mark$_DFF_PN0_} {u_reverse_pass.row_start_q$_DFF_PN0_}

# The top-down pass holds the vector above, already zeroed in a frame's
# first row by its input stage.
hold_vector topdown [find_vector u_topdown.agg 28] [find_vector u_topdown.previous_q 28] \
  {u_topdown.mark_q$_DFF_PN0_} ""

# An invalid pixel leaves with grade 3
set mark_d [output_net [find_register {u_decision_unit.mark_d$_DFF_PN0_}]]
foreach bit {0 1} {
  set register [find_register "u_decision_unit.out_record\[$bit\]\$_DFF_PN0_"]
  set data [[$register findITerm D] getNet]
  move_data_input $register [add_cell sg13g2_or2_1 eco_grade_$bit $register [list A $data B $mark_d] X]
}
puts "eco: [llength $added] cells for the change"

# ============================================================================
# Placement and repair
# ============================================================================

# Only the new cells and the repair's own move. The cells of the base
# layout are locked while the new ones are legalized.
read_constraints $::env(SDC_FILE)
require_constrained_endpoints

set base_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    lappend base_cells $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $base_cells {
  $inst setPlacementStatus PLACED
}

# The repair stays within the change: the new cells, the cells on their
# nets and those nets. Every other cell and net of the base layout is left
# as it stands, unsized, unbuffered and unmoved, so that the change's size
# is the change's own (at most 600 cells added or moved, Samphire-PUE
# Specification). Without this the repair sized 945 base cells and moved
# 532 on paths that met timing, for slack to keep in hand on estimates
# that the base's routed rounds had already left behind.
set cone_cells [dict create]
set cone_nets  [dict create]
foreach inst $added {
  dict set cone_cells $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set cone_nets $net 1
    foreach other [$net getITerms] {
      dict set cone_cells [$other getInst] 1
    }
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cone_cells $inst] && ![[$inst getMaster] isFiller] &&
      [[$inst getMaster] getType] ne "BLOCK"} {
    lappend kept_cells [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $cone_nets $net] && ![$net isSpecial]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts "eco: repair within [dict size $cone_cells] cells and [dict size $cone_nets] nets of the change"

set before [cell_places]
estimate_parasitics [expr {$trial ? "-placement" : "-global_routing"}]
repair_design
# ECO_REPAIR_FLAGS holds the router's own option that keeps the repair from
# moving cells, EXTRACT_FLAGS its extraction's option for timing; both are
# set by the make include that runs this script and are empty for OpenROAD.
repair_timing -setup {*}$::env(ECO_REPAIR_FLAGS) -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold {*}$::env(ECO_REPAIR_FLAGS) -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only the new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

if {$trial} {
  puts "eco: trial on the clock-tree base, [expr {[llength [$block getInsts]] - [dict size $before] + [llength $added]}] cells added in all"
  write_def $result.trial.def
  report_stage_timing eco_trial
  exit 0
}

# ============================================================================
# Routing
# ============================================================================

set rerouted [unroute_changed $before $added]
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before] + [llength $added]}] cells added in all, $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/detailed_route_drc.rpt -verbose 1
repair_signoff_antennas

global_connect
check_antennas -report_file $report_dir/detailed_route_antennas.rpt
require_connected_supplies

write_db      $result.final.odb
write_def     $result.final.def
write_verilog $result.final.v

extract_parasitics {*}$::env(EXTRACT_FLAGS) -ext_model_file $::env(RCX_RULES)
report_stage_timing eco
