# ============================================================================
# handoff.tcl : abstract, netlist, timing views, parasitics and constraints
# ============================================================================

set step    $::env(HANDOFF_STEP)
set result  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# ============================================================================
# Abstract and netlist
# ============================================================================
if {$step eq "abstract"} {
  set_thread_count $::env(NUM_CORES)
  read_db $result.final.odb

  # Every layer that the block uses is blocked over the whole outline. The
  # chip reaches the signal pins at the edges and the supply pins from
  # TopMetal2, which stays free.
  write_abstract_lef -bloat_occupied_layers $handoff.lef

  # Fill cells carry no logic
  write_verilog -remove_cells $::env(FILL_CELLS) $handoff.v
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================

# Only this corner's Liberty is loaded. With several corners in one session
# the fast model takes the slow corner's figures.
if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set_thread_count $::env(NUM_CORES)
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $result.final.odb

  # The routing stages load the platform's wire estimates, whose cut
  # resistances the database keeps. Extraction takes the technology LEF's
  # values instead, as the kit gives them.
  set lef   [open $::env(TECH_LEF)]
  set layer ""
  set type  ""
  foreach line [split [read $lef] "\n"] {
    switch -regexp -matchvar words -- $line {
      {^\s*LAYER\s+(\S+)\s*$} { set layer [lindex $words 1] }
      {^\s*TYPE\s+(\S+)\s*;}  { set type  [lindex $words 1] }
      {^\s*END\s+(\S+)\s*$}   { set type  "" }
      {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} {
        if {$type eq "CUT"} {
          [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
          puts "cut resistance $layer [lindex $words 1] ohm"
        }
      }
    }
  }
  close $lef

  # The view's constraints have no driving cell. A driver on the clock port
  # would be counted into every arc of the model.
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${handoff}_$corner.spef
  read_spef  ${handoff}_$corner.spef

  write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${handoff}_$corner.lib
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# The port budgets refer to the register nearest the mean clock arrival, so
# the constraints are read on the extracted layout. One corner's Liberty is
# loaded, so that the written driving cells name no library and the file
# serves every corner.
if {$step eq "mode"} {
  set corner $::env(HANDOFF_CORNER)
  set_thread_count $::env(NUM_CORES)
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $result.final.odb
  read_spef ${handoff}_$corner.spef

  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  write_sdc $handoff.$::env(HANDOFF_MODE).sdc
}
