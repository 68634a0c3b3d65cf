# ============================================================================
# faster_clocks.tcl : routed base timed at other clock periods
# ============================================================================

foreach input [concat $::env(FASTER_LIBS) $::env(FASTER_DEF) $::env(FASTER_SDC) $::env(FASTER_SPEF)] {
  if {![file readable $input]} {
    puts stderr "faster_clocks: missing input $input"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(FASTER_LIBS) {
  read_liberty $lib
}
read_def $::env(FASTER_DEF)

# Session set up as the sign-off timer sets up its own: parasitics before
# and after the constraints, propagated clocks, on-chip variation, and
# recovery, removal and clock gating checks.
read_spef $::env(FASTER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FASTER_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(FASTER_SPEF)

# The two clocks are asynchronous and share no period at most of the cases
suppress_message STA 1010

set step   $::env(FASTER_STEP)
set corner $::env(FASTER_CORNER)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set outside_listed $::env(FASTER_OUTSIDE_LISTED)

source [file join [file dirname [info script]] path_class_queries.tcl]
if {[catch {path_class_queries func $::env(FASTER_DEF)} classes]} {
  puts stderr "faster_clocks: $classes"
  exit 1
}

set report [open $::env(FASTER_OUT) w]
puts $report [join [list session $::env(FASTER_CASE) $step $corner \
  [format %.3f [get_property [get_clocks core_clk] period]] \
  [format %.3f [get_property [get_clocks readout_clk] period]]] \t]

proc emit {args} {
  puts $::report [join $args \t]
}

# Periods and port budgets as the constraints left them, and the register
# whose clock arrival each port budget counts from
foreach name {core_period readout_period ingress_max egress_max test_max} {
  if {![info exists ::$name]} {
    puts stderr "faster_clocks: the constraints set no $name"
    exit 1
  }
  emit constraint $name [format %.4f [set ::$name]]
}
foreach {clock edge} [list core_clk $::core_edge readout_clk $::readout_edge] {
  set at [lsearch -exact $edge -reference_pin]
  if {$at < 0} {
    puts stderr "faster_clocks: the $clock port budgets have no reference pin"
    exit 1
  }
  set pin [lindex $edge [expr {$at + 1}]]
  emit reference $clock [get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]] \
    [format %.4f [get_property $pin arrival_min_rise]]
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# ----------------------------------------------------------------------------
# Path helpers
# ----------------------------------------------------------------------------
proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] 0]
}

# Loads on the net that an output pin drives
proc fanout_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc is_hold_buffer {name} {
  return [dict exists $::hold_buffers $name]
}

# Centre of an instance, or the pin of a port, in um
proc location {pin} {
  global block micron
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc distance {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Class of one path by its ends, in the order that the class queries give
# the same path
proc class_of {start end launch capture} {
  set end_name   [get_full_name $end]
  set start_name [get_full_name $start]
  if {[dict exists $::path_class::scan_data $end_name]}   { return scan_data }
  if {[dict exists $::path_class::async_names $end_name]} { return reset }
  if {[dict exists $::path_class::gate_inputs $end_name]} { return clock_gate }
  if {[dict exists $::path_class::macro_inputs $end_name]} { return sram_input }
  if {[dict exists $::path_class::outputs $end_name]}     { return egress }
  if {$launch ne $capture}                                 { return crossing }
  if {[dict exists $::path_class::data_inputs $start_name]} { return ingress }
  if {[dict exists $::path_class::macro_outputs $start_name]} { return sram_read }
  set start_instance [instance_of $start]
  dict for {loop registers} $::path_class::loop_registers {
    if {[dict exists $registers $start_instance] && [dict exists $::path_class::loop_data $loop $end_name]} {
      return $loop
    }
  }
  return register
}

# Splits a path into its launch stage (clock to output, or port and its
# external delay), cell and wire delays, and the hold buffers on it. Point
# arrivals are in ns, path figures in seconds. Everything is read off the
# path before any other query, which can update the timing and free it.
proc split_path {end} {
  set start   [get_property $end startpoint]
  set endpin  [get_property $end endpoint]
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  set launch_pin [clock_pin_of $start]
  set result [dict create start [get_full_name $start] end [get_full_name $endpin] \
    launch_clock [get_name [get_property $end startpoint_clock]] capture_clock [get_name [get_property $end endpoint_clock]] \
    slack [ns [$end slack]] required [ns [$end data_required_time]] arrival [ns [$end data_arrival_time]] \
    margin [ns [$end margin]] capture_arrival [ns [$end target_clk_delay]] role [$end check_role] \
    exception [$end is_path_delay] start_pin $start end_pin $endpin]
  dict set result capture_pin [get_property $end endpoint_clock_pin]

  if {$launch_pin ne ""} {
    set launch [get_property $launch_pin arrival_[expr {[$end min_max] eq "max" ? "max" : "min"}]_rise]
    dict set result launch_pin $launch_pin
  } else {
    set launch 0.0
    dict set result launch_pin ""
  }
  dict set result launch_arrival [format %.4f $launch]

  set first 1
  set cell 0.0
  set wire 0.0
  set hold_count 0
  set hold_delay 0.0
  set depth 0
  set fanout 0
  set previous $launch
  foreach {pin arrival} $points {
    set delta [expr {$arrival - $previous}]
    set previous $arrival
    set driver [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
    if {$driver} {
      set fanout [expr {max($fanout, [fanout_of $pin])}]
    }
    if {$first} {
      dict set result launch_stage [format %.4f $delta]
      set first 0
      continue
    }
    if {$driver} {
      incr depth
      set cell [expr {$cell + $delta}]
      if {[is_hold_buffer [instance_of $pin]]} {
        incr hold_count
        set hold_delay [expr {$hold_delay + $delta}]
      }
    } else {
      set wire [expr {$wire + $delta}]
    }
  }
  dict set result cell [format %.4f $cell]
  dict set result wire [format %.4f $wire]
  dict set result hold_count $hold_count
  dict set result hold_delay [format %.4f $hold_delay]
  dict set result depth $depth
  dict set result fanout $fanout
  return $result
}

proc worst_path {delay args} {
  return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
}

set hold_buffers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
    dict set hold_buffers $name $master
  }
}
if {[dict size $hold_buffers] == 0} {
  puts stderr "faster_clocks: no hold buffer (hold<N>) in $::env(FASTER_DEF)"
  exit 1
}
emit hold_buffers [dict size $hold_buffers]

# ============================================================================
# One case: every class at one corner
# ============================================================================
if {$step eq "case"} {
  set delay [expr {$corner eq "fast" ? "min" : "max"}]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]

  # Worst slack, failing endpoints and total negative slack of each class.
  # An endpoint reached by several queries or path groups counts once, at
  # its worst slack.
  set all_classes [dict merge [dict create all [list {}]] $classes]
  set classified [dict create]
  set endpoints [dict create]
  dict for {class queries} $all_classes {
    set worst ""
    set failing [dict create]
    set found 0
    foreach query $queries {
      foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0 {*}$query] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [$end slack]
        dict set endpoints $pin [get_property $end endpoint]
        if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
          dict set failing $pin $slack
        }
      }
      set end [worst_path $delay {*}$query]
      if {$end ne ""} {
        set found 1
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
        }
      }
    }
    if {!$found} {
      if {$class eq "crossing" && $check eq "hold"} {
        emit class $class $check untimed 0 0.0000
        continue
      }
      puts stderr "faster_clocks: class $class has no $check path"
      exit 1
    }
    set tns 0.0
    dict for {pin slack} $failing {
      set tns [expr {$tns + $slack}]
    }
    emit class $class $check [ns $worst] [dict size $failing] [ns $tns]
    if {$class eq "all"} {
      set every_failing $failing
    } else {
      set classified [dict merge $classified $failing]
    }
  }

  # Failing endpoints that no class reaches, mostly register to register
  # outside the loops
  set worst ""
  set count 0
  set tns 0.0
  dict for {pin slack} $every_failing {
    if {![dict exists $classified $pin]} {
      incr count
      set tns [expr {$tns + $slack}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  emit class outside $check [expr {$worst eq "" ? "met" : [ns $worst]}] $count [ns $tns]

  # The worst of those endpoints, each with its worst path split
  if {$check eq "setup"} {
    set outside {}
    dict for {pin slack} $every_failing {
      if {![dict exists $classified $pin]} {
        lappend outside [list $pin $slack]
      }
    }
    foreach entry [lrange [lsort -real -index 1 $outside] 0 [expr {$outside_listed - 1}]] {
      set pin [lindex $entry 0]
      set end [worst_path max -to [dict get $endpoints $pin]]
      if {$end eq ""} {
        puts stderr "faster_clocks: no setup path to $pin"
        exit 1
      }
      set fields [split_path $end]
      set row [list outside]
      foreach name {start end launch_clock capture_clock slack launch_stage cell wire margin depth fanout hold_count hold_delay} {
        lappend row $name=[dict get $fields $name]
      }
      lappend row distance=[distance [dict get $fields start_pin] [dict get $fields end_pin]]
      emit {*}$row
    }
  }

  if {$check eq "setup"} {
    # ------------------------------------------------------------------------
    # Paths split into their stages
    # ------------------------------------------------------------------------
    set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
    set egress_outputs [get_ports -filter "direction == output" m_axis_*]
    set paths [list \
      loop_forward   [lindex [dict get $classes loop_forward] 0] \
      loop_reverse   [lindex [dict get $classes loop_reverse] 0] \
      loop_topdown   [lindex [dict get $classes loop_topdown] 0] \
      sram_read      [lindex [dict get $classes sram_read] 0] \
      ingress_data   [list -from $ingress_inputs] \
      ingress_ready  [list -to [get_ports s_axis_tready]] \
      egress_ready   [list -from [get_ports m_axis_tready]] \
      egress_data    [list -to $egress_outputs]]

    set split {}
    foreach {label query} $paths {
      set end [worst_path max {*}$query]
      if {$end eq ""} {
        puts stderr "faster_clocks: no setup path for $label"
        exit 1
      }
      lappend split $label [split_path $end]
    }

    # Clock uncertainty and common-path credit follow from the required
    # time: required = edge + capture arrival - uncertainty + credit - setup,
    # where an output check has its external delay in place of the setup.
    foreach {label fields} $split {
      set capture_clock [get_clocks [dict get $fields capture_clock]]
      set period [get_property $capture_clock period]
      set uncertainty [expr {[dict get $fields capture_clock] eq "core_clk" ? 0.25 : 0.30}]
      dict set fields uncertainty [format %.4f $uncertainty]
      set credit [expr {[dict get $fields required] - $period - [dict get $fields capture_arrival] \
                          + $uncertainty + [dict get $fields margin]}]
      dict set fields credit [format %.4f $credit]
      dict set fields distance [distance [dict get $fields start_pin] [dict get $fields end_pin]]
      dict set split $label $fields
    }

    # OCV pessimism of the clock paths: the derated arrivals against the
    # same arrivals without derates, less the common-path credit.
    unset_timing_derate
    foreach {label fields} $split {
      set launch_pin [dict get $fields launch_pin]
      set capture_pin [dict get $fields capture_pin]
      set capture_nominal [get_property $capture_pin arrival_min_rise]
      set pessimism [expr {[dict get $fields capture_arrival] > 0 ? $capture_nominal - [dict get $fields capture_arrival] : 0.0}]
      if {$launch_pin ne ""} {
        set launch_nominal [get_property $launch_pin arrival_max_rise]
        set pessimism [expr {$pessimism + [dict get $fields launch_arrival] - $launch_nominal}]
        dict set fields launch_nominal [format %.4f $launch_nominal]
      } else {
        dict set fields launch_nominal -
      }
      dict set fields capture_nominal [format %.4f $capture_nominal]
      dict set fields ocv_clock [format %.4f $pessimism]
      dict set fields ocv_left [format %.4f [expr {$pessimism - [dict get $fields credit]}]]
      # Cells and wires of the data path carry the late derate of 1.05
      dict set fields ocv_data [format %.4f [expr {([dict get $fields cell] + [dict get $fields wire]) * 0.05 / 1.05}]]
      set names [list start end launch_clock capture_clock slack role exception launch_arrival launch_nominal \
                   capture_arrival capture_nominal launch_stage cell wire margin uncertainty credit ocv_clock ocv_left \
                   ocv_data distance hold_count hold_delay]
      set row [list path $label]
      foreach name $names {
        lappend row $name=[dict get $fields $name]
      }
      emit {*}$row
    }
  }
}

# ============================================================================
# Clock tree and hold buffers at one corner
# ============================================================================
if {$step eq "clock"} {
  # --------------------------------------------------------------------------
  # Hold buffers: the worst hold path through each
  # --------------------------------------------------------------------------
  if {$corner ne "typ"} {
    dict for {name master} $hold_buffers {
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set end [worst_path min -through $output]
      if {$end eq ""} {
        emit buffer $name $master untimed
        continue
      }
      set fields [split_path $end]
      set class [class_of [dict get $fields start_pin] [dict get $fields end_pin] \
                   [dict get $fields launch_clock] [dict get $fields capture_clock]]
      # Hold: required = capture arrival + uncertainty + hold time - credit
      set credit [expr {[dict get $fields capture_arrival] + 0.05 + [dict get $fields margin] - [dict get $fields required]}]
      set skew [expr {[dict get $fields launch_pin] eq "" ? 0.0 :
                      [dict get $fields capture_arrival] - [dict get $fields launch_arrival] - $credit}]
      emit buffer $name $master $class [dict get $fields slack] [dict get $fields hold_count] [dict get $fields hold_delay] \
        [format %.4f $skew] [dict get $fields start] [dict get $fields end]
    }
  }

  # --------------------------------------------------------------------------
  # Insertion delay and depth of each clock's sinks, without derates
  # --------------------------------------------------------------------------
  unset_timing_derate

  # Cells between the clock port and a clock pin, memoized by net
  proc net_depth {net} {
    if {[info exists ::depth($net)]} {
      return $::depth($net)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} {
        error "clock net [$net getName] has no driver"
      }
      set ::depth($net) 0
      return 0
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set term [[$iterm getMTerm] getName]
        if {$term eq "CLK" || $input eq ""} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      error "clock cell [$inst getName] has no input"
    }
    set ::depth($net) [expr {[net_depth [$input getNet]] + 1}]
    return $::depth($net)
  }

  foreach clock [all_clocks] {
    set groups [dict create registers {} macros {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "registers"}]
      dict lappend groups $kind [list [get_property $pin arrival_max_rise] [net_depth [$iterm getNet]]]
    }
    dict for {kind sinks} $groups {
      if {[llength $sinks] == 0} {
        continue
      }
      set arrivals [lsort -real [lmap sink $sinks {lindex $sink 0}]]
      set depths [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      emit tree [get_name $clock] $kind [llength $sinks] [format %.4f [lindex $arrivals 0]] [format %.4f $mean] \
        [format %.4f [lindex $arrivals end]] [lindex $depths 0] [lindex $depths end]
    }
  }
}

emit end
close $report
