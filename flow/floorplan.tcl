# ============================================================================
# floorplan.tcl : outline, macro pairs, pins, loop regions and grid
# ============================================================================

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/floorplan_common.tcl

# ============================================================================
# Outline
# ============================================================================

# The outline is fixed since RTL freeze. The core is a whole number of rows
# and sites, so it is given in both.
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set core_rows   $::env(CORE_ROWS)
set core_sites  $::env(CORE_SITES)
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
report_outline $die_width $die_height $core_width $core_height $core_rows $core_sites

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_block_tracks

# ============================================================================
# Scan flip-flops
# ============================================================================
source $::env(FLOW_DIR)/scan_swap.tcl

# The swap rebuilds every flop, so the constraints, whose exceptions name
# flops, are read only now.
read_constraints $::env(SDC_FILE)
require_constrained_endpoints

# ============================================================================
# Recurrence loops and macro pairs
# ============================================================================
find_loops
set pairs [find_pairs $::env(MACRO_PAIRS)]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set centre_y [expr {$core_y0 + $core_height / 2.0}]
set channel_rows [channel_plan $pairs]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Logic columns stand west of the first pair, between pairs and east of the
# last. Each is as wide as its share of the logic that it holds by name, with
# the loop placed in it counted whole, and no narrower than its loop region.
set column_min $::env(MACRO_COLUMN_MIN)
set column_area [list [column_area [unit_cells $::env(COLUMN_WEST_UNITS)] $loop_members(forward)]]
set column_least [list [expr {max($column_min, sqrt($loop_area(forward) / $loop_fill))}]]
foreach pair [lrange $pairs 1 end] {
  lassign $pair owner index banks
  if {$owner eq $::env(LOOP_TOPDOWN_UNIT)} {
    lappend column_area [column_area [unit_cells $::env(COLUMN_TOPDOWN_UNITS)] $loop_members(topdown)]
    lappend column_least [expr {max($column_min, sqrt($loop_area(topdown) / $loop_fill / $loop_aspect))}]
  } else {
    lappend column_area [column_area [unit_cells $::env(COLUMN_RELABEL_UNITS) $index] {}]
    lappend column_least $column_min
  }
}
lappend column_area [column_area [unit_cells $::env(COLUMN_EAST_UNITS)] {}]
lappend column_least $column_min

set free_width $core_width
foreach pair $pairs {
  lassign [macro_size [lindex [lindex $pair 2] 0]] width height
  set free_width [expr {$free_width - $width - 2.0 * $halo_x}]
}
set widths [share_widths $free_width $column_area $column_least]

# ----------------------------------------------------------------------------
# Placement of the pairs
# ----------------------------------------------------------------------------

# The pairs stand in one row from west to east, centred in height.
set x $core_x0
set pair_boxes {}
for {set i 0} {$i < [llength $pairs]} {incr i} {
  set x   [snap [expr {$x + [lindex $widths $i] + $halo_x}] $site_width]
  set box [place_pair [lindex $pairs $i] $x $centre_y [lindex $widths $i]]
  lappend pair_boxes $box
  set x [expr {[lindex $box 2] + $halo_x}]
}
puts [format "column after the last pair %7.2f um" [lindex $widths end]]
require_pairs_fit $pair_boxes

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
require_legal_macros

# ============================================================================
# Pins
# ============================================================================
require_port_edges

# Ingress lies over the west column, which holds the FIFO, and egress under
# the east column. A column narrower than its bus gets the bus's own length.
set ingress_end  [expr {max([lindex [lindex $pair_boxes 0] 0] - $halo_x, $core_x0 + 2.0 * $pin_pitch * [llength $ingress_pins])}]
set egress_start [expr {min([lindex [lindex $pair_boxes end] 2] + $halo_x, $core_x1 - 2.0 * $pin_pitch * [llength $egress_pins])}]

set_io_pin_constraint -pin_names [bus_order $ingress_pins] -group -order \
  -region [format "top:%.2f-%.2f" $core_x0 $ingress_end]
set_io_pin_constraint -pin_names [bus_order $egress_pins] -group -order \
  -region [format "bottom:%.2f-%.2f" $egress_start $core_x1]

# The clock spine runs east along the middle of the core.
place_west_pins [expr {$core_y0 + $core_height / 2.0}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $pin_pitch

# ============================================================================
# Loop regions
# ============================================================================
place_loop_regions [lindex $pair_boxes 0] [lindex $pair_boxes 1] [lindex $widths 0]

# ============================================================================
# Power grid
# ============================================================================
source $::env(FLOW_DIR)/pdn.tcl
require_connected_supplies -floorplanning
write_floorplan
