# ============================================================================
# path_classes.tcl : worst path of each path class
# ============================================================================

foreach input [concat $::env(REPORT_LIBS) $::env(REPORT_DEF) $::env(REPORT_SDC) $::env(REPORT_SPEF)] {
  if {![file readable $input]} {
    puts stderr "path_classes: missing input $input"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

# The parasitics are read before the constraints, so that the port budgets
# refer to the register nearest the mean clock arrival on the extracted
# layout, and again after them, because a port load set later than the
# SPEF is not applied to its net.
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set check  $::env(REPORT_CHECK)
set delay  [dict get {setup max hold min} $check]

# ----------------------------------------------------------------------------
# Path description
# ----------------------------------------------------------------------------
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] 0]
}

# Stage delays are the steps between successive points of the data path: a
# step into an input pin is its wire, a step into an output pin its cell.
proc largest_stages {points launch count} {
  set stages {}
  set previous $launch
  foreach {pin arrival} $points {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set label "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
    } else {
      set label "wire to [get_full_name $pin]"
    }
    lappend stages [list [expr {$arrival - $previous}] $label]
    set previous $arrival
  }
  set largest {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]] {
    lappend largest "[format %.4f [lindex $stage 0]] [lindex $stage 1]"
  }
  return [join $largest "; "]
}

# Everything is read off the path before any other query, which can
# update the timing and free it.
proc describe {report class end} {
  global delay
  set slack     [$end slack]
  set start     [get_property $end startpoint]
  set endpoint  [get_property $end endpoint]
  set start_clk [get_property $end startpoint_clock]
  set end_clk   [get_property $end endpoint_clock]
  set arrival   [$end data_arrival_time]
  set capture   [[$end target_clk_path] arrival]
  set capture_pin [get_property $end endpoint_clock_pin]
  set role      [$end check_role]
  set exception [$end is_path_delay]
  set margin    [$end margin]
  set required  [$end data_required_time]
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }

  puts $report [format "class     %-14s %-6s slack %s" $class $::check [ns $slack]]
  puts $report "  start   [get_full_name $start] ([get_name $start_clk])"
  puts $report "  end     [get_full_name $endpoint] ([get_name $end_clk])"

  # Launch at a register or macro counts from its clock pin, at a port from
  # the external delay that the constraints give.
  set launch_pin [clock_pin_of $start]
  if {$launch_pin ne ""} {
    set launch [get_property $launch_pin arrival_${delay}_rise]
    puts $report "  launch  clock at [get_full_name $launch_pin] [format %.4f $launch]"
  } else {
    set launch [lindex $points 1]
    set points [lrange $points 2 end]
    puts $report "  launch  input delay [format %.4f $launch]"
  }
  puts $report "  capture clock at [get_full_name $capture_pin] [ns $capture]"
  puts $report "  data    [format %.4f [expr {$arrival * 1e9 - $launch}]] to arrival [ns $arrival]"
  puts $report "  stages  [largest_stages $points $launch 3]"
  if {$exception} {
    set role "$role under a path delay exception"
  }
  puts $report "  check   $role [ns $margin], required [ns $required]"
}

# Worst path over every path group of one query
proc worst {args} {
  global delay
  return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
}

# ----------------------------------------------------------------------------
# Classes by query
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] path_class_queries.tcl]
if {[catch {path_class_queries $mode $::env(REPORT_DEF)} classes]} {
  puts stderr "path_classes: $classes"
  exit 1
}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

# The crossings carry no hold check (set_false_path -hold in the
# constraints), so only there an empty hold query is reported as such.
# A path found is freed by the next search, so the worst query of a class
# is searched again before its path is read.
set report [open $::env(REPORT_OUT) w]
puts $report "mode $mode corner $corner check $check"
set failed 0
dict for {class queries} $classes {
  set worst_query ""
  foreach query $queries {
    set candidate [worst {*}$query]
    if {$candidate ne ""} {
      set slack [$candidate slack]
      if {$worst_query eq "" || $slack < $worst_slack} {
        set worst_query $query
        set worst_slack $slack
      }
    }
  }
  if {$worst_query ne ""} {
    describe $report $class [worst {*}$worst_query]
  } elseif {$class eq "crossing" && $check eq "hold"} {
    puts $report [format "class     %-14s %-6s untimed" $class $check]
  } else {
    puts stderr "path_classes: class $class has no $check path in mode $mode at $corner"
    set failed 1
  }
}
close $report
exit $failed
