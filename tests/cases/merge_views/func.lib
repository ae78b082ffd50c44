/* Written for tests/test_merge_views.py: a functional view in write_timing_model's form */
library (node_func) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell ("node") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("clk_scan") {
      direction : input;
      clock : true;
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-10.0");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : falling_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("100.0, 110.0");
        }
      }
    }
  }
}
