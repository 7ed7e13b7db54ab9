/* base/aaf_SS.lib  Base model of the port move cases */
library (aaf_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_2d) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,20,40");
  }
  lu_table_template(delay_2d) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  cell ("aaf") {
    area : 1050.000;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.8014;
      max_transition : 99.19;
    }
    pin("din") {
      direction : input;
      capacitance : 1.2500;
      max_transition : 98.38;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2d) {
          values("50,60,70", "50,70,80");
        }
        fall_constraint(check_2d) {
          values("45,55,65", "55,65,75");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2d) {
          values("20,18,16", "30,28,26");
        }
        fall_constraint(check_2d) {
          values("22,20,18", "32,30,28");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.0989;
      max_transition : 100.00;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2d) {
          values("300,318", "310,328");
        }
        cell_fall(delay_2d) {
          values("302,320", "312,330");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2d) {
          values("330,348", "340,358");
        }
        cell_fall(delay_2d) {
          values("332,350", "342,360");
        }
      }
    }
  }
}
