# ============================================================================
# extract_parasitics.tcl : parasitics of a routed DEF for the reports
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

# The kit's rules hold one nominal model, so one extraction serves every
# corner of the clock and loop reports.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_SPEF)
