# ============================================================================
# reset_tree.tcl : synchronized reset trees along the clock trunk
# ============================================================================

# cts.tcl sources this once its tiers and segments exist, before the
# clock tree is built, and the procs of that file are used here.
set reset_limit  $::env(RESET_CLUSTER_SIZE)
set reset_margin [expr {round($::env(RESET_MACRO_MARGIN) * $dbu)}]

proc reset_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Reset sources
# ----------------------------------------------------------------------------

# Every asynchronous reset pin is traced back through buffers to the cell
# that drives it, which must be the test bypass mux of a reset synchronizer.
# The synchronizers' own flops take their reset from a port, and flops
# without a reset have theirs tied off. Both are left as they are.
set reset_roots [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set driver [reset_driver $net]
  set inverted 0
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    incr inverted [expr {![reset_is_buffer $driver]}]
    set net [[input_iterm $driver] getNet]
    set driver [reset_driver $net]
  }
  if {($driver eq "NULL" && [llength [$net getBTerms]]) ||
      ($driver ne "NULL" && [string match "sg13g2_tie*" [[$driver getMaster] getName]])} {
    continue
  }
  if {$inverted} {
    puts "Error: [$inst getName]/RESET_B is reached through inverters"
    exit 1
  }
  if {$driver eq "NULL" || ![string match "*reset*sync.u_bypass" [$driver getName]]} {
    puts "Error: [$inst getName]/RESET_B is not driven by a reset synchronizer"
    exit 1
  }
  dict set reset_roots [$driver getName] $net
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Each buffer that repair put below the root is removed, and its loads join
# the root net.
proc dissolve_buffers {root_net} {
  set removed 0
  while {1} {
    set buffer NULL
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [reset_is_buffer [$iterm getInst]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq "NULL"} {
      return $removed
    }
    set branch [[output_iterm $buffer] getNet]
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    incr removed
  }
}

# A point on a macro or its margin moves to the nearest edge of that margin.
proc free_point {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $::reset_margin}]
    set y0 [expr {[$box yMin] - $::reset_margin}]
    set x1 [expr {[$box xMax] + $::reset_margin}]
    set y1 [expr {[$box yMax] + $::reset_margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc reset_cell {master_name name x y} {
  lassign [free_point $x $y] x y
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  join_region $inst
  lappend ::reset_cells $inst
  return $inst
}

proc reset_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::reset_nets $net
  return $net
}

# A buffer between two nets
proc reset_buffer {master_name name x y input} {
  set inst [reset_cell $master_name ${name}_buffer $x $y]
  set output [reset_net $name]
  [input_iterm $inst] connect $input
  [output_iterm $inst] connect $output
  return $output
}

proc centroid {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Loads are split into count groups of near equal size, each time across
# the axis along which they spread most, so that a group in a channel stays
# on one side of its macros.
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  lassign [centroid $loads] mean_x mean_y
  set spread_x 0.0
  set spread_y 0.0
  foreach load $loads {
    set spread_x [expr {$spread_x + ([lindex $load 1] - $mean_x) ** 2}]
    set spread_y [expr {$spread_y + ([lindex $load 2] - $mean_y) ** 2}]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set first [expr {$count / 2}]
  set size  [expr {int(round(double([llength $loads]) * $first / $count))}]
  return [concat [split_loads [lrange $loads 0 [expr {$size - 1}]] $first] \
                 [split_loads [lrange $loads $size end] [expr {$count - $first}]]]
}

# Loads beyond the cluster size take as many levels of buffers as the size
# requires, each buffer at the centroid of the loads below it.
proc build_branches {net loads prefix} {
  set count [llength $loads]
  if {$count <= $::reset_limit} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return
  }
  set levels 1
  while {$::reset_limit ** $levels < $count} {
    incr levels
  }
  set groups [expr {int(ceil(double($count) / $::reset_limit ** ($levels - 1)))}]
  foreach group [split_loads $loads $groups] {
    set cell [expr {[llength $group] <= $::reset_limit ? $::env(RESET_LEAF_CELL) : $::env(RESET_BRANCH_CELL)}]
    set kind [expr {[llength $group] <= $::reset_limit ? "leaf" : "branch"}]
    lassign [centroid $group] x y
    set branch [reset_buffer $cell ${prefix}_${kind}_[incr ::reset_index] $x $y $net]
    build_branches $branch $group $prefix
  }
}

# ============================================================================
# Trees
# ============================================================================

# The trunk starts beside the synchronizer and runs along the clock trunk's
# line, one buffer a segment, both ways from the synchronizer's segment. Each
# trunk buffer feeds its neighbour away from the synchronizer and the tap of
# its segment, and the tap feeds the segment's loads through the branch and
# leaf levels.
set reset_cells {}
set reset_nets  {}
set reset_index 0
dict for {driver_name root_net} $reset_roots {
  set driver [$block findInst $driver_name]
  set prefix [regsub {^u_(.*)_sync\.u_bypass$} $driver_name {\1}]
  set removed [dissolve_buffers $root_net]

  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $reset_limit} {
    puts [format "reset %-20s %5d loads, drives them directly, %d buffers removed" \
      $prefix [llength $loads] $removed]
    continue
  }

  set loads_of [dict create]
  foreach load $loads {
    dict lappend loads_of [segment_at [lindex $load 1] [lindex $load 2]] $load
    [lindex $load 0] disconnect
  }
  set home  [segment_at {*}[centre $driver]]
  set home_tier [lindex $segments $home 4]
  set first_cell [llength $reset_cells]

  # The driver's tier first, then each other tier from the segment level
  # with the driver, fed from the driver's trunk buffer.
  set trunk_of [dict create]
  set spans {}
  foreach tier [concat [list $home_tier] [lsearch -all -inline -not -exact [lsort -integer -unique [lmap segment $segments {lindex $segment 4}]] $home_tier]] {
    lassign [lindex $tier_bounds $tier] tier_first tier_last
    set entry $home
    if {$tier != $home_tier} {
      set entry [segment_at [lindex [centre $driver] 0] [lindex $tier_bounds $tier 2]]
    }
    set keys {}
    foreach i [dict keys $loads_of] {
      if {$i >= $tier_first && $i <= $tier_last} {
        lappend keys $i
      }
    }
    if {$tier != $home_tier && [llength $keys] == 0} {
      continue
    }
    set first [tcl::mathfunc::min $entry {*}$keys]
    set last  [tcl::mathfunc::max $entry {*}$keys]
    lappend spans "$first to $last from $entry"

    set order [list $entry]
    for {set i [expr {$entry - 1}]} {$i >= $first} {incr i -1} {
      lappend order $i
    }
    for {set i [expr {$entry + 1}]} {$i <= $last} {incr i} {
      lappend order $i
    }
    foreach i $order {
      lassign [lindex $segments $i] kind x0 x1 y
      if {$i == $home} {
        set feed $root_net
        lassign [centre $driver] x y
      } elseif {$i == $entry} {
        set feed [dict get $trunk_of $home]
        set x [expr {($x0 + $x1) / 2}]
      } else {
        set feed [dict get $trunk_of [expr {$i < $entry ? $i + 1 : $i - 1}]]
        set x [expr {($x0 + $x1) / 2}]
      }
      dict set trunk_of $i [reset_buffer $::env(RESET_TRUNK_CELL) ${prefix}_trunk_$i $x $y $feed]
    }
  }

  dict for {i members} $loads_of {
    lassign [lindex $segments $i] kind x0 x1 y
    set tap [reset_buffer $::env(RESET_TAP_CELL) ${prefix}_tap_$i \
               [expr {($x0 + $x1) / 2}] $y [dict get $trunk_of $i]]
    build_branches $tap $members $prefix
  }

  puts [format "reset %-20s %5d loads, segments %s, %d buffers removed, %d placed" \
    $prefix [llength $loads] [join $spans ", "] $removed [expr {[llength $reset_cells] - $first_cell}]]
}

# ----------------------------------------------------------------------------
# Fanout and repair
# ----------------------------------------------------------------------------
foreach net [concat [dict values $reset_roots] $reset_nets] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $reset_limit} {
    puts "Error: reset net [$net getName] drives $loads loads, more than RESET_CLUSTER_SIZE"
    exit 1
  }
}

# The trees are planned, so the repairs of the later stages must neither
# buffer their nets nor resize or remove their buffers.
foreach inst $reset_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat [dict values $reset_roots] $reset_nets] {
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The trees are kept from repair, so their slews are checked here on the
# placement's parasitics, against a target well inside the kit's limit.
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
foreach net [concat [dict values $reset_roots] $reset_nets] {
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "reset trees: %d buffers, worst slew %.3f ns at %s" [llength $reset_cells] $worst_slew $worst_pin]
if {$worst_slew > $::env(RESET_MAX_SLEW)} {
  puts "Error: reset tree slew [format %.3f $worst_slew] ns at $worst_pin exceeds RESET_MAX_SLEW"
  exit 1
}
