# ============================================================================
# compare_views.tcl : port timing of the layout or of its timing view
# ============================================================================

set step   $::env(COMPARE_STEP)
set corner $::env(COMPARE_CORNER)
set mode   $::env(COMPARE_MODE)

foreach input [concat $::env(COMPARE_LIBS) $::env(COMPARE_INPUTS)] {
  if {![file readable $input]} {
    puts stderr "compare_views: missing input $input"
    exit 1
  }
}

foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Layout, as the sign-off command times it
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(COMPARE_DEF)

  # The parasitics are read before the constraints for the port budgets and
  # again after them for the port loads.
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
  read_spef $::env(COMPARE_SPEF)

  # The view session gets the same constraints on its ports. A delay that
  # counts from a register's clock pin counts from the clock's edge there,
  # since the view has no registers, and the difference falls out of the
  # figures, which are taken at the port pin.
  write_sdc -no_timestamp -digits 6 $::env(COMPARE_OUT).sdc
  set source [open $::env(COMPARE_OUT).sdc]
  set target [open $::env(COMPARE_OUT).ports.sdc w]
  foreach line [split [read $source] "\n"] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                     set_driving_cell set_load set_case_analysis set_input_delay set_output_delay}} {
      if {[string first "get_pins" $line] >= 0 && ![regexp -- {-reference_pin} $line]} {
        continue
      }
      regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
      puts $target $line
    }
  }
  close $source
  close $target
}

# ----------------------------------------------------------------------------
# Timing view in a wrapper of the same ports
# ----------------------------------------------------------------------------
if {$step eq "view"} {
  read_verilog $::env(COMPARE_WRAPPER)
  link_design $::env(COMPARE_TOP)
  read_sdc $::env(COMPARE_PORT_SDC)
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# An input gives the latest and earliest arrival at its pin that its checks
# allow, an output its latest and earliest arrival, both in ns from the
# clock's edge at its source.
set report [open $::env(COMPARE_OUT) w]
puts $report "step $step mode $mode corner $corner"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -dictionary [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $name in $::env(COMPARE_RESETS) || $direction ni {input output}} {
    continue
  }
  foreach {delay check} {max setup min hold} {
    if {$direction eq "input"} {
      set end [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    } else {
      set end [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    }
    if {$end eq ""} {
      puts $report "port $name $direction $check untimed"
      continue
    }
    # A path point's arrival is in ns, the path end's times in seconds
    set slack [expr {[$end slack] * 1e9}]
    if {$direction eq "input"} {
      set at [get_property [lindex [get_property $end points] 0] arrival]
      set figure [expr {$check eq "setup" ? $slack + $at : $at - $slack}]
    } else {
      set figure [expr {[$end data_arrival_time] * 1e9}]
    }
    puts $report [format "port %s %s %s %.4f slack %.4f" $name $direction $check $figure $slack]
  }
}

# ----------------------------------------------------------------------------
# Reset figures
# ----------------------------------------------------------------------------

# A reset gives, for each clock, the latest and earliest release at its pin
# that the recovery and removal checks at that clock's synchronizer allow.
# The layout's constraints bound the reset by a max delay, which a view
# cannot carry, so that bound is lifted here. Each clock is timed alone, from
# an input delay of 0, so that no path crosses between the clocks.
foreach reset $::env(COMPARE_RESETS) {
  set port [get_ports $reset]
  if {$step eq "layout"} {
    unset_path_exceptions -setup -from $port
    unset_path_exceptions -hold -from $port
  }
  foreach clock $::env(COMPARE_RESET_CLOCKS) {
    set_input_delay 0.0 -clock [get_clocks $clock] $port
    foreach {delay check} {max recovery min removal} {
      set end [lindex [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay \
                         -group_path_count 1 -sort_by_slack] 0]
      if {$end eq ""} {
        puts $report "port $reset input $check/$clock untimed"
        continue
      }

      # A check of another kind is reported as such, so that a view whose
      # arcs are typed as setup and hold differs from the layout.
      set slack [expr {[$end slack] * 1e9}]
      set at [get_property [lindex [get_property $end points] 0] arrival]
      set figure [expr {$delay eq "max" ? $slack + $at : $at - $slack}]
      puts $report [format "port %s input %s/%s %.4f slack %.4f" $reset [$end check_role] $clock $figure $slack]
    }
    unset_input_delay -clock [get_clocks $clock] $port
  }
}
close $report
