// Sandhill-SIC detector top
module sic_top
  import sic_pkg::*;
(
  // samples, node 0
  input  logic         clk_fe0,
  input  logic         rst_fe0_n,
  input  logic [31:0]  fe0_tdata,
  input  logic         fe0_tvalid,
  output logic         fe0_tready,
  input  logic         fe0_tlast,
  input  logic [9:0]   fe0_tuser,

  // samples, node 1
  input  logic         clk_fe1,
  input  logic         rst_fe1_n,
  input  logic [31:0]  fe1_tdata,
  input  logic         fe1_tvalid,
  output logic         fe1_tready,
  input  logic         fe1_tlast,
  input  logic [9:0]   fe1_tuser,

  // samples, node 2
  input  logic         clk_fe2,
  input  logic         rst_fe2_n,
  input  logic [31:0]  fe2_tdata,
  input  logic         fe2_tvalid,
  output logic         fe2_tready,
  input  logic         fe2_tlast,
  input  logic [9:0]   fe2_tuser,

  // samples, node 3
  input  logic         clk_fe3,
  input  logic         rst_fe3_n,
  input  logic [31:0]  fe3_tdata,
  input  logic         fe3_tvalid,
  output logic         fe3_tready,
  input  logic         fe3_tlast,
  input  logic [9:0]   fe3_tuser,

  // channel estimates
  input  logic [127:0] est_tdata,
  input  logic         est_tvalid,
  output logic         est_tready,
  input  logic         est_tlast,
  input  logic [4:0]   est_tuser,

  // soft bits
  output logic [31:0]  soft_tdata,
  output logic         soft_tvalid,
  input  logic         soft_tready,
  output logic         soft_tlast,
  output logic [5:0]   soft_tuser,

  // core clock
  input  logic         clk_core,
  input  logic         rst_core_n,

  // configuration ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  // test
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
