# ============================================================================
# stage_classes.tcl : path classes of a placed or clock-tree database
# ============================================================================

source $::env(FLOW_DIR)/views.tcl

set database $::env(STAGE_DEF)
if {![file readable $database]} {
  puts stderr "stage_classes: missing input $database"
  exit 1
}
read_def $database
set ::clock_tree_built $::env(STAGE_TREE_BUILT)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] path_class_queries.tcl]
if {[catch {path_class_queries func $database} classes]} {
  puts stderr "stage_classes: $classes"
  exit 1
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# ----------------------------------------------------------------------------
# Worst slack, failing endpoints and TNS by class
# ----------------------------------------------------------------------------

# An endpoint reached by several queries counts once, at its worst slack.
set report [open $::env(STAGE_OUT) w]
puts $report "database $database tree_built $::clock_tree_built core_clk [get_property [get_clocks core_clk] period] readout_clk [get_property [get_clocks readout_clk] period]"
set all_classes [dict merge [dict create all [list {}]] $classes]
foreach {corner delay} {slow max fast min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set classified [dict create]
  dict for {class queries} $all_classes {
    set worst ""
    set worst_end ""
    set failing [dict create]
    foreach query $queries {
      foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0 {*}$query] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [$end slack]
        if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
          dict set failing $pin $slack
        }
      }
      set end [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack {*}$query] 0]
      if {$end ne "" && ($worst eq "" || [$end slack] < $worst)} {
        set worst [$end slack]
        set worst_end "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
    if {$worst eq ""} {
      if {$class eq "crossing" && $check eq "hold"} {
        puts $report [format "%-5s %-5s %-14s untimed" $corner $check $class]
        continue
      }
      puts stderr "stage_classes: class $class has no $check path at $corner"
      exit 1
    }
    set tns 0.0
    dict for {pin slack} $failing {
      set tns [expr {$tns + $slack}]
    }
    puts $report [format "%-5s %-5s %-14s %9s %5d %10s  %s" $corner $check $class [ns $worst] \
      [dict size $failing] [ns $tns] $worst_end]
    if {$class eq "all"} {
      set every_failing $failing
    } else {
      set classified [dict merge $classified $failing]
    }
  }

  # Failing endpoints that no class reaches
  dict for {pin slack} $every_failing {
    if {![dict exists $classified $pin]} {
      puts $report [format "%-5s %-5s %-14s %9s  %s" $corner $check outside [ns $slack] $pin]
    }
  }
}
close $report
