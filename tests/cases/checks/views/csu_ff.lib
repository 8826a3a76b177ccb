/* Hand-written case for check_views.py: ff view */
library (csu_ff) {
  nom_voltage : 0.77;
  cell (csu) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("rec_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("357.5,365.1",\
 "365.1,413.6");
        }
        cell_fall(template_8) {
 values("357.5,365.1");
        }
      }
    }
  }
}
