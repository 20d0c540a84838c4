/* A cut-down slice view for the port-skew check's bad cases: the clock pin and its insertion delay only */
library (port_skew_case) {
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,10,20,40");
  }
  cell (rto_slice) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("60,61,62,64");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("130,131,132,134");
        }
      }
    }
  }
}
