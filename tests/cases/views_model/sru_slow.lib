library (sru_slow) {
  time_unit : "1ns";
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1");
    index_2("0,0.1");
  }
  lu_table_template(delay) {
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
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-0.50000,-0.48000", \
                 "-0.52000,-0.50000");
        }
        fall_constraint(constraint) {
          values("-0.52000,-0.50000", \
                 "-0.54000,-0.52000");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.75000,0.76000", \
                 "0.77000,0.78000");
        }
        fall_constraint(constraint) {
          values("0.75000,0.76000", \
                 "0.77000,0.78000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.40000,0.41000", \
                 "0.42000,0.43000");
        }
        fall_constraint(constraint) {
          values("0.40000,0.41000", \
                 "0.42000,0.43000");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.30000,0.31000", \
                 "0.32000,0.33000");
        }
        fall_constraint(constraint) {
          values("0.30000,0.31000", \
                 "0.32000,0.33000");
        }
      }
    }
    pin("rsp_valid") {
      direction : output;
      capacitance : 0.01;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("1.38000,1.47000", \
                 "1.40000,1.49000");
        }
        cell_fall(delay) {
          values("1.33000,1.42000", \
                 "1.35000,1.44000");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("1.30000,1.39000", \
                 "1.32000,1.41000");
        }
        cell_fall(delay) {
          values("1.31333,1.40333", \
                 "1.33333,1.42333");
        }
      }
    }
  }
}
