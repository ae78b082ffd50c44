module sic_node(clk_core, rst_core_n, d, q);
  input clk_core;
  input rst_core_n;
  input d;
  output q;
  wire core_clk;
  wire qn;
  wire one;
  AO22x2_ASAP7_75t_R \u_core_clock_mux.u_mux  (
    .A1(clk_core),
    .A2(one),
    .B1(one),
    .B2(one),
    .Y(core_clk)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.u_stage1  (
    .CLK(core_clk),
    .D(d),
    .QN(qn),
    .RESETN(rst_core_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_L \u_out.inv  (
    .A(qn),
    .Y(q)
  );
endmodule
