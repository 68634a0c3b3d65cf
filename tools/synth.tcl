# ============================================================================
# synth.tcl : gate-level synthesis of samphire_pue
# ============================================================================

lassign $argv netlist stages_dir report_dir relabel_stages sdc_file
set sources [lrange $argv 5 end]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, slow corner, macros last
# ----------------------------------------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Every flop maps to sg13g2_dfrbpq_1, so that the scan swap is one to one.
# Latches, delay cells and three-state drivers stay out of the logic.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and duplicates, so that the rtl check
# of sign-off can pair them with the source. A register that resets to 1
# still stores its complement, since the flop in use has a clear pin only.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells carry the path of their unit (u_forward_pass._12_) in the flat
# netlist, by which the layout's region scripts find the recurrence loops.
set_keep_hierarchy -all -across

# Array bits are named as the sign-off reader names them (count[5] for bit 1
# of count[1] in words of four), or its rtl check finds no partner for them.
read_rtl -top samphire_pue -arrays bits -parameter RELABEL_STAGES=$relabel_stages {*}$sources

# The clock gates of the source stay, even one whose enable turns out
# constant; no further gates are inferred.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $stages_dir

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths $netlist
write_register_record -flat $report_dir/registers.tsv
report_results                 > $report_dir/results.txt
report_estimate -path_count 4  > $report_dir/estimate.txt
report_checks -path_count 20   > $report_dir/paths.txt
report_cell_usage -flat        > $report_dir/cells.txt
report_check_types -violators  > $report_dir/checks.txt
