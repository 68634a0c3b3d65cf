# ============================================================================
# clock_clusters.tcl : leaf trees of at most eight loads a net
# ============================================================================

# Splits points {item x y} into count groups of about equal size, each cut
# across the wider side of its box, so that every group is compact.
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first  [expr {$count / 2}]
  set cut    [expr {int(round(double([llength $points]) * $first / $count))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc point_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Input capacitance of a pin in fF, from the slow corner's Liberty
proc pin_load {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_loads($key)]} {
    set ::pin_loads($key) [expr {1000.0 * [get_property [lindex [get_lib_pins */$key] 0] capacitance]}]
  }
  return $::pin_loads($key)
}

# Load of a group in fF: its pins, and its wire as half the box's perimeter
proc group_load {points} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [point_box $points] x0 y0 x1 y1
  set pins 0.0
  foreach point $points {
    set pins [expr {$pins + [pin_load [lindex $point 0]]}]
  }
  return [expr {$pins + $::env(CTS_WIRE_LOAD) * ($x1 - $x0 + $y1 - $y0) / $dbu}]
}

# The smallest driver that CTS_CLUSTER_CELLS allows a load
proc cluster_cell {load} {
  foreach {limit cell} $::env(CTS_CLUSTER_CELLS) {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

# The loads of net are grouped by eight at most, each group under a buffer
# at its centre, and the buffers again, until the net itself has eight
# loads or fewer. Every load ends at the same depth. A clock gate drives at
# most CTS_GATE_LOAD (fF), since its own drive is weak.
proc build_cluster_tree {net prefix} {
  set fanout $::env(CTS_CLUSTER_SIZE)
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $iterm $x $y]
    }
  }
  set level 0
  set cells 0
  set gated [is_clock_gate [driver_of $net]]
  while {[llength $points] > $fanout || ($gated && [llength $points] > 1 && [group_load $points] > $::env(CTS_GATE_LOAD))} {
    incr level
    set count [expr {int(ceil(double([llength $points]) / $fanout))}]
    if {[llength $points] <= $fanout} {
      set count 1
    }
    set groups [split_points $points $count]
    set points {}
    set index 0
    foreach group $groups {
      lassign [point_box $group] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set name ${prefix}_${level}_[incr index]
      set cell [new_clock_cell [cluster_cell [group_load $group]] clock_leaf_buffer_$name $x $y]
      set branch [new_clock_net clock_leaf_net_$name]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [input_iterm $cell] connect $net
      [output_iterm $cell] connect $branch
      lappend points [list [input_iterm $cell] $x $y]
      incr cells
    }
  }
  return [list $level $cells]
}

# Buffers of one tree level differ in load, so their registers arrive up
# to 100 ps apart. Level by level from the top, each buffer is sized from
# CTS_LEAF_CELLS to bring the registers behind it closest to the median of
# its level in that tree, on whatever parasitics the caller has loaded.
proc even_leaf_arrivals {roots} {
  set resized 0
  foreach root $roots {
    lassign $root kind segment iterm clock
    if {$kind eq "sram"} {
      continue
    }
    set levels [dict create]
    set frontier [list [$iterm getInst]]
    while {[llength $frontier]} {
      set next {}
      foreach inst $frontier {
        set out [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [output_iterm $inst]}]
        foreach load [[$out getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [regexp {^clock_leaf_buffer_\d+_(\d+)_\d+$} [$cell getName] -> level]} {
            dict lappend levels $level $cell
            lappend next $cell
          }
        }
      }
      set frontier $next
    }
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
      set cells [dict get $levels $level]
      if {[llength $cells] < 2} {
        continue
      }
      set sinks_of [dict create]
      foreach cell $cells {
        dict set sinks_of $cell [tree_sinks [input_iterm $cell]]
      }
      set means [lsort -real [lmap cell $cells {mean_arrival [dict get $sinks_of $cell]}]]
      set target [lindex $means [expr {[llength $means] / 2}]]
      foreach cell $cells {
        set sinks [dict get $sinks_of $cell]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        set best {}
        foreach master $::env(CTS_LEAF_CELLS) {
          $cell swapMaster [[ord::get_db] findMaster $master]
          set error [expr {abs([mean_arrival $sinks] - $target)}]
          if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $master $error]
          }
        }
        if {[[$cell getMaster] getName] ne [lindex $best 0]} {
          $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        }
        $cell setDoNotTouch $kept
        incr resized
      }
    }
  }
  puts "tree buffers sized toward their level's median: $resized"
}

# Roots of a built tree: the leaf taps and the clock gates
proc tree_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_buffer_* [$inst getName]]} {
      lappend roots [list registers {} [input_iterm $inst] {}]
    } elseif {[is_clock_gate $inst]} {
      lappend roots [list gate {} [$inst findITerm CLK] {}]
    }
  }
  return $roots
}

# The clock port behind a pin, through buffers and clock gates
proc tree_clock {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set iterm [expr {[is_clock_gate $driver] ? [$driver findITerm CLK] : [input_iterm $driver]}]
  }
}

# After routing, a leaf whose registers lie far apart drives a long net, and
# they arrive late however its buffer is sized. A leaf whose box has a half
# perimeter over CTS_LEAF_SPLIT (um), whose latest register arrives more than
# CTS_LATE_LEAF (ns) after the mean of its clock's registers and whose driver
# has a load to spare is cut in two: the leaf buffer moves to the centre of
# one half and a copy of it takes the other. Leaves that are not late stay
# whole, since a split leaf's registers come early.
proc split_wide_leaves {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CTS_LEAF_SPLIT) * $dbu}]

  set leaves {}
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clock_leaf_buffer_(\d+)_1_\d+$} [$inst getName] -> prefix]} {
      continue
    }
    set clock [tree_clock [input_iterm $inst]]
    set points {}
    set late 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
        set time [arrival $iterm]
        set late [expr {max($late, $time)}]
        dict incr sums $clock,count
        if {![dict exists $sums $clock,total]} {
          dict set sums $clock,total 0.0
        }
        dict set sums $clock,total [expr {[dict get $sums $clock,total] + $time}]
      }
    }
    lappend leaves [list $inst $prefix $clock $points $late]
  }

  set split 0
  foreach leaf $leaves {
    lassign $leaf inst prefix clock points late
    set mean [expr {[dict get $sums $clock,total] / [dict get $sums $clock,count]}]
    lassign [point_box $points] x0 y0 x1 y1
    set feed [[input_iterm $inst] getNet]
    set loads [llength [lsearch -all -inline [lmap iterm [$feed getITerms] {$iterm isInputSignal}] 1]]
    if {[llength $points] < 2 || $x1 - $x0 + $y1 - $y0 <= $limit || $late - $mean <= $::env(CTS_LATE_LEAF) ||
        $loads >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }

    set index 0
    foreach other [$block getInsts] {
      if {[regexp "^clock_leaf_buffer_${prefix}_1_(\\d+)\$" [$other getName] -> number]} {
        set index [expr {max($index, $number)}]
      }
    }
    lassign [split_points $points 2] first second
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lassign [point_box $first] fx0 fy0 fx1 fy1
    set master [$inst getMaster]
    $inst setLocation [expr {($fx0 + $fx1 - [$master getWidth]) / 2}] [expr {($fy0 + $fy1 - [$master getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    lassign [point_box $second] sx0 sy0 sx1 sy1
    set name ${prefix}_1_[incr index]
    set copy [new_clock_cell [$master getName] clock_leaf_buffer_$name [expr {($sx0 + $sx1) / 2}] [expr {($sy0 + $sy1) / 2}]]
    set branch [new_clock_net clock_leaf_net_$name]
    foreach point $second {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [input_iterm $copy] connect $feed
    [output_iterm $copy] connect $branch
    $inst setDoNotTouch $kept
    $copy setDoNotTouch $kept
    puts [format "split %-32s %3d loads over %6.1f um, %5.3f ns after the mean, into %d and %d" [$inst getName] \
      [llength $points] [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] [expr {$late - $mean}] [llength $first] [llength $second]]
    incr split
  }
  puts "wide late leaves split: $split"
}
