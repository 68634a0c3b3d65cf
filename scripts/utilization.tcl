# ============================================================================
# utilization.tcl : cell and macro utilization of a routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas by class
# ----------------------------------------------------------------------------

# Standard cells count without fill, decap and tap cells. Decap cells carry
# no CLASS of their own in the kit's LEF, so they are known by name.
set area  [dict create cells 0.0 fill 0.0 decap 0.0 tap 0.0 macros 0.0]
set count [dict create cells 0 fill 0 decap 0 tap 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set class macros
  } elseif {[$master isFiller] || $type eq "CORE_SPACER"} {
    set class fill
  } elseif {[string match "*decap*" [$master getName]]} {
    set class decap
  } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
    set class tap
  } else {
    set class cells
  }
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $class
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used      [expr {[dict get $area cells] + [dict get $area macros]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORT_OUT) w]
puts $report [format "%-14s %8s %14s" class count area_um2]
foreach class {cells macros fill decap tap} {
  puts $report [format "%-14s %8d %14.1f" $class [dict get $count $class] [dict get $area $class]]
}
puts $report [format "%-14s %8s %14.1f" core "" $core_area]
puts $report [format "utilization %.2f%% (standard cells without fill, decap and tap, plus macros, over the core)" \
  [expr {100.0 * $used / $core_area}]]
close $report
