/* ------------------------------------------------------------------
   pin_order.lib  Small timing model for the pin-order check
   ------------------------------------------------------------------ */
library (pin_case_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (bus_12) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type (bus_3) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell (pin_case) {
    area : 100;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("req_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    bus("req_data") {
      bus_type : bus_12;
      direction : input;
      pin("req_data[11]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[10]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[9]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[8]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[7]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[6]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[5]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[4]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[3]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[2]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("req_data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
    }
    pin("rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    bus("rsp_data") {
      bus_type : bus_3;
      direction : output;
      pin("rsp_data[2]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
      pin("rsp_data[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
      pin("rsp_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
    }
  }
}
