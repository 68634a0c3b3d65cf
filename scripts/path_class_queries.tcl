# ============================================================================
# path_class_queries.tcl : path classes of the routed design by query
# ============================================================================

proc name_set {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

# Returns a dict of class name to its queries, each a list of arguments for
# find_timing_paths; every class but crossing has one query. The pin and
# register sets behind the classes are left in ::path_class for scripts that
# sort paths by class.
proc path_class_queries {mode def} {
  namespace eval ::path_class {}

  set macros    [get_cells -filter "is_memory == 1" *]
  set registers {}
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
      lappend registers $cell
    }
  }
  set async_names   [name_set [all_registers -async_pins]]
  set register_data {}
  foreach pin [get_pins -of_objects $registers -filter "direction == input && is_register_clock == 0"] {
    if {![dict exists $async_names [get_full_name $pin]]} {
      lappend register_data $pin
    }
  }

  # Scan data pins are those of the kinds that the scan inputs reach. The
  # other functional classes leave them out, since in the functional mode
  # their hold paths (register to register, no logic) are the worst of any
  # region, and they form a class of their own.
  set scan_pin_names [dict create]
  foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    dict set scan_pin_names [get_property $pin name] 1
  }
  set scan_data       {}
  set functional_data {}
  foreach pin $register_data {
    if {[dict exists $scan_pin_names [get_property $pin name]]} {
      lappend scan_data $pin
    } else {
      lappend functional_data $pin
    }
  }
  set ::path_class::async_names    $async_names
  set ::path_class::scan_data      [name_set $scan_data]
  set ::path_class::loop_registers [dict create]
  set ::path_class::loop_data      [dict create]

  set classes {}

  if {$mode eq "func"} {
    # Recurrence loops, register to register inside each loop region
    set block [ord::get_db_block]
    set register_by_name [dict create]
    foreach cell $registers {
      dict set register_by_name [get_full_name $cell] $cell
    }
    foreach {name region} {loop_forward forward_loop loop_reverse reverse_loop loop_topdown topdown_loop} {
      set group [$block findGroup $region]
      if {$group eq "NULL"} {
        error "no region $region in $def"
      }
      set loop_registers {}
      foreach inst [$group getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[dict exists $register_by_name $inst_name]} {
          lappend loop_registers [dict get $register_by_name $inst_name]
        }
      }
      set loop_names [name_set $loop_registers]
      set loop_data {}
      foreach pin $functional_data {
        if {[dict exists $loop_names [get_full_name [get_cells -of_objects $pin]]]} {
          lappend loop_data $pin
        }
      }
      dict set ::path_class::loop_registers $name $loop_names
      dict set ::path_class::loop_data $name [name_set $loop_data]
      lappend classes $name [list -from $loop_registers -to $loop_data]
    }

    # SRAM read data to its capture registers, and every SRAM input
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    set macro_inputs  [get_pins -of_objects $macros -filter "direction == input && is_register_clock == 0"]
    set ::path_class::macro_outputs   [name_set $macro_outputs]
    set ::path_class::macro_inputs    [name_set $macro_inputs]
    set ::path_class::functional_data [name_set $functional_data]
    lappend classes sram_read   [list -through $macro_outputs -to $functional_data]
    lappend classes sram_input  [list -to $macro_inputs]

    # Ports. A reset port is an input that reaches an asynchronous pin.
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
      set reset 0
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[dict exists $async_names [get_full_name $pin]]} {
          set reset 1
          break
        }
      }
      if {!$reset} {
        lappend data_inputs $port
      }
    }
    set ::path_class::data_inputs [name_set $data_inputs]
    set ::path_class::outputs     [name_set [all_outputs]]
    lappend classes ingress [list -from $data_inputs]
    lappend classes egress  [list -to [all_outputs]]

    # Clock domain crossings, each ordered pair of clocks
    set crossing_ends {}
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        if {$launch ne $capture} {
          lappend crossing_ends [list -from $launch -to $capture]
        }
      }
    }
    lappend classes crossing $crossing_ends

    lappend classes reset [list -to [all_registers -async_pins]]

    set gates [get_cells -filter "is_clock_gate == 1" *]
    set gate_inputs [get_pins -of_objects $gates -filter "direction == input && is_register_clock == 0"]
    set ::path_class::gate_inputs [name_set $gate_inputs]
    lappend classes clock_gate [list -to $gate_inputs]

    # Scan data pins stay timed with scan_en held low
    lappend classes scan_data [list -to $scan_data]
  } else {
    lappend classes scan_shift [list -to $scan_data]
  }

  dict for {class queries} $classes {
    if {$class ne "crossing"} {
      dict set classes $class [list $queries]
    }
  }
  return $classes
}
