/* Written for tests/test_merge_views.py: the shift-mode view of the same cell, with a data pin that has no clk_scan arc */
library (node_shift) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell ("node") {
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk_scan";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
    }
    pin("data_in") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk_scan";
        timing_type : falling_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("200.0, 210.0");
        }
      }
    }
  }
}
