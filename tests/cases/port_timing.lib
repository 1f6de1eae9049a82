/* ------------------------------------------------------------------
   port_timing.lib  Small timing model for the port timing report
   ------------------------------------------------------------------ */
library (port_case_slow) {
  time_unit : "1ps";
  lu_table_template (tmpl_2) {
    variable_1 : input_net_transition;
    index_1 ("0, 100");
  }
  cell (port_case) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(tmpl_2) {
          values ("120.5, 130.0");
        }
        fall_constraint(tmpl_2) {
          values ("118.0, 129.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(tmpl_2) {
          values ("-10.0, -12.0");
        }
        fall_constraint(tmpl_2) {
          values ("-9.5, -11.0");
        }
      }
    }
    bus("req_data") {
      direction : input;
      pin("req_data[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(tmpl_2) {
            values ("140.2, 150.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(tmpl_2) {
            values ("-8.0, -9.0");
          }
        }
      }
      pin("req_data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(tmpl_2) {
            values ("100.0, 110.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(tmpl_2) {
            values ("-12.0, -13.0");
          }
        }
      }
    }
    pin("req_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(tmpl_2) {
          values ("410.0, 430.0");
        }
        cell_fall(tmpl_2) {
          values ("395.5, 420.0");
        }
      }
    }
  }
}
