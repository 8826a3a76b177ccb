/* Hand-written case for check_views.py: ff view that carries the ss values */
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
 values("307.1,301.5",\
 "328.2,322.7");
        }
        fall_constraint(template_1) {
 values("299.1,293.5",\
 "320.2,314.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-86.6,-80.2",\
 "-95.1,-89.4");
        }
        fall_constraint(template_1) {
 values("-71.6,-65.2",\
 "-80.1,-74.4");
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
 values("600.8,616.8",\
 "640.2,720.5");
        }
        cell_fall(template_2) {
 values("584.8,600.8",\
 "624.2,704.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("614.9,630.9",\
 "630.9,735.4");
        }
        cell_fall(template_2) {
 values("598.9,614.9",\
 "614.9,719.4");
        }
      }
    }
  }
}
