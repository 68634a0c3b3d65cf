# ============================================================================
# clock_segments.tcl : tiers and segments of the clock and reset trunks
# ============================================================================

# The macro pairs split the core into tiers, rows of pairs whose extents
# overlap in height, and each tier into logic columns and pair channels
# along x. Each column and channel is one segment of the clock trunk, with
# its own leaf tree, and of each reset trunk. A tier's trunk runs along the
# middle of its pairs. With one tier it runs along the core's middle, where
# the base's released masks have it. Tiers are listed from north to south.
set core [$block getCoreArea]

set pair_extents [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0  [$box xMin]
    if {[dict exists $pair_extents $x0]} {
      lassign [dict get $pair_extents $x0] x1 y0 y1
      dict set pair_extents $x0 [list [expr {max($x1, [$box xMax])}] [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set pair_extents $x0 [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

set tier_pairs {}
dict for {x0 extent} $pair_extents {
  lassign $extent x1 y0 y1
  lappend tier_pairs [list $x0 $x1 $y0 $y1]
}
set tiers {}
foreach pair [lsort -integer -decreasing -index 3 $tier_pairs] {
  lassign $pair x0 x1 y0 y1
  set last [lindex $tiers end]
  if {[llength $last] && $y1 > [lindex $last 0]} {
    lassign $last low high spans
    set tiers [lreplace $tiers end end [list [expr {min($low, $y0)}] $high [concat $spans [list [list $x0 $x1]]]]]
  } else {
    lappend tiers [list $y0 $y1 [list [list $x0 $x1]]]
  }
}

set segments {}
set tier_of_segment {}
set tier_bounds {}
for {set t 0} {$t < [llength $tiers]} {incr t} {
  lassign [lindex $tiers $t] low high spans
  if {[llength $tiers] == 1} {
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  } else {
    set y [expr {($low + $high) / 2}]
  }
  set first [llength $segments]
  set x [$core xMin]
  foreach span [lsort -unique -integer -index 0 $spans] {
    lassign $span x0 x1
    lappend segments [list column $x $x0 $y $t]
    lappend segments [list channel $x0 $x1 $y $t]
    set x $x1
  }
  lappend segments [list column $x [$core xMax] $y $t]
  lappend tier_bounds [list $first [expr {[llength $segments] - 1}] $y $low $high]
}
set spine_y [lindex $tier_bounds 0 2]

# The tier of a point is the one whose pairs it lies closest to in height
proc tier_at {y} {
  set best 0
  set best_distance ""
  for {set t 0} {$t < [llength $::tier_bounds]} {incr t} {
    lassign [lindex $::tier_bounds $t] first last spine low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $t
      set best_distance $distance
    }
  }
  return $best
}

proc segment_at {x y} {
  lassign [lindex $::tier_bounds [tier_at $y]] first last
  for {set i $first} {$i < $last} {incr i} {
    if {$x < [lindex $::segments $i 2]} {
      return $i
    }
  }
  return $last
}

puts "clock segments: [llength $segments] in [llength $tiers] tiers"
