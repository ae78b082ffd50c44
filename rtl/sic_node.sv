// Sandhill-SIC node partition
module sic_node
  import sic_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         clk_scan,

  // samples
  input  logic [31:0]  fe_tdata,
  input  logic         fe_tvalid,
  output logic         fe_tready,
  input  logic         fe_tlast,
  input  logic [9:0]   fe_tuser,

  // estimate write
  input  logic         est_valid,
  input  logic [7:0]   est_addr,
  input  logic [127:0] est_data,
  output logic         est_ready,

  // RE head and launch
  output logic         head_valid,
  output logic [9:0]   head_tuser,
  output logic         head_flushed,
  input  logic         launch_valid,
  input  logic         launch_drop,
  input  logic [3:0]   launch_slot,
  input  logic [4:0]   launch_group,
  input  logic [23:0]  launch_order,

  // Gram former
  input  logic         gram_start,
  input  logic [4:0]   gram_group,
  output logic         gram_done,

  // chain input
  input  logic         chain_in_valid,
  input  logic [1:0]   chain_in_kind,
  input  logic [3:0]   chain_in_slot,
  input  logic [2:0]   chain_in_decided,
  input  logic [2:0]   chain_in_next,
  input  logic [5:0]   chain_in_symbol,
  input  logic [20:0]  chain_in_sum_i,
  input  logic [20:0]  chain_in_sum_q,

  // chain output
  output logic         chain_out_valid,
  output logic [1:0]   chain_out_kind,
  output logic [3:0]   chain_out_slot,
  output logic [2:0]   chain_out_decided,
  output logic [2:0]   chain_out_next,
  output logic [5:0]   chain_out_symbol,
  output logic [20:0]  chain_out_sum_i,
  output logic [20:0]  chain_out_sum_q,

  // configuration ring
  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
