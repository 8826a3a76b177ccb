/* Hand-written case for check_views.py: ff view */
library (csu_ff) {
  nom_voltage : 0.77;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.13,11.52");
  }
  cell (csu) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 7.55;
    }
    pin("rec_ready") {
      direction : input;
      capacitance : 2.4;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("190.2,186.4",\
 "204.7,200.3");
        }
        fall_constraint(template_1) {
 values("182.2,178.4",\
 "196.7,192.3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-64.8,-60.1",\
 "-70.3,-66.2");
        }
        fall_constraint(template_1) {
 values("-49.8,-45.1",\
 "-55.3,-51.2");
        }
      }
    }
    pin("rec_valid") {
      direction : output;
      capacitance : 0.13;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("340.1,349.6",\
 "362.4,405.8");
        }
        cell_fall(template_2) {
 values("324.1,333.6",\
 "346.4,389.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("357.5,365.1",\
 "365.1,413.6");
        }
        cell_fall(template_2) {
 values("341.5,349.1",\
 "349.1,397.6");
        }
      }
    }
  }
}
