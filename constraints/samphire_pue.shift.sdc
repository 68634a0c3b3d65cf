# ============================================================================
# samphire_pue.shift.sdc : scan shift mode constraints
# ============================================================================

set core_period    40.000
set readout_period 40.000
set ingress_max    [expr {0.5 * $readout_period}]
set egress_max     [expr {0.5 * $core_period}]

# Shift state of the test controls
# scan_en selects the scan data and opens every clock gate, test_mode passes
# the raw resets to the flops, and both resets stay released while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports readout_rst_n]

source [file join [file dirname [info script]] samphire_pue.shared.sdc]
