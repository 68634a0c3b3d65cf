# ============================================================================
# route.tcl : global routing, antennas, fill and detailed routing
# ============================================================================

source $::env(FLOW_DIR)/views.tcl

set result $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir
set stage $::env(ROUTE_STAGE)

# ============================================================================
# Global routing
# ============================================================================
if {$stage eq "global"} {
  read_db $result.cts.odb
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  require_constrained_endpoints
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(CTS_CLOCK_LAYERS)

  # Capacity is cut most on the lower layers, where pin access crowds the
  # detailed router, and least on the wide upper ones.
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # A route with overflow stops the stage here, before any repair.
  global_route -verbose -congestion_report_file $report_dir/global_route_congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing global_route_initial

  # ----------------------------------------------------------------------------
  # Repair on global routes
  # ----------------------------------------------------------------------------
  # The roots are balanced again on the global routes before any hold
  # repair, so that the repair sees the tree as it will be routed.
  source $::env(FLOW_DIR)/clock_cells.tcl
  set_clock_cells_status clock_delay_* PLACED
  rebalance_clock_roots
  detailed_placement
  set_clock_cells_status clock_* FIRM

  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

  global_route -start_incremental
  detailed_placement
  repair_design -slew_margin $::env(SLEW_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

  # ----------------------------------------------------------------------------
  # Antennas
  # ----------------------------------------------------------------------------

  # The margin covers the difference between the global routes, which the
  # repair judges, and the detailed wires.
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt
  check_antennas -report_file $report_dir/global_route_antennas.rpt

  # ----------------------------------------------------------------------------
  # Fill
  # ----------------------------------------------------------------------------

  # Plain fill only. The kit's decap cells break rule M1.b, and fill placed
  # before detailed routing leaves the router a clean view of the rows.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  require_connected_supplies

  estimate_parasitics -global_routing
  report_stage_timing global_route

  write_db $result.grt.odb
}

# ============================================================================
# Detailed routing
# ============================================================================
if {$stage eq "detail"} {
  read_db $result.grt.odb
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  require_constrained_endpoints
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  detailed_route -output_drc $report_dir/detailed_route_drc.rpt -verbose 1
  extract_corner_parasitics detailed_route_initial
  report_stage_timing detailed_route_initial

  # --------------------------------------------------------------------------
  # Repair on extracted wires
  # --------------------------------------------------------------------------

  # Extraction moves the clock arrivals at the SRAMs by tens of ps against
  # the global routes, which eats into the hold margin at their inputs. Each
  # corner is timed on its own scaled extraction, as at sign-off, since one
  # nominal extraction gave the fast corner 20 ps more hold than sign-off
  # found on an SRAM address pin. The repair runs as an ECO: fill out, new cells placed, the wires of every
  # net whose pins changed or moved taken up, and those nets routed again.
  # A second round balances the roots and repairs hold again on the wires of
  # the first, whose new cells moved registers and so rerouted leaf nets,
  # which moved roots by up to 0.1 ns.
  for {set round 1} {$round <= $::env(POST_ROUTE_ROUNDS)} {incr round} {
    if {$round > 1} {
      extract_corner_parasitics detailed_route_round_$round
      report_stage_timing detailed_route_round_$round
    }

    remove_fillers
    set before [cell_places]
    global_route -start_incremental

    # Routing lengthens some clock wires more than others, so wide leaves are
    # split, and the tree's levels and then its roots are sized again on the
    # extracted wires.
    source $::env(FLOW_DIR)/clock_cells.tcl
    source $::env(FLOW_DIR)/clock_clusters.tcl
    set_clock_cells_status clock_leaf_* PLACED
    set_clock_cells_status clock_delay_* PLACED
    split_wide_leaves
    even_leaf_arrivals [tree_roots]
    rebalance_clock_roots
    detailed_placement
    set_clock_cells_status clock_* FIRM

    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN)

    detailed_placement

    # A hold buffer that legalization pushes away from a macro pin can drive a
    # long wire, and sign-off extracts it with 12% more capacitance at the slow
    # corner. Slews are repaired again with a margin once the buffers are legal.
    repair_design -slew_margin $::env(SLEW_MARGIN)
    detailed_placement

    set rerouted [unroute_changed $before]
    puts "post-route repair: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added, $rerouted nets routed again"

    global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $report_dir/detailed_route_drc.rpt -verbose 1
  }

  repair_signoff_antennas

  global_connect
  check_antennas -report_file $report_dir/detailed_route_antennas.rpt
  require_connected_supplies

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  write_db      $result.final.odb
  write_def     $result.final.def
  write_verilog $result.final.v

  extract_corner_parasitics detailed_route
  report_stage_timing detailed_route
}
