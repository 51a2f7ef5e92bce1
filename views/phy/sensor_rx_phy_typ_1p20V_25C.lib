library (sensor_rx_phy_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1;
  nom_voltage : 1.20;
  nom_temperature : 25;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    voltage : 1.20;
    temperature : 25;
  }
  default_operating_conditions : typ_1p20V_25C;
  voltage_map (VDDRX, 1.20);
  voltage_map (VSSRX, 0);
  lu_table_template (load_only) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.005, 0.2");
  }
  type (lane_data_type) {
    base_type : array;
    data_type : bit;
    bit_width : 96;
    bit_from : 95;
    bit_to : 0;
    downto : true;
  }
  type (lane_bits_type) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (deskew_bits_type) {
    base_type : array;
    data_type : bit;
    bit_width : 24;
    bit_from : 23;
    bit_to : 0;
    downto : true;
  }
  cell (sensor_rx_phy) {
    area : 12000.0;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pg_pin (VDDRX) {
      voltage_name : VDDRX;
      pg_type : primary_power;
    }
    pg_pin (VSSRX) {
      voltage_name : VSSRX;
      pg_type : primary_ground;
    }
    mode_definition (launch) {
      mode_value (early) { }
      mode_value (late) { }
    }
    pin (pix_clk) {
      direction : output;
      clock : true;
      related_power_pin : VDDRX;
      related_ground_pin : VSSRX;
      max_capacitance : 0.2;
    }
    bus (lane_data) {
      bus_type : lane_data_type;
      direction : output;
      related_power_pin : VDDRX;
      related_ground_pin : VSSRX;
      max_capacitance : 0.2;
      timing () {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        mode (launch, "early");
        cell_rise (scalar) { values ("0.8"); }
        cell_fall (scalar) { values ("0.8"); }
        rise_transition (load_only) { values ("0.08, 0.40"); }
        fall_transition (load_only) { values ("0.08, 0.40"); }
      }
      timing () {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        mode (launch, "late");
        cell_rise (scalar) { values ("2.8"); }
        cell_fall (scalar) { values ("2.8"); }
        rise_transition (load_only) { values ("0.08, 0.40"); }
        fall_transition (load_only) { values ("0.08, 0.40"); }
      }
    }
    bus (lane_line_valid) {
      bus_type : lane_bits_type;
      direction : output;
      related_power_pin : VDDRX;
      related_ground_pin : VSSRX;
      max_capacitance : 0.2;
      timing () {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        mode (launch, "early");
        cell_rise (scalar) { values ("0.8"); }
        cell_fall (scalar) { values ("0.8"); }
        rise_transition (load_only) { values ("0.08, 0.40"); }
        fall_transition (load_only) { values ("0.08, 0.40"); }
      }
      timing () {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        mode (launch, "late");
        cell_rise (scalar) { values ("2.8"); }
        cell_fall (scalar) { values ("2.8"); }
        rise_transition (load_only) { values ("0.08, 0.40"); }
        fall_transition (load_only) { values ("0.08, 0.40"); }
      }
    }
    bus (lane_frame_valid) {
      bus_type : lane_bits_type;
      direction : output;
      related_power_pin : VDDRX;
      related_ground_pin : VSSRX;
      max_capacitance : 0.2;
      timing () {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        mode (launch, "early");
        cell_rise (scalar) { values ("0.8"); }
        cell_fall (scalar) { values ("0.8"); }
        rise_transition (load_only) { values ("0.08, 0.40"); }
        fall_transition (load_only) { values ("0.08, 0.40"); }
      }
      timing () {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        mode (launch, "late");
        cell_rise (scalar) { values ("2.8"); }
        cell_fall (scalar) { values ("2.8"); }
        rise_transition (load_only) { values ("0.08, 0.40"); }
        fall_transition (load_only) { values ("0.08, 0.40"); }
      }
    }
    bus (deskew) {
      bus_type : deskew_bits_type;
      direction : input;
      related_power_pin : VDDRX;
      related_ground_pin : VSSRX;
      capacitance : 0.003;
    }
  }
}
