# ============================================================================
# clock_port_boundary.tcl : clock port drive against the models' ideal edge
# ============================================================================

# The drivers step times the clock registers with each driving cell on the
# clock port, over the routed wire and into the pin's capacitance alone. The
# ideal step times them from an ideal edge of the same slew, as the model
# writer does, and writes the difference by cell, edge and side.

set step $::env(BOUNDARY_STEP)

foreach input [concat $::env(BOUNDARY_LIBS) $::env(BOUNDARY_DEF) $::env(BOUNDARY_SPEF) $::env(BOUNDARY_SDC)] {
  if {![file readable $input]} {
    puts stderr "clock_port_boundary: missing input $input"
    exit 1
  }
}

foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(BOUNDARY_DEF)

# The constraints are the models' own, without driving cells
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
read_spef $::env(BOUNDARY_SPEF)

# The sign-off timer's own delay calculator, and a lumped one for the pin
# capacitance alone
set routed_calculator dmp_ceff_elmore
set lumped_calculator lumped_cap

# ----------------------------------------------------------------------------
# Clock ports and their registers
# ----------------------------------------------------------------------------
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {![llength [get_ports -quiet $port]]} {
      continue
    }
    set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
    if {![llength $sinks]} {
      puts stderr "clock_port_boundary: clock $port has no registers"
      exit 1
    }
    set net [get_nets $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      puts stderr "clock_port_boundary: $port drives [llength $loads] pins, not one clock cell"
      exit 1
    }
    lappend ports $port
    set sinks_of($port) $sinks
    set load_of($port) [lindex $loads 0]
  }
}

set drivers $::env(BOUNDARY_DRIVERS)
set edges   {rise fall}
set sides   {max min}

proc output_pin {cell} {
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$cell]] {
    if {[get_property $lib_pin direction] eq "output"} {
      return [get_property $lib_pin name]
    }
  }
  error "no output pin on $cell"
}

# Arrivals at every register clock pin of a port, by edge and side
proc sink_arrivals {port} {
  set values {}
  foreach pin $::sinks_of($port) {
    set row [get_full_name $pin]
    foreach edge $::edges {
      foreach side $::sides {
        lappend row [get_property $pin arrival_${side}_${edge}]
      }
    }
    lappend values $row
  }
  return $values
}

# ----------------------------------------------------------------------------
# Driving cells
# ----------------------------------------------------------------------------

# Each pass runs with the constraints' derates and again without them: the
# model's delay tables are underated and its checks are not.
if {$step eq "drivers"} {
  set dump [open $::env(BOUNDARY_ARRIVALS) w]
  foreach derate {derated underated} {
    if {$derate eq "underated"} {
      unset_timing_derate
    }
    foreach driver $drivers {
      set pin [output_pin $driver]
      foreach port $ports {
        set_driving_cell -lib_cell $driver -pin $pin -input_transition_rise 0 -input_transition_fall 0 [get_ports $port]
      }

      # The cell into the pin's capacitance, with no wire delay: its delay
      # and slew at the clock cell are what the chip's timer gives at the
      # model's pin.
      set_delay_calculator $lumped_calculator
      foreach port $ports {
        set load $load_of($port)
        set edge_pin [sta::get_port_pin [get_ports $port]]
        foreach edge $edges {
          foreach side $sides {
            set delay [expr {[get_property $load arrival_${side}_${edge}] - [get_property $edge_pin arrival_${side}_${edge}]}]
            puts $dump [format "pin %s %s %s %s %s %.6f %.6f" $port $driver $derate $edge $side \
                          $delay [get_property $load slew_max_${edge}]]
          }
        }
      }

      # The cell on the routed wire, as the sign-off timer takes it
      set_delay_calculator $routed_calculator
      foreach port $ports {
        foreach row [sink_arrivals $port] {
          puts $dump "sink $port $driver $derate [join $row { }]"
        }
      }
    }
  }
  close $dump
}

# ----------------------------------------------------------------------------
# Ideal edges
# ----------------------------------------------------------------------------
if {$step eq "ideal"} {
  set source [open $::env(BOUNDARY_ARRIVALS)]
  while {[gets $source line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
      pin {
        lassign [lrange $fields 1 end] port driver derate edge side delay slew
        set chip($port,$driver,$derate,$edge,$side) $delay
        set slew_of($port,$driver,$edge) $slew
      }
      sink {
        lassign [lrange $fields 1 4] port driver derate pin
        set routed($port,$driver,$derate,$pin) [lrange $fields 5 end]
      }
      default {
        puts stderr "clock_port_boundary: unparsed line: $line"
        exit 1
      }
    }
  }
  close $source

  set out [open $::env(BOUNDARY_OUT) w]
  puts $out "port\tdriver\tderate\tedge\tside\tslew_ns\tchip_pin_ns\tdelta_ns\tdelta_min_ns\tdelta_max_ns\tregisters"
  foreach derate {derated underated} {
    if {$derate eq "underated"} {
      unset_timing_derate
    }
    foreach driver $drivers {
      foreach port $ports {
        foreach edge $edges {
          if {![info exists slew_of($port,$driver,$edge)]} {
            puts stderr "clock_port_boundary: no slew of $driver on $port"
            exit 1
          }
          set_input_transition -$edge $slew_of($port,$driver,$edge) [get_ports $port]
        }
      }
      foreach port $ports {
        set ideal [sink_arrivals $port]
        set column 0
        foreach edge $edges {
          foreach side $sides {
            set deltas {}
            foreach row $ideal {
              set pin [lindex $row 0]
              set at_ideal [lindex $row [expr {$column + 1}]]
              if {![string is double -strict $at_ideal]} {
                continue
              }
              if {![info exists routed($port,$driver,$derate,$pin)]} {
                puts stderr "clock_port_boundary: $pin has no routed arrival"
                exit 1
              }
              # What the model gives after the chip's cell, less the layout's
              set at_routed [lindex $routed($port,$driver,$derate,$pin) $column]
              lappend deltas [expr {$chip($port,$driver,$derate,$edge,$side) + $at_ideal - $at_routed}]
            }
            set mean [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
            puts $out [format "%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%d" $port $driver $derate $edge $side \
                         $slew_of($port,$driver,$edge) $chip($port,$driver,$derate,$edge,$side) $mean \
                         [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] [llength $deltas]]
            incr column
          }
        }
      }
    }
  }
  close $out
}
