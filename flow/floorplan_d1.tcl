# ============================================================================
# floorplan_d1.tcl : D1 outline, two tiers of pairs, pins and regions
# ============================================================================

source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/floorplan_common.tcl

# ============================================================================
# Outline
# ============================================================================
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)
set core_rows   $::env(CORE_ROWS)
set core_sites  $::env(CORE_SITES)
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
report_outline $die_width $die_height $core_width $core_height $core_rows $core_sites
if {$die_width > $::env(DIE_WIDTH_MAX)} {
  puts [format "Error: the die is %.2f um wide, over the %s um that the chip leaves" $die_width $::env(DIE_WIDTH_MAX)]
  exit 1
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_block_tracks

# ============================================================================
# Scan flip-flops
# ============================================================================
source $::env(FLOW_DIR)/scan_swap.tcl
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
set channel_rows [channel_plan $pairs]

foreach pair $pairs {
  lassign $pair owner index banks
  set pair_named($owner$index) $pair
}

proc tier_pairs {names} {
  set members {}
  foreach name $names {
    if {![info exists ::pair_named($name)]} {
      puts "Error: no macro pair $name"
      exit 1
    }
    lappend members $::pair_named($name)
  }
  return $members
}

set upper [tier_pairs $::env(TIER_UPPER_PAIRS)]
set lower [tier_pairs $::env(TIER_LOWER_PAIRS)]
if {[llength $upper] + [llength $lower] != [llength $pairs]} {
  puts "Error: the tiers hold [expr {[llength $upper] + [llength $lower]}] of [llength $pairs] pairs"
  exit 1
}
if {[lindex $upper 0 0] ne [lindex $::env(MACRO_PAIRS) 0] || [lindex $upper 1 0] ne $::env(LOOP_TOPDOWN_UNIT)} {
  puts "Error: the upper tier must begin with the row buffer and top-down pairs"
  exit 1
}

# ----------------------------------------------------------------------------
# Tiers and bands
# ----------------------------------------------------------------------------

# Bands of equal height lie above, between and below the tiers. Each tier's
# pairs are centred on one line, so their channels line up for the clock
# branch that runs along them.
proc tier_height {members} {
  set height 0.0
  foreach pair $members {
    set height [expr {max($height, [pair_stack $pair])}]
  }
  return $height
}

set upper_height [tier_height $upper]
set lower_height [tier_height $lower]
set band [expr {($core_height - $upper_height - $lower_height) / 3.0}]
if {$band < 0} {
  puts [format "Error: the tiers need %.1f um of a %.1f um core" [expr {$upper_height + $lower_height}] $core_height]
  exit 1
}
set upper_centre [expr {$core_y1 - $band - $upper_height / 2.0}]
set lower_centre [expr {$core_y0 + $band + $lower_height / 2.0}]
puts [format "tiers: upper %.2f um centred at %.2f, lower %.2f um centred at %.2f, bands %.2f um" \
  $upper_height $upper_centre $lower_height $lower_centre $band]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

proc free_width_of {members} {
  set free $::core_width
  foreach pair $members {
    lassign [macro_size [lindex [lindex $pair 2] 0]] width height
    set free [expr {$free - $width - 2.0 * $::halo_x}]
  }
  return $free
}

# Upper tier, west to east: the base's west column with the forward pass,
# the top-down column, relabel 0's column and the turn at the east edge.
set column_min $::env(MACRO_COLUMN_MIN)
set upper_area  [list [column_area [unit_cells $::env(COLUMN_WEST_UNITS)] $loop_members(forward)] \
                      [column_area [unit_cells $::env(COLUMN_TOPDOWN_UNITS)] $loop_members(topdown)]]
set upper_least [list [expr {max($column_min, sqrt($loop_area(forward) / $loop_fill))}] \
                      [expr {max($column_min, sqrt($loop_area(topdown) / $loop_fill / $loop_aspect))}]]
foreach pair [lrange $upper 2 end] {
  lappend upper_area [column_area [unit_cells $::env(COLUMN_RELABEL_UNITS) [lindex $pair 1]] {}]
  lappend upper_least $column_min
}
lappend upper_area 0.0
lappend upper_least $column_min
set upper_free   [free_width_of $upper]
set upper_widths [share_widths $upper_free $upper_area $upper_least]

# Lower tier, west to east: the egress and SRAM test column, then each
# relabel pair with its column east of it. The relabel columns hold their
# logic at the upper tier's density, and the west column takes the rest.
set density [expr {[tcl::mathop::+ {*}$upper_area] / ($upper_free - [lindex $upper_widths end])}]
set lower_widths {}
foreach pair $lower {
  set area [column_area [unit_cells $::env(COLUMN_RELABEL_UNITS) [lindex $pair 1]] {}]
  lappend lower_widths [expr {max($column_min, $area / $density)}]
}
set lower_west [expr {[free_width_of $lower] - [tcl::mathop::+ {*}$lower_widths]}]
set west_area  [column_area [unit_cells $::env(COLUMN_LOWER_WEST_UNITS)] {}]
if {$lower_west < max($column_min, $west_area / $density)} {
  puts [format "Error: the lower tier leaves %.1f um for its west column" $lower_west]
  exit 1
}

# ----------------------------------------------------------------------------
# Placement of the pairs
# ----------------------------------------------------------------------------
set pair_boxes [dict create]
set x $core_x0
for {set i 0} {$i < [llength $upper]} {incr i} {
  set pair [lindex $upper $i]
  set x    [snap [expr {$x + [lindex $upper_widths $i] + $halo_x}] $site_width]
  set box  [place_pair $pair $x $upper_centre [lindex $upper_widths $i]]
  dict set pair_boxes [lindex $pair 0][lindex $pair 1] $box
  set x    [expr {[lindex $box 2] + $halo_x}]
}
puts [format "column after the upper tier %7.2f um" [lindex $upper_widths end]]

set x $core_x0
set before $lower_west
for {set i 0} {$i < [llength $lower]} {incr i} {
  set pair [lindex $lower $i]
  set x    [snap [expr {$x + $before + $halo_x}] $site_width]
  set box  [place_pair $pair $x $lower_centre $before]
  dict set pair_boxes [lindex $pair 0][lindex $pair 1] $box
  set x    [expr {[lindex $box 2] + $halo_x}]
  set before [lindex $lower_widths $i]
}
puts [format "column after the lower tier %7.2f um" [lindex $lower_widths end]]
require_pairs_fit [dict values $pair_boxes]

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
require_legal_macros

# ============================================================================
# Pins
# ============================================================================
require_port_edges

# Ingress lies on the north edge over the west column, which holds the
# FIFO. Egress lies on the south edge at the east end of the lower west
# column, next to relabel 2, in a run as long as its bus. A column narrower
# than its bus gets the bus's own length.
set first_box    [dict get $pair_boxes [lindex $::env(TIER_UPPER_PAIRS) 0]]
set last_box     [dict get $pair_boxes [lindex $::env(TIER_LOWER_PAIRS) 0]]
set ingress_end  [expr {max([lindex $first_box 0] - $halo_x, $core_x0 + 2.0 * $pin_pitch * [llength $ingress_pins])}]
set egress_end   [expr {[lindex $last_box 0] - $halo_x}]
set egress_start [expr {max($core_x0, $egress_end - 2.0 * $pin_pitch * [llength $egress_pins])}]

set_io_pin_constraint -pin_names [bus_order $ingress_pins] -group -order \
  -region [format "top:%.2f-%.2f" $core_x0 $ingress_end]
set_io_pin_constraint -pin_names [bus_order $egress_pins] -group -order \
  -region [format "bottom:%.2f-%.2f" $egress_start $egress_end]

# The clock trunk runs up the west column and splits midway between the
# tiers, so the clock pins lie there.
place_west_pins [expr {($upper_centre + $lower_centre) / 2.0}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $pin_pitch

# ============================================================================
# Loop regions
# ============================================================================
place_loop_regions [dict get $pair_boxes [lindex $::env(TIER_UPPER_PAIRS) 0]] \
                   [dict get $pair_boxes [lindex $::env(TIER_UPPER_PAIRS) 1]] [lindex $upper_widths 0]

# ============================================================================
# Power grid
# ============================================================================
source $::env(FLOW_DIR)/pdn.tcl
require_connected_supplies -floorplanning
write_floorplan
