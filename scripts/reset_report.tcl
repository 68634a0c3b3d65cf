# ============================================================================
# reset_report.tcl : reset tree structure and recovery slack by segment
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set corner $::env(REPORT_CORNER)
set fresh [expr {![file exists $::env(REPORT_OUT)]}]
set out [open $::env(REPORT_OUT) a]
if {$fresh} {
  puts $out "Reset trees of the routed layout, by segment of the clock trunk (its columns and"
  puts $out "channels, numbered west to east, tier by tier from the north). Recovery is timed"
  puts $out "at the slow corner and removal at the fast one, in the functional mode, on the"
  puts $out "layout's extracted parasitics."
  puts $out ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc x_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc y_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_segments.tcl

# ----------------------------------------------------------------------------
# Reset roots
# ----------------------------------------------------------------------------

# Every RESET_B pin is traced back through buffers. A root that is a reset
# synchronizer's bypass mux starts a tree, and ports and tie cells are left.
set roots [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set driver [driver_of $net]
  }
  if {$driver ne "NULL" && [string match "*reset*sync.u_bypass" [$driver getName]]} {
    dict set roots [$driver getName] $net
  }
}
if {[dict size $roots] == 0} {
  puts "Error: no reset synchronizer drives a RESET_B pin"
  exit 1
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Levels count the buffers between the synchronizer and a load. Level 0 is
# the net of the synchronizer's own output.
proc walk {root_net} {
  set levels {}
  set depth_of [dict create]
  set frontier [list $root_net]
  set level 0
  while {[llength $frontier]} {
    set next {}
    set widest 0
    set buffers 0
    foreach net $frontier {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [output_net $inst]
          incr buffers
        } else {
          dict set depth_of $iterm $level
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    lappend levels [list $level [llength $frontier] $widest $buffers]
    set frontier $next
    incr level
  }
  return [list $levels $depth_of]
}

# ----------------------------------------------------------------------------
# Slack of each load
# ----------------------------------------------------------------------------
proc load_slacks {iterms min_max} {
  set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
  set slack_of [dict create]
  foreach path [find_timing_paths -path_delay $min_max -to $pins -group_path_count [llength $pins] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slack_of [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slack_of
}

set check [expr {$corner eq "slow" ? "recovery" : "removal"}]
set min_max [expr {$corner eq "slow" ? "max" : "min"}]

dict for {driver_name root_net} $roots {
  lassign [walk $root_net] levels depth_of
  set loads [dict keys $depth_of]
  set depths [lsort -integer -unique [dict values $depth_of]]
  set buffers [tcl::mathop::+ {*}[lmap level $levels {lindex $level 3}]]
  set widest [tcl::mathfunc::max {*}[lmap level $levels {lindex $level 2}]]

  puts $out [format "%s  %s corner  %s" $driver_name $corner $check]
  puts $out [format "  loads %d  buffers %d  depth %d to %d  most loads on a net %d" \
    [llength $loads] $buffers [lindex $depths 0] [lindex $depths end] $widest]
  puts $out [format "  %-6s %6s %10s %8s" level nets most_loads buffers]
  foreach level $levels {
    puts $out [format "  %-6d %6d %10d %8d" {*}$level]
  }

  set slack_of [load_slacks $loads $min_max]
  set worst [dict create]
  foreach iterm $loads {
    set name [get_full_name [sta::db_to_sta_pin $iterm]]
    if {![dict exists $slack_of $name]} {
      puts "Error: no $check check reaches $name"
      exit 1
    }
    set segment [segment_at [x_of [$iterm getInst]] [y_of [$iterm getInst]]]
    set slack [dict get $slack_of $name]
    if {![dict exists $worst $segment] || $slack < [lindex [dict get $worst $segment] 0]} {
      dict set worst $segment [list $slack $name [dict get $depth_of $iterm]]
    }
    dict lappend count_of $driver_name.$segment $name
  }
  puts $out [format "  %-8s %-8s %6s %6s %10s  %s" segment kind loads depth "slack_ns" "worst load"]
  foreach segment [lsort -integer [dict keys $worst]] {
    lassign [dict get $worst $segment] slack name depth
    puts $out [format "  %-8d %-8s %6d %6d %10.3f  %s" $segment [lindex $segments $segment 0] \
      [llength [dict get $count_of $driver_name.$segment]] $depth $slack $name]
  }

  # Slew at the loads and capacitance at the drivers of the tree
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach iterm $loads {
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name [sta::db_to_sta_pin $iterm]]
    }
  }
  puts $out [format "  worst slew at a load %.3f ns at %s" $worst_slew $worst_slew_pin]
  puts $out ""
}
close $out
