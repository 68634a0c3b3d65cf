# ============================================================================
# spares.tcl : spare cell islands for metal-only changes
# ============================================================================

# Sourced by place.tcl once the logic is legal and before the clock tree.
# Islands are chosen so that every standard cell lies within SPARE_RADIUS of
# one (Samphire-PUE Specification, section 10). Each island holds one cell of
# every type in SPARE_CELLS, inputs tied low, outputs open. Cells are named
# spare_<island>_<type>, so a later script finds them by island and type.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]
set spare_db    [ord::get_db]

set spare_bin    $::env(SPARE_GRID)
set spare_reach  [expr {$::env(SPARE_RADIUS) - $::env(SPARE_MARGIN)}]
set spare_x0     [expr {[$spare_core xMin] / double($spare_dbu)}]
set spare_y0     [expr {[$spare_core yMin] / double($spare_dbu)}]
set spare_x1     [expr {[$spare_core xMax] / double($spare_dbu)}]
set spare_y1     [expr {[$spare_core yMax] / double($spare_dbu)}]
set spare_bins_x [expr {int(ceil(($spare_x1 - $spare_x0) / $spare_bin))}]
set spare_bins_y [expr {int(ceil(($spare_y1 - $spare_y0) / $spare_bin))}]

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {fill|decap|tap|antenna} [$master getName]]}]
}

# Unit logic is what synthesis wrote: cells named by their unit, and the
# top level's own. The flow's buffer trees (scan enable, clock, resets)
# need no islands of their own.
proc spare_is_unit_logic {inst} {
  return [expr {[spare_is_logic $inst] && [regexp {^(u_|_[0-9]+_$)} [plain_name $inst]]}]
}

# ----------------------------------------------------------------------------
# Logic cells by bin
# ----------------------------------------------------------------------------
array unset spare_count
array unset spare_cells_in
array unset spare_cover_count
set spare_cells 0
foreach inst [$spare_block getInsts] {
  if {![spare_is_unit_logic $inst]} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu - $spare_x0) / $spare_bin}]
  set j [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu - $spare_y0) / $spare_bin}]
  incr spare_count($i,$j)
  set spare_cells_in($i,$j) 1
  incr spare_cells
}

# ----------------------------------------------------------------------------
# Candidate centres
# ----------------------------------------------------------------------------

# A candidate is a bin centre whose island clears every macro's halo and the
# core edge. A bin counts as covered by a candidate only when its farthest
# corner lies within the reach, so every cell in it is within the radius
# once the island's own spread (SPARE_MARGIN) is allowed for.
set spare_keepout {}
lassign $::env(MACRO_PLACE_HALO) spare_halo_x spare_halo_y
set spare_clear [expr {$::env(SPARE_MARGIN) / 2.0}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keepout [list \
      [expr {[$box xMin] / double($spare_dbu) - $spare_halo_x - $spare_clear}] \
      [expr {[$box yMin] / double($spare_dbu) - $spare_halo_y - $spare_clear}] \
      [expr {[$box xMax] / double($spare_dbu) + $spare_halo_x + $spare_clear}] \
      [expr {[$box yMax] / double($spare_dbu) + $spare_halo_y + $spare_clear}]]
  }
}

set spare_candidates {}
for {set i 0} {$i < $spare_bins_x} {incr i} {
  for {set j 0} {$j < $spare_bins_y} {incr j} {
    set x [expr {$spare_x0 + ($i + 0.5) * $spare_bin}]
    set y [expr {$spare_y0 + ($j + 0.5) * $spare_bin}]
    if {$x < $spare_x0 + $spare_clear || $x > $spare_x1 - $spare_clear ||
        $y < $spare_y0 + $spare_clear || $y > $spare_y1 - $spare_clear} {
      continue
    }
    set free 1
    foreach box $spare_keepout {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend spare_candidates [list $i $j]
    }
  }
}

set spare_offsets {}
set spare_span [expr {int(ceil($spare_reach / $spare_bin))}]
for {set di [expr {-$spare_span}]} {$di <= $spare_span} {incr di} {
  for {set dj [expr {-$spare_span}]} {$dj <= $spare_span} {incr dj} {
    set dx [expr {(abs($di) + 0.5) * $spare_bin}]
    set dy [expr {(abs($dj) + 0.5) * $spare_bin}]
    if {hypot($dx, $dy) <= $spare_reach} {
      lappend spare_offsets [list $di $dj]
    }
  }
}

proc spare_gain {i j} {
  set gain 0
  foreach offset $::spare_offsets {
    lassign $offset di dj
    set key [expr {$i + $di}],[expr {$j + $dj}]
    if {[info exists ::spare_count($key)]} {
      incr gain $::spare_count($key)
    }
  }
  return $gain
}

# ----------------------------------------------------------------------------
# Greedy cover
# ----------------------------------------------------------------------------

# Each round takes the candidate that covers the most uncovered cells. Only
# candidates near the last choice can change their gain.
array unset spare_gains
foreach candidate $spare_candidates {
  set spare_gains([join $candidate ,]) [spare_gain {*}$candidate]
}
set spare_islands {}
set spare_left $spare_cells
while {$spare_left > 0} {
  set best ""
  set best_gain 0
  foreach candidate $spare_candidates {
    set gain $spare_gains([join $candidate ,])
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    puts "Error: spares: $spare_left cells lie beyond the reach of every candidate island"
    exit 1
  }
  lassign $best bi bj
  foreach offset $spare_offsets {
    lassign $offset di dj
    set key [expr {$bi + $di}],[expr {$bj + $dj}]
    if {[info exists spare_count($key)]} {
      incr spare_left [expr {-$spare_count($key)}]
      unset spare_count($key)
    }
  }
  lappend spare_islands $best
  puts "spares: island [llength $spare_islands] at bin $best covers $best_gain cells"
  foreach candidate $spare_candidates {
    lassign $candidate i j
    if {abs($i - $bi) <= 2 * $spare_span && abs($j - $bj) <= 2 * $spare_span} {
      set spare_gains($i,$j) [spare_gain $i $j]
    }
  }
}

# An early choice can end up covering nothing that later ones miss. Such
# islands are dropped, the last chosen first.
proc spare_covers {island} {
  lassign $island i j
  set bins {}
  foreach offset $::spare_offsets {
    lassign $offset di dj
    set key [expr {$i + $di}],[expr {$j + $dj}]
    if {[info exists ::spare_cells_in($key)]} {
      lappend bins $key
    }
  }
  return $bins
}

foreach island $spare_islands {
  foreach key [spare_covers $island] {
    incr spare_cover_count($key)
  }
}
foreach island [lreverse $spare_islands] {
  set needed 0
  foreach key [spare_covers $island] {
    if {$spare_cover_count($key) == 1} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach key [spare_covers $island] {
      incr spare_cover_count($key) -1
    }
    set spare_islands [lsearch -all -inline -not -exact $spare_islands $island]
    puts "spares: island at bin $island dropped, the others cover its cells"
  }
}

# An island whose own bins a neighbour could take over, moved to a new
# centre that still covers the neighbour's own bins, is removed too. The
# greedy order leaves such pairs where islands meet.
foreach candidate $spare_candidates {
  set spare_free([join $candidate ,]) 1
}
foreach offset $spare_offsets {
  set spare_in_reach([join $offset ,]) 1
}

proc spare_own {island {without ""}} {
  set own {}
  set gone {}
  if {$without ne ""} {
    set gone [spare_covers $without]
  }
  foreach key [spare_covers $island] {
    set count $::spare_cover_count($key)
    if {$key in $gone} {
      incr count -1
    }
    if {$count == 1} {
      lappend own $key
    }
  }
  return $own
}

proc spare_centre_for {bins} {
  lassign [split [lindex $bins 0] ,] i0 j0
  foreach offset $::spare_offsets {
    lassign $offset di dj
    set i [expr {$i0 + $di}]
    set j [expr {$j0 + $dj}]
    if {![info exists ::spare_free($i,$j)]} {
      continue
    }
    set fits 1
    foreach key $bins {
      lassign [split $key ,] bi bj
      if {![info exists ::spare_in_reach([expr {$bi - $i}],[expr {$bj - $j}])]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return [list $i $j]
    }
  }
  return ""
}

set spare_improved 1
while {$spare_improved} {
  set spare_improved 0
  foreach island $spare_islands {
    set orphans [spare_own $island]
    lassign $island ki kj
    foreach other $spare_islands {
      lassign $other oi oj
      if {$other eq $island || abs($oi - $ki) > 2 * $spare_span || abs($oj - $kj) > 2 * $spare_span} {
        continue
      }
      set centre [spare_centre_for [lsort -unique [concat $orphans [spare_own $other $island]]]]
      if {$centre eq ""} {
        continue
      }
      foreach key [spare_covers $island] {
        incr spare_cover_count($key) -1
      }
      foreach key [spare_covers $other] {
        incr spare_cover_count($key) -1
      }
      foreach key [spare_covers $centre] {
        incr spare_cover_count($key)
      }
      set kept {}
      foreach entry $spare_islands {
        if {$entry eq $other} {
          lappend kept $centre
        } elseif {$entry ne $island} {
          lappend kept $entry
        }
      }
      set spare_islands $kept
      puts "spares: island at bin $island removed, the one at bin $other moves to bin $centre"
      set spare_improved 1
      break
    }
    if {$spare_improved} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Island cells
# ----------------------------------------------------------------------------

# The flop joins the clock of the register nearest its island, through no
# gate, so that a change that uses it adds no sink to the tree. Its reset is
# tied active, which holds its output at 0.
set spare_registers {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_registers $inst
  }
}

proc spare_clock_net {x y} {
  set best ""
  set best_distance 1e30
  foreach inst $::spare_registers {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix / double($::spare_dbu) - $x) + abs($iy / double($::spare_dbu) - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[$best findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
    set net [$source getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    puts "Error: spares: no clock port found behind [$best getName]"
    exit 1
  }
  return $net
}

proc spare_region {x y} {
  foreach region [$::spare_block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $::spare_dbu > [$box xMin] && $x * $::spare_dbu < [$box xMax] &&
          $y * $::spare_dbu > [$box yMin] && $y * $::spare_dbu < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}

set spare_row_height [expr {[[[lindex [$spare_block getRows] 0] getSite] getHeight] / double($spare_dbu)}]
set spare_masters $::env(SPARE_CELLS)
set spare_tie [$spare_db findMaster $::env(SPARE_TIE_CELL)]
set spare_tie_output [lindex [lmap mterm [$spare_tie getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
set spare_created {}
set spare_index 0
foreach island $spare_islands {
  lassign $island i j
  set cx [expr {$spare_x0 + ($i + 0.5) * $spare_bin}]
  set cy [expr {$spare_y0 + ($j + 0.5) * $spare_bin}]
  set name [format "spare_%02d" $spare_index]
  set group [spare_region $cx $cy]
  set clock_net [spare_clock_net $cx $cy]

  # Three rows around the centre, the flop on the middle one
  set rows [list {} {} {}]
  set widths {0 0 0}
  foreach master_name $spare_masters {
    set master [$spare_db findMaster $master_name]
    set row [expr {[$master isSequential] ? 1 : ([lindex $widths 0] <= [lindex $widths 2] ? 0 : 2)}]
    lset rows $row [concat [lindex $rows $row] [list $master]]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth] / double($spare_dbu)}]
  }

  set inputs {}
  for {set row 0} {$row < 3} {incr row} {
    set x [expr {$cx - [lindex $widths $row] / 2.0}]
    set y [expr {$cy + ($row - 1) * $spare_row_height}]
    foreach master [lindex $rows $row] {
      set type [string map {sg13g2_ {}} [$master getName]]
      set inst [odb::dbInst_create $spare_block $master ${name}_$type]
      $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}]
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      set x [expr {$x + [$master getWidth] / double($spare_dbu)}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
      lappend spare_created $inst
    }
  }

  # Tie cells, SPARE_TIE_FANOUT inputs each
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
    set tie [odb::dbInst_create $spare_block $spare_tie ${name}_tie_$tie_index]
    $tie setLocation [expr {round(($cx + [lindex $widths 1] / 2.0 + 2.0 * $tie_index) * $spare_dbu)}] \
                     [expr {round($cy * $spare_dbu)}]
    $tie setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $tie
    }
    set net [odb::dbNet_create $spare_block ${name}_low_$tie_index]
    [$tie findITerm $spare_tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
      $iterm connect $net
    }
    lappend spare_created $tie
    incr tie_index
  }
  incr spare_index
}

# ----------------------------------------------------------------------------
# Legalization and fixing
# ----------------------------------------------------------------------------

# The islands are legalized with the rest, then fixed, so that no later
# stage moves them. The tree builder needs the flops free of dont_touch;
# every other spare cell and tie net is kept from repair and removal.
global_connect
detailed_placement
foreach inst $spare_created {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts [format "spares: %d islands, %d cells (%.2f%% of %d logic cells), reach %.0f um in %.0f um bins" \
  [llength $spare_islands] [llength $spare_created] \
  [expr {100.0 * [llength $spare_created] / $spare_cells}] $spare_cells $spare_reach $spare_bin]
