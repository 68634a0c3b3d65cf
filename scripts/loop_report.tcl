# ============================================================================
# loop_report.tcl : recurrence loop slack of the routed design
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

# ----------------------------------------------------------------------------
# Worst register-to-register path inside each loop region
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set sequential [dict create]
foreach register [all_registers -cells] {
  dict set sequential [get_full_name $register] $register
}

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-14s %10s  %s" loop slack_ns path]
foreach region {forward_loop reverse_loop topdown_loop} {
  set group [$block findGroup $region]
  if {$group eq "NULL"} {
    puts stderr "loop_report: no group $region in $::env(REPORT_DEF)"
    exit 1
  }
  set registers {}
  foreach inst [$group getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $sequential $name]} {
      lappend registers [dict get $sequential $name]
    }
  }
  set paths [find_timing_paths -path_delay max -from $registers -to $registers]
  if {[llength $paths] == 0} {
    puts stderr "loop_report: no register-to-register path in $region"
    exit 1
  }
  set path [lindex $paths 0]
  puts $report [format "%-14s %10.3f  %s -> %s" $region [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
