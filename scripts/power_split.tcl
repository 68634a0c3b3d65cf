# ============================================================================
# power_split.tcl : instance power with and without register data activity
# ============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
set_load -pin_load $::env(POWER_PORT_LOAD_PF) [get_ports -filter "direction == output"]

# The activity file keeps its figures in this namespace
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set out_dir $::env(POWER_OUT)
set block [ord::get_db_block]

proc write_instance_power {file} {
  set table [open $file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match "sg13g2_fill*" $cell] || [string match "sg13g2_decap*" $cell]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
set pins [open $out_dir/pins.tsv w]
puts $pins "instance\tcell\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match "sg13g2_fill*" $cell] || [string match "sg13g2_decap*" $cell]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $pins [join [list $name $cell [[$iterm getMTerm] getName] [$iterm getIoType] [string map {\\ {}} [$net getName]]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $pins [join [list PORT PORT [$bterm getName] [$bterm getIoType] [string map {\\ {}} [$net getName]]] \t]
}
close $pins

# ----------------------------------------------------------------------------
# Power as annotated
# ----------------------------------------------------------------------------
write_instance_power $out_dir/annotated.tsv

# ----------------------------------------------------------------------------
# Power with the registers' data pins still
# ----------------------------------------------------------------------------
# Only the transition density is zeroed and the duty is kept, because the
# cells' internal power tables depend on the state of the other pins. The
# duties are read from the annotation itself, since asking the timer for a
# pin's activity after each change would propagate the activity again.
set still {}
foreach inst [sta::network_leaf_instances] {
  if {![string match $::env(POWER_REGISTER_CELLS) [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
      continue
    }
    lappend still $pin [lindex $::so::activity($name) 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set still [expr {[llength $still] / 2}]
puts "register pins held still: $still"
write_instance_power $out_dir/clock_pins.tsv
puts "power split written to $out_dir"
