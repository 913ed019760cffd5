/* A timing view whose output has a late clock-to-output group and no early one, for the guard's bad-input case */
library (view_no_early) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (view_no_early) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
        fall_constraint(scalar) {
          values("10.0");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("100.0");
        }
        cell_fall(scalar) {
          values("100.0");
        }
      }
    }
  }
}
