# ============================================================================
# samphire_pue.func.sdc : functional mode constraints
# ============================================================================

set core_period    7.500
set readout_period 9.000
set ingress_max    4.000
set egress_max     3.300

# Scan and reset bypass off in operation
# Holding scan_en and test_mode low selects the functional data and the
# synchronized resets, which the crossing analysis of this mode relies on.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] samphire_pue.shared.sdc]
