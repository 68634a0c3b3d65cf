# ============================================================================
# handoff.tcl : abstract, netlist, timing views and constraints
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
# Timing model of one corner
# ============================================================================

# Only this corner's Liberty is loaded. With several corners in one session
# the fast model takes the slow corner's figures. The corner's SPEF is the
# report extraction with its capacitance scaled for the corner, as the
# sign-off command's parasitics are, so the model is timed on the wires that
# sign-off times.
if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set_thread_count $::env(NUM_CORES)
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $result.final.odb

  # Gates timed as at sign-off
  source $::env(HANDOFF_TIMER_TCL)

  # The view's constraints have no driving cell. A driver on the clock port
  # would be counted into every arc of the model. The SPEF is read before
  # the constraints for the port budgets, and again after them for the
  # port loads.
  read_spef ${handoff}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  read_spef ${handoff}_$corner.spef

  # Reset recovery and removal
  # The block's constraints bound each reset by a max delay, which a timing
  # model cannot carry. The bound is lifted here, and an input delay on
  # every clock has the writer model the recovery and removal checks at the
  # reset synchronizers of both domains instead.
  foreach reset $::env(HANDOFF_RESETS) {
    set port [get_ports $reset]
    unset_path_exceptions -setup -from $port
    unset_path_exceptions -hold -from $port
    foreach clock [all_clocks] {
      set_input_delay 0.0 -clock $clock -add_delay $port
    }
  }

  write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${handoff}_$corner.lib

  # Clock pins as the chip drives them
  # The model's clock arcs start from an ideal edge at the pin, while the
  # chip drives the pin through a cell into the pin's capacitance. Where a
  # wire runs from the pin to the first clock cell (620 um to the core_clk
  # root buffer, which stands in the reverse loop's fence), the model then
  # counts the wire's delay and slew again. OpenROAD times the clock
  # registers both ways on this corner's SPEF, with each of the kit's
  # buffers of strength 1 to 8 on the pin, and the difference is taken off
  # the model's clock arcs.
  set ::env(BOUNDARY_LIBS)     $::env(HANDOFF_LIBS)
  set ::env(BOUNDARY_DEF)      $result.final.def
  set ::env(BOUNDARY_SPEF)     ${handoff}_$corner.spef
  set ::env(BOUNDARY_SDC)      $::env(HANDOFF_SDC)
  set ::env(BOUNDARY_DRIVERS)  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set ::env(BOUNDARY_ARRIVALS) ${handoff}_$corner.clock_arrivals.txt
  set ::env(BOUNDARY_OUT)      ${handoff}_$corner.clock_ports.tsv
  foreach boundary_step {drivers ideal} {
    set ::env(BOUNDARY_STEP) $boundary_step
    exec openroad -exit -no_splash -threads $::env(NUM_CORES) \
      -log ${handoff}_$corner.clock_ports_$boundary_step.log scripts/clock_port_boundary.tcl > /dev/null 2>@ stderr
  }
  file delete $::env(BOUNDARY_ARRIVALS)
  puts [exec python3 scripts/view_clock_ports.py --liberty ${handoff}_$corner.lib --top $::env(DESIGN_NAME) \
          --boundary $::env(BOUNDARY_OUT) 2>@ stderr]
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
