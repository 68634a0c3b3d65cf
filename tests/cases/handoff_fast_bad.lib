/* ========================================================================== */
/* handoff_fast_bad.lib : fast timing model with slow corner figures          */
/* ========================================================================== */

library (samphire_pue_fast) {
  delay_model         : table_lookup;
  time_unit           : "1ns";
  voltage_unit        : "1V";
  current_unit        : "1uA";
  capacitive_load_unit (1,pF);
  nom_process         : 1.0;
  nom_temperature     : -40.0;
  nom_voltage         : 1.32;

  /* Buses */
  type (m_axis_tdata)  { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; downto : true; }
  type (m_axis_tuser)  { base_type : array; data_type : bit; bit_width : 2;  bit_from : 1;  bit_to : 0; downto : true; }
  type (mem_test_fail) { base_type : array; data_type : bit; bit_width : 10; bit_from : 9;  bit_to : 0; downto : true; }
  type (s_axis_tdata)  { base_type : array; data_type : bit; bit_width : 40; bit_from : 39; bit_to : 0; downto : true; }
  type (s_axis_tuser)  { base_type : array; data_type : bit; bit_width : 2;  bit_from : 1;  bit_to : 0; downto : true; }
  type (scan_in)       { base_type : array; data_type : bit; bit_width : 8;  bit_from : 7;  bit_to : 0; downto : true; }
  type (scan_out)      { base_type : array; data_type : bit; bit_width : 8;  bit_from : 7;  bit_to : 0; downto : true; }

  cell (samphire_pue) {
    is_macro_cell : true;

    /* Clocks with the slow corner's minimum periods */
    pin (core_clk) {
      direction : input;
      clock     : true;
      timing () {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("8.04"); }
        fall_constraint (scalar) { values ("8.04"); }
      }
    }
    pin (readout_clk) {
      direction : input;
      clock     : true;
      timing () {
        related_pin : "readout_clk";
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("3.82"); }
        fall_constraint (scalar) { values ("3.82"); }
      }
    }

    /* Ingress */
    bus (s_axis_tdata) {
      bus_type  : s_axis_tdata;
      direction : input;
      timing () {
        related_pin : "readout_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.62"); }
        fall_constraint (scalar) { values ("0.60"); }
      }
    }
    bus (s_axis_tuser)   { bus_type : s_axis_tuser;  direction : input; }
    pin (s_axis_tvalid)  { direction : input; }
    pin (s_axis_tlast)   { direction : input; }
    pin (s_axis_tready)  { direction : output; }

    /* Egress with the slow corner's clock-to-output */
    bus (m_axis_tdata) {
      bus_type  : m_axis_tdata;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("2.69"); }
        cell_fall (scalar) { values ("2.71"); }
      }
    }
    bus (m_axis_tuser)   { bus_type : m_axis_tuser;  direction : output; }
    pin (m_axis_tvalid)  { direction : output; }
    pin (m_axis_tlast)   { direction : output; }
    pin (m_axis_tready)  { direction : input; }

    /* Resets, scan and SRAM test */
    pin (core_rst_n)     { direction : input; }
    pin (readout_rst_n)  { direction : input; }
    pin (scan_en)        { direction : input; }
    pin (test_mode)      { direction : input; }
    bus (scan_in)        { bus_type : scan_in;       direction : input; }
    bus (scan_out)       { bus_type : scan_out;      direction : output; }
    pin (mem_test_en)    { direction : input; }
    pin (mem_test_done)  { direction : output; }
    bus (mem_test_fail)  { bus_type : mem_test_fail; direction : output; }
  }
}
