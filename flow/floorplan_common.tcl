# ============================================================================
# floorplan_common.tcl : floorplan steps shared by every outline
# ============================================================================

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set cell_area  [master_area $cells]
set macro_area [master_area $macros]

# ============================================================================
# Outline, tracks and layers
# ============================================================================

proc report_outline {die_width die_height core_width core_height core_rows core_sites} {
  puts [format "outline: die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um, %d rows of %d sites" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_rows $core_sites]
  puts [format "outline: synthesized cells %.0f um2, macros %.0f um2, %.1f%% of the core before scan, tree and repair" \
    $::cell_area $::macro_area [expr {100.0 * ($::cell_area + $::macro_area) / ($core_width * $core_height)}]]
}

# The kit's own tracks miss the cells' pin grid. Metal1 to Metal5 take the
# site width across and a ninth of the row height along, which both meet it.
proc make_block_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::site_width -y_offset 0 -y_pitch [expr {$::row_height / 9.0}]
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ============================================================================
# Recurrence loops
# ============================================================================

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# Logic reached from the given cells, forward from their outputs or backward
# from their data inputs, up to the next registers, macros or ports.
proc logic_cone {start direction} {
  set reached  [dict create]
  set frontier $start
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$direction eq "forward" && ![$iterm isOutputSignal]} {
          continue
        }
        if {$direction eq "backward" && (![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {[dict exists $reached $cell] || ![is_logic $cell]} {
            continue
          }
          dict set reached $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $reached
}

# Macro wrappers are the parents of the macros (u_row_buffer.u_bank0 and so
# on). Their cells are read capture and test compare, which stay at the pins.
proc wrapper_of {inst} {
  set name [plain_name $inst]
  return [string range $name 0 [string last . $name]]
}

set wrappers [lmap inst $macros {wrapper_of $inst}]

proc in_wrapper {name} {
  foreach prefix $::wrappers {
    if {[string match "$prefix*" $name]} {
      return 1
    }
  }
  return 0
}

# A pass's cells are its own named cells outside the wrappers, and all logic
# that lies both after and before its registers, which is the recurrence
# whatever names synthesis gave the gates.
proc loop_cells {unit} {
  set block     [ord::get_db_block]
  set named     {}
  set registers {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock] || ![in_unit $name $unit]} {
      continue
    }
    if {![is_logic $inst]} {
      lappend registers $inst
    }
    if {![in_wrapper $name]} {
      lappend named $inst
    }
  }
  set members [dict create]
  foreach inst $named {
    dict set members $inst 1
  }
  set before [logic_cone $registers backward]
  dict for {inst flag} [logic_cone $registers forward] {
    if {[dict exists $before $inst] && ![in_wrapper [plain_name $inst]]} {
      dict set members $inst 1
    }
  }
  return [dict keys $members]
}

proc find_loops {} {
  global loop_members loop_area
  foreach {loop unit} [list forward $::env(LOOP_FORWARD_UNIT) reverse $::env(LOOP_REVERSE_UNIT) topdown $::env(LOOP_TOPDOWN_UNIT)] {
    set loop_members($loop) [loop_cells $unit]
    set loop_area($loop)    [master_area $loop_members($loop)]
    if {[llength $loop_members($loop)] == 0} {
      puts "Error: no cells found for the $loop loop ($unit)"
      exit 1
    }
    puts [format "loop %-8s %5d cells %9.0f um2" $loop [llength $loop_members($loop)] $loop_area($loop)]
  }
}

set loop_fill   $::env(LOOP_REGION_FILL)
set loop_aspect $::env(LOOP_REGION_ASPECT)

# ============================================================================
# Macro pairs
# ============================================================================

# One pair per memory, in data-flow order. An owner with an instance array
# (u_relabel[0], u_relabel[1]) gives one pair per index.
proc find_pairs {owners} {
  set pairs {}
  foreach owner $owners {
    set indexed [dict create]
    foreach inst $::macros {
      set name [plain_name $inst]
      if {[in_unit $name $owner]} {
        set index ""
        regexp "^[string map {. \\.} $owner]\\\[(\\d+)\\\]" $name -> index
        dict lappend indexed $index $inst
      }
    }
    foreach index [lsort -integer [lmap key [dict keys $indexed] {expr {$key eq "" ? -1 : $key}}]] {
      set key [expr {$index < 0 ? "" : $index}]
      set banks [lsort -command {apply {{x y} {string compare [plain_name $x] [plain_name $y]}}} [dict get $indexed $key]]
      if {[llength $banks] != 2} {
        puts "Error: $owner$key has [llength $banks] macros, a pair needs two"
        exit 1
      }
      lappend pairs [list $owner $key $banks]
    }
  }
  if {[llength $pairs] * 2 != [llength $::macros]} {
    puts "Error: [expr {[llength $::macros] - 2 * [llength $pairs]}] macros belong to no pair in MACRO_PAIRS"
    exit 1
  }
  return $pairs
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc rows_for {area width} {
  return [expr {int(ceil($area / $::loop_fill / $width / $::row_height - 1e-9))}]
}

proc capture_area {banks} {
  set prefixes [lmap bank $banks {wrapper_of $bank}]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        lappend members $inst
        break
      }
    }
  }
  return [master_area $members]
}

# Each channel holds a band of read capture and test registers along both pin
# rows, and the row buffer's channel holds the reverse pass between them. A
# loop region is kept within LOOP_REGION_ASPECT of square.
proc channel_plan {pairs} {
  set reverse_owner [lindex $::env(MACRO_PAIRS) 0]
  set channel_rows [dict create]
  foreach pair $pairs {
    lassign $pair owner index banks
    lassign [macro_size [lindex $banks 0]] width height
    set inner_width [expr {$width - 2.0 * $::halo_x}]
    set capture_rows [rows_for [expr {[capture_area $banks] / 2.0}] $inner_width]
    set loop_rows 0
    if {$owner eq $reverse_owner} {
      set region_height [expr {max($::loop_area(reverse) / $::loop_fill / $inner_width, sqrt($::loop_area(reverse) / $::loop_fill / $::loop_aspect))}]
      set loop_rows [expr {int(ceil($region_height / $::row_height - 1e-9))}]
    }
    set least_rows [expr {int(ceil(($::env(MACRO_CHANNEL_MIN) - 2.0 * $::halo_y) / $::row_height - 1e-9))}]
    set rows [expr {max($least_rows, 2 * $capture_rows + $loop_rows)}]
    dict set channel_rows $owner$index [list $rows $capture_rows $loop_rows]
  }
  return $channel_rows
}

# Height of a pair with its channel, halos included
proc pair_stack {pair} {
  lassign $pair owner index banks
  lassign [macro_size [lindex $banks 0]] width height
  set rows [lindex [dict get $::channel_rows $owner$index] 0]
  return [expr {2.0 * $height + 2.0 * $::halo_y + ($rows + 1) * $::row_height}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

proc unit_cells {units {index ""}} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock] || [in_wrapper $name]} {
      continue
    }
    foreach unit $units {
      if {[in_unit $name $unit $index]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc column_area {cells loop} {
  set members [dict create]
  foreach inst [concat $cells $loop] {
    dict set members $inst 1
  }
  return [master_area [dict keys $members]]
}

# Columns that would fall below their least width are raised to it, and the
# others share what is left by area.
proc share_widths {free_width column_area column_least} {
  set columns [llength $column_area]
  if {$free_width < [expr [join $column_least +]]} {
    puts [format "Error: the pairs leave %.1f um for columns that need %.1f um" $free_width [expr [join $column_least +]]]
    exit 1
  }
  set fixed {}
  while 1 {
    set share_width $free_width
    set share_area  0.0
    for {set i 0} {$i < $columns} {incr i} {
      if {$i in $fixed} {
        set share_width [expr {$share_width - [lindex $column_least $i]}]
      } else {
        set share_area [expr {$share_area + [lindex $column_area $i]}]
      }
    }
    set widths {}
    set raised 0
    for {set i 0} {$i < $columns} {incr i} {
      if {$i in $fixed} {
        lappend widths [lindex $column_least $i]
        continue
      }
      set width [expr {$share_area > 0 ? $share_width * [lindex $column_area $i] / $share_area : $share_width / ($columns - [llength $fixed])}]
      if {$width < [lindex $column_least $i]} {
        lappend fixed $i
        set raised 1
      }
      lappend widths $width
    }
    if {!$raised} {
      return $widths
    }
  }
}

# ----------------------------------------------------------------------------
# Placement of a pair
# ----------------------------------------------------------------------------

# Pins lie on each macro's lower edge. The upper macro stays R0 and the lower
# one is mirrored (MX), so both pin rows face the channel and bit i of both
# banks lies at the same x. The lower macro stands on a row boundary and the
# channel's rows start on the first row clear of its halo, so that the rows
# which cut_rows leaves fill the channel exactly. The pair is centred on
# centre_y with its west edge at x.
proc place_pair {pair x centre_y column_before} {
  lassign $pair owner index banks
  lassign $banks upper lower
  lassign [macro_size $upper] width height
  lassign [dict get $::channel_rows $owner$index] rows capture_rows loop_rows
  set stack   [pair_stack $pair]
  set lower_y [expr {$::core_y0 + [snap_down [expr {$centre_y - $stack / 2.0 - $::core_y0}] $::row_height]}]
  set rows_y  [expr {$::core_y0 + [snap_up [expr {$lower_y + $height + $::halo_y - $::core_y0}] $::row_height]}]
  set upper_y [expr {$rows_y + $rows * $::row_height + $::halo_y}]
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set box [list [expr {double([$lower_box xMin]) / $::dbu}] [expr {double([$lower_box yMin]) / $::dbu}] \
                [expr {double([$upper_box xMax]) / $::dbu}] [expr {double([$upper_box yMax]) / $::dbu}] \
                $rows_y $rows $capture_rows $loop_rows]
  puts [format "pair %-14s x %8.2f to %8.2f  y %7.2f to %7.2f  channel %6.2f um (%d rows)  column before %7.2f um" \
    $owner$index [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3] \
    [expr {$upper_y - $lower_y - $height}] $rows $column_before]
  return $box
}

proc require_pairs_fit {pair_boxes} {
  foreach box $pair_boxes {
    if {[lindex $box 1] - $::halo_y < $::core_y0 || [lindex $box 3] + $::halo_y > $::core_y1} {
      puts "Error: the macro pairs do not fit the core height"
      exit 1
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc require_port_edges {} {
  set ::ingress_pins [port_names $::env(IO_INGRESS_PINS)]
  set ::egress_pins  [port_names $::env(IO_EGRESS_PINS)]
  set ::west_pins    [port_names $::env(IO_WEST_PINS)]
  foreach name [port_names *] {
    if {$name ni $::ingress_pins && $name ni $::egress_pins && $name ni $::west_pins} {
      puts "Error: port $name has no edge in IO_INGRESS_PINS, IO_EGRESS_PINS or IO_WEST_PINS"
      exit 1
    }
  }
}

# Both neighbours abut, so each bus keeps its bit order from west to east
# and the neighbour can wire straight across.
proc bus_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name 0 $name]
    }
  }
  set keyed [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

set pin_pitch $::env(IO_MIN_DISTANCE)

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# West pins take every fifth Metal3 track, which keeps them IO_MIN_DISTANCE
# apart. Each interface is one run of pins from south to north, with one free
# slot between runs.
set west_track [expr {$row_height / 9.0}]
set west_step  [expr {ceil($pin_pitch / $west_track - 1e-9) * $west_track}]
set west_x     [expr {$::env(IO_WEST_DEPTH) / 2.0}]

proc place_west_run {names first_y} {
  set y $first_y
  foreach name $names {
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $::west_x $y] \
      -pin_size [list $::env(IO_WEST_DEPTH) $::env(IO_WEST_WIDTH)]
    set y [expr {$y + $::west_step}]
  }
  return $y
}

proc west_run_start {centre count} {
  return [snap [expr {$centre - ($count - 1) * $::west_step / 2.0}] $::west_track]
}

# Clocks and resets lie at the root of the clock tree, so core_clk enters
# level with clock_y. The SRAM test pins follow above them and the test
# pins below. Scan ports wait one pair in each eighth of the core height,
# until stitching moves each pair to its chain's ends.
proc place_west_pins {clock_y} {
  set clock_run    $::env(IO_CLOCK_PINS)
  set clock_first  [expr {[snap $clock_y $::west_track] - [lsearch $clock_run core_clk] * $::west_step}]
  set clock_end    [place_west_run $clock_run $clock_first]

  set memtest_run  [bus_order [port_names $::env(IO_MEMTEST_PINS)]]
  place_west_run $memtest_run [expr {$clock_end + $::west_step}]

  set test_run     [port_names $::env(IO_TEST_PINS)]
  place_west_run $test_run [expr {$clock_first - ($::env(IO_TEST_GAP) + [llength $test_run]) * $::west_step}]

  set scan_runs {}
  foreach name [bus_order [port_names scan_in*]] {
    regexp {\[(\d+)\]} $name -> index
    lappend scan_runs [list "scan_out\[$index\]" $name]
  }
  set band [expr {$::core_height / [llength $scan_runs]}]
  for {set i 0} {$i < [llength $scan_runs]} {incr i} {
    place_west_run [lindex $scan_runs $i] [west_run_start [expr {$::core_y0 + ($i + 0.5) * $band}] 2]
  }

  foreach name $::west_pins {
    if {[llength [[$::block findBTerm $name] getBPins]] == 0} {
      puts "Error: west pin $name belongs to no run"
      exit 1
    }
  }
}

# ============================================================================
# Loop regions
# ============================================================================

# An analytical placer pulls each cell toward the centre of the pins that it
# connects to (HeAP FPGA placement, The algorithm; Glossary and cheat sheet,
# SimPL in ten lines). The row buffer's pins span its whole width, so a loop
# left free is drawn out along the channel and its one-cycle path stretches.
# Each loop is fenced in an exclusive region next to its data, which keeps
# other cells out and its fill at LOOP_REGION_FILL.
proc make_region {name box members} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set fill [expr {[master_area $members] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "region %-14s %8.2f %7.2f %8.2f %7.2f  %5d cells, %.0f%% full" $name $x0 $y0 $x1 $y1 [llength $members] [expr {100 * $fill}]]
}

# The three loops take the same places beside the row buffer and top-down
# pairs in every outline. rb_box and td_box are their pair boxes, and
# west_width the width of the column west of the row buffer.
proc place_loop_regions {rb_box td_box west_width} {
  global loop_area loop_members loop_fill row_height site_width halo_x core_y0
  lassign $rb_box rb_x0 rb_y0 rb_x1 rb_y1 rb_rows_y rb_rows rb_capture_rows rb_loop_rows
  lassign $td_box td_x0 td_y0 td_x1 td_y1 td_rows_y td_rows
  set rb_centre [expr {$rb_rows_y + $rb_rows * $row_height / 2.0}]
  set td_centre [expr {$td_rows_y + $td_rows * $row_height / 2.0}]

  # Forward pass: west of the row buffer, level with its channel
  set width [snap_up [expr {min(sqrt($loop_area(forward) / $loop_fill), $west_width)}] $site_width]
  set rows  [rows_for $loop_area(forward) $width]
  set x1    [snap_down [expr {$rb_x0 - $halo_x}] $site_width]
  set y0    [expr {$core_y0 + [snap [expr {$rb_centre - $rows * $row_height / 2.0 - $core_y0}] $row_height]}]
  make_region forward_loop [list [expr {$x1 - $width}] $y0 $x1 [expr {$y0 + $rows * $row_height}]] $loop_members(forward)

  # Reverse pass: the row buffer's channel, between the bands of read
  # capture registers along both pin rows, in the middle of the pair
  set spare [expr {$rb_rows - 2 * $rb_capture_rows - $rb_loop_rows}]
  set y0    [expr {$rb_rows_y + ($rb_capture_rows + $spare / 2) * $row_height}]
  set y1    [expr {$y0 + $rb_loop_rows * $row_height}]
  set width [snap_up [expr {$loop_area(reverse) / $loop_fill / ($y1 - $y0)}] $site_width]
  set x0    [snap [expr {($rb_x0 + $rb_x1 - $width) / 2.0}] $site_width]
  make_region reverse_loop [list $x0 $y0 [expr {$x0 + $width}] $y1] $loop_members(reverse)

  # Top-down pass: the column between the row buffer and the top-down pair,
  # on the top-down side and level with its channel
  set x1    [snap_down [expr {$td_x0 - $halo_x}] $site_width]
  set x0    [snap_up [expr {max($rb_x1 + $halo_x, $x1 - sqrt($loop_area(topdown) / $loop_fill))}] $site_width]
  set rows  [rows_for $loop_area(topdown) [expr {$x1 - $x0}]]
  set y0    [expr {$core_y0 + [snap [expr {$td_centre - $rows * $row_height / 2.0 - $core_y0}] $row_height]}]
  make_region topdown_loop [list $x0 $y0 $x1 [expr {$y0 + $rows * $row_height}]] $loop_members(topdown)
}

# ============================================================================
# Power grid and result
# ============================================================================

proc write_floorplan {} {
  set result $::env(RESULTS_DIR)/$::env(DESIGN_NAME).floorplan
  write_db  $result.odb
  write_def $result.def
}
