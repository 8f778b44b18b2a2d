library (sru_fast) {
  time_unit : "1ns";
  nom_voltage : 1.32;
  nom_temperature : -40.0;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.1");
    index_2("0.01,0.1");
  }
  cell ("sru") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("tck") {
      direction : input;
      clock : true;
    }
    pin("tms") {
      direction : input;
    }
    pin("tdi") {
      direction : input;
    }
    pin("trst_n") {
      direction : input;
    }
    pin("tdo") {
      direction : output;
      timing() {
        related_pin : "tck";
        timing_type : falling_edge;
        cell_rise(template_1) {
          values("1.000,1.200", \
                 "1.100,1.300");
        }
        cell_fall(template_1) {
          values("0.900,1.100", \
                 "1.000,1.200");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("scan_in[0]") {
      direction : input;
    }
    pin("scan_in[1]") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.000,1.200", \
                 "1.100,1.300");
        }
        cell_fall(template_1) {
          values("0.900,1.100", \
                 "1.000,1.200");
        }
      }
    }
    pin("scan_out[1]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.000,1.200", \
                 "1.100,1.300");
        }
        cell_fall(template_1) {
          values("0.900,1.100", \
                 "1.000,1.200");
        }
      }
    }
    pin("req_valid") {
      direction : input;
    }
    pin("rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.500,1.700", \
                 "1.600,1.800");
        }
        cell_fall(template_1) {
          values("0.900,1.100", \
                 "1.000,1.200");
        }
      }
    }
  }
}
