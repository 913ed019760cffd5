/* Small Liberty view of the comparison's test cases, in the layout tool's style */
library (block_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,160");
    index_2("1.44,11.52,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44,11.52,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,160");
    index_2("0,40,160");
  }
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("block") {
    area : 12.5;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.9120;
      rise_capacitance : 0.912004;
      fall_capacitance : 0.905117;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("48.20");
        }
        fall_constraint(scalar) {
          values("51.75");
        }
      }
    }
    bus("data_in") {
      bus_type : bus_2;
      direction : input;
    pin("data_in[1]") {
      direction : input;
      capacitance : 0.6201;
      rise_capacitance : 0.620113;
      fall_capacitance : 0.618420;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("12.10,10.55,4.20",\
 "14.02,12.47,6.12",\
 "20.66,19.11,12.76");
        }
        fall_constraint(template_3) {
 values("13.40,11.92,5.31",\
 "15.32,13.84,7.23",\
 "21.96,20.48,13.87");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("18.30,22.41,35.80",\
 "16.38,20.49,33.88",\
 "9.74,13.85,27.24");
        }
        fall_constraint(template_3) {
 values("21.05,25.33,39.12",\
 "19.13,23.41,37.20",\
 "12.49,16.77,30.56");
        }
      }
    }
    pin("data_in[0]") {
      direction : input;
      capacitance : 0.6188;
      rise_capacitance : 0.618790;
      fall_capacitance : 0.617256;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("12.02,10.47,4.12",\
 "13.94,12.39,6.04",\
 "20.58,19.03,12.68");
        }
        fall_constraint(template_3) {
 values("13.31,11.83,5.22",\
 "15.23,13.75,7.14",\
 "21.87,20.39,13.78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("18.41,22.52,35.91",\
 "16.49,20.60,33.99",\
 "9.85,13.96,27.35");
        }
        fall_constraint(template_3) {
 values("21.16,25.44,39.23",\
 "19.24,23.52,37.31",\
 "12.60,16.88,30.67");
        }
      }
    }
    }
    pin("data_out") {
      direction : output;
      capacitance : 1.4400;
      rise_capacitance : 1.440000;
      fall_capacitance : 1.440000;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("297.43,311.35,447.42",\
 "302.43,316.36,452.42",\
 "318.68,332.60,468.67");
        }
        rise_transition(template_2) {
 values("20.55,49.43,367.96");
        }
        cell_fall(template_1) {
 values("295.45,307.13,410.33",\
 "300.46,312.14,415.33",\
 "316.71,328.39,431.58");
        }
        fall_transition(template_2) {
 values("17.83,38.74,273.22");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("318.83,332.76,468.84",\
 "323.73,337.66,473.74",\
 "339.84,353.77,489.85");
        }
        rise_transition(template_2) {
 values("20.56,49.44,367.97");
        }
        cell_fall(template_1) {
 values("316.85,328.54,431.74",\
 "321.86,333.55,436.74",\
 "338.11,349.80,452.99");
        }
        fall_transition(template_2) {
 values("17.84,38.75,273.23");
        }
      }
    }
  }

}
