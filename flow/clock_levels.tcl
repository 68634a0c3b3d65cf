# ============================================================================
# clock_levels.tcl : clock network cells by role and level
# ============================================================================

proc clock_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm GCLK] ne "NULL"} {
    return gate
  }
  if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master] ||
      [string match "sg13g2_dlygate*" $master]} {
    return buffer
  }
  return sink
}

proc clock_cell_output {inst} {
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [$inst findITerm GCLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Role of a cell in the network, from its name. Cells that the tree builder
# placed count by their height over the sinks: 1 drives registers.
proc clock_cell_role {inst height} {
  set name [$inst getName]
  if {[clock_cell_kind $inst] eq "gate"} {
    return gate
  }
  foreach {pattern role} {
    clock_root_*   trunk
    clock_trunk_*  trunk
    clock_spine_*  trunk
    clock_tap_*    tap
    clock_gate_tap_* tap
    clock_readout_root trunk
    clock_sram_*   sram
    clock_delay_*  delay
    *_split_*      split
  } {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  return "tree_$height"
}

# Every buffer, inverter and gate below the clock ports, with its fanout and
# height over the sinks. Returns a dict: instance -> {clock fanout height}.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set order {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[clock_cell_kind $inst] eq "sink" || [dict exists $cells $inst]} {
            continue
          }
          # A gate is in the network through its clock pin alone.
          if {[clock_cell_kind $inst] eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          set output [clock_cell_output $inst]
          set fanout 0
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal]} {
                incr fanout
              }
            }
          }
          dict set cells $inst [list $port $fanout 0]
          lappend order $inst
        }
      }
      set frontier $next
    }
  }

  # Heights, from the deepest cells up
  foreach inst [lreverse $order] {
    set height 1
    set output [clock_cell_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        set child [$load getInst]
        if {[$load isInputSignal] && [dict exists $cells $child]} {
          set height [expr {max($height, [lindex [dict get $cells $child] 2] + 1)}]
        }
      }
    }
    dict set cells $inst [lreplace [dict get $cells $inst] 2 2 $height]
  }
  return $cells
}

# One row a clock and role: cells, masters, mean fanout and power. power_of
# is a dict from instance name to watts.
proc report_clock_levels {channel ports power_of} {
  set network [clock_network $ports]
  set rows [dict create]
  dict for {inst info} $network {
    lassign $info port fanout height
    set role   [clock_cell_role $inst $height]
    set name   [string map {\\ {}} [$inst getName]]
    set watts  [expr {[dict exists $power_of $name] ? [dict get $power_of $name] : 0.0}]
    set key    [list $port $role]
    set master [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 0 0.0 [dict create]]
    }
    lassign [dict get $rows $key] count loads total masters
    dict incr masters $master
    dict set rows $key [list [incr count] [incr loads $fanout] [expr {$total + $watts}] $masters]
  }

  puts $channel [format "%-12s %-8s %6s %7s %9s  %s" clock role cells fanout power_mw masters]
  set sum 0.0
  foreach key [lsort -index 1 -dictionary [lsort -index 0 [dict keys $rows]]] {
    lassign [dict get $rows $key] count loads total masters
    set mix {}
    foreach master [lsort -dictionary [dict keys $masters]] {
      lappend mix "$master:[dict get $masters $master]"
    }
    puts $channel [format "%-12s %-8s %6d %7.2f %9.3f  %s" {*}$key $count [expr {double($loads) / $count}] \
      [expr {1e3 * $total}] [join $mix " "]]
    set sum [expr {$sum + $total}]
  }
  puts $channel [format "%-21s %6d %7s %9.3f" total [dict size $network] "" [expr {1e3 * $sum}]]
}
