# ============================================================================
# samphire_pue.shared.sdc : clocks, ports and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# readout_clk
# ----------------------------------------------------------------------------
create_clock -name readout_clk -period $readout_period [get_ports readout_clk]
set_clock_uncertainty -setup 0.30 [get_clocks readout_clk]
set_clock_uncertainty -hold  0.05 [get_clocks readout_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival core_clk]
set readout_edge [at_mean_arrival readout_clk]
set test_max     [expr {0.5 * $core_period}]

# Ingress, readout_clk
set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay  {*}$readout_edge -max $ingress_max $ingress_inputs
set_input_delay  {*}$readout_edge -min 0.0          $ingress_inputs
set_output_delay {*}$readout_edge -max $ingress_max [get_ports s_axis_tready]
set_output_delay {*}$readout_edge -min 0.0          [get_ports s_axis_tready]

# Egress, core_clk
set egress_outputs [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_edge -max $egress_max $egress_outputs
set_output_delay {*}$core_edge -min 0.0         $egress_outputs
set_input_delay  {*}$core_edge -max $egress_max [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0.0         [get_ports m_axis_tready]

# Test controls and SRAM test port, core_clk
set test_inputs [get_ports {scan_en test_mode mem_test_en}]
set_input_delay  {*}$core_edge -max $test_max $test_inputs
set_input_delay  {*}$core_edge -min 0.0       $test_inputs
set mem_test_outputs [get_ports -filter "direction == output" mem_test_*]
set_output_delay {*}$core_edge -max $test_max $mem_test_outputs
set_output_delay {*}$core_edge -min 0.0       $mem_test_outputs

# Scan chains
# A chain runs on one clock, so each scan port is timed on the clock of the
# registers that it reaches. Until the chains are stitched the ports reach
# nothing and take core_clk.
proc scan_port_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
        set readout_pins [all_registers -clock readout_clk -data_pins]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
        set readout_pins [all_registers -clock readout_clk -clock_pins]
    }
    set readout_names [lmap pin $readout_pins { get_full_name $pin }]
    foreach pin $ends {
        if {[get_full_name $pin] in $readout_names} { return readout_clk }
    }
    return core_clk
}

foreach port [get_ports {scan_in* scan_out*}] {
    if {[scan_port_clock $port] eq "readout_clk"} {
        set edge     $readout_edge
        set scan_max [expr {0.5 * $readout_period}]
    } else {
        set edge     $core_edge
        set scan_max $test_max
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$edge -max $scan_max $port
        set_input_delay  {*}$edge -min 0.0       $port
    } else {
        set_output_delay {*}$edge -max $scan_max $port
        set_output_delay {*}$edge -min 0.0       $port
    }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each raw reset clears the reset_sync of its own domain and the one of the
# other domain asynchronously, and only its release is synchronized. The wire
# is bounded to one core_clk period, apart from the clock trees, and the
# removal check is dropped because the synchronizer stages absorb it.
foreach reset {core_rst_n readout_rst_n} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# ----------------------------------------------------------------------------
# Ingress FIFO crossings
# ----------------------------------------------------------------------------
# The netlist is flat with dots in its names, while synthesis still holds the
# units as modules and joins their levels with a slash.
proc cells_at {path} {
    set found [get_cells -quiet $path]
    if {![llength $found]} { set found [get_cells -quiet [string map {. /} $path]] }
    if {![llength $found]} { error "no cell matches $path" }
    return $found
}

set fifo u_ingress_fifo

# The write pointer crosses to core_clk in Gray code and is sampled by the
# first synchronizer stage. The skew between its bits is bounded to one
# core_clk period, and the hold check between unrelated clocks is dropped.
set write_first [cells_at $fifo.u_write_pointer_sync.stage*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks readout_clk] -to $write_first
set_false_path -hold -from [get_clocks readout_clk] -to $write_first

# The read pointer crosses to readout_clk in the same way.
set read_first [cells_at $fifo.u_read_pointer_sync.stage*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $read_first
set_false_path -hold -from [get_clocks core_clk] -to $read_first

# A FIFO entry is read on core_clk only after the write pointer that covers
# it has passed the synchronizer, so it has been still for two core_clk
# cycles at least. Its paths into the core are bounded to one period without
# a hold check. The entries' own hold loops stay timed on readout_clk.
set storage [cells_at $fifo.storage*]
set_max_delay $core_period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]
