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

  // ---------------------------------------------------------------- clocks and reset

  logic         core_clk;
  logic         fe_clk;
  logic         ring_clk;
  logic         rst_n;

  // select the scan clock on every root in test mode
  clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_fe_clock_mux (
    .clk_func (clk_fe),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (fe_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_func (clk_ring),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (ring_clk)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  // ---------------------------------------------------------------- launch and Gram pins

  logic         launch_valid_q;
  logic         launch_drop_q;
  logic [3:0]   launch_slot_q;
  logic [4:0]   launch_group_q;
  logic [23:0]  launch_order_q;
  logic         gram_start_q;
  logic [4:0]   gram_group_q;
  logic         launch_take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      launch_valid_q <= 1'b0;
      gram_start_q <= 1'b0;
    end else begin
      launch_valid_q <= launch_valid;
      gram_start_q <= gram_start;
    end
    launch_drop_q <= launch_drop;
    launch_slot_q <= launch_slot;
    launch_group_q <= launch_group;
    launch_order_q <= launch_order;
    gram_group_q <= gram_group;
  end

  assign launch_take = launch_valid_q & !launch_drop_q;

  // ---------------------------------------------------------------- configuration ring

  logic [15:0]  cfg_value;
  logic         cfg_valid;
  logic         misframe;
  logic         lane_late;

  ring_node #(
    .ID       (16'h5C02),
    .RW_RESET (16'h0100),
    .RW_MASK  (16'h0FFF)
  ) u_ring_node (
    .clk_ring       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk_core       (core_clk),
    .rst_core_n     (rst_n),
    .status_core    ({14'd0, misframe, lane_late}),
    .cfg_value      (cfg_value),
    .cfg_valid      (cfg_valid)
  );

  // ---------------------------------------------------------------- ingest

  logic [127:0] head_samples;

  node_ingest u_ingest (
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .clk_fe       (fe_clk),
    .rst_fe_n     (rst_fe_n),
    .fe_tdata     (fe_tdata),
    .fe_tvalid    (fe_tvalid),
    .fe_tready    (fe_tready),
    .fe_tlast     (fe_tlast),
    .fe_tuser     (fe_tuser),
    .clk_core     (core_clk),
    .rst_core_n   (rst_core_n),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_tuser   (head_tuser),
    .head_flushed (head_flushed),
    .head_samples (head_samples),
    .launch_free  (launch_valid_q),
    .misframe     (misframe)
  );

  // ---------------------------------------------------------------- estimates

  logic         est_wr_valid;
  logic [7:0]   est_wr_addr;
  logic [127:0] est_wr_data;
  logic         est_wr_ready;

  node_est u_est (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .est_valid   (est_valid),
    .est_addr    (est_addr),
    .est_data    (est_data),
    .est_ready   (est_ready),
    .store_valid (est_wr_valid),
    .store_addr  (est_wr_addr),
    .store_data  (est_wr_data),
    .store_ready (est_wr_ready)
  );

  // ---------------------------------------------------------------- matched filter

  logic         gram_rd_valid;
  logic [7:0]   gram_rd_addr;
  logic         gram_rd_ready;
  logic [127:0] gram_rd_data;
  logic         res_wr_valid;
  logic [3:0]   res_wr_slot;
  logic [2:0]   res_wr_layer;
  logic [35:0]  res_wr_data;

  node_mf u_mf (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .launch_take    (launch_take),
    .launch_slot    (launch_slot_q),
    .launch_group   (launch_group_q),
    .launch_samples (head_samples),
    .est_wr_valid   (est_wr_valid),
    .est_wr_addr    (est_wr_addr),
    .est_wr_data    (est_wr_data),
    .est_wr_ready   (est_wr_ready),
    .gram_rd_valid  (gram_rd_valid),
    .gram_rd_addr   (gram_rd_addr),
    .gram_rd_ready  (gram_rd_ready),
    .gram_rd_data   (gram_rd_data),
    .res_wr_valid   (res_wr_valid),
    .res_wr_slot    (res_wr_slot),
    .res_wr_layer   (res_wr_layer),
    .res_wr_data    (res_wr_data)
  );

  // ---------------------------------------------------------------- Gram former

  logic         gram_wr_valid;
  logic [7:0]   gram_wr_addr;
  logic [127:0] gram_wr_data;
  logic         gram_wr_ready;
  logic [143:0] gram_diag;
  logic [4:0]   gram_latched_group;
  logic         gram_finished;
  logic         gram_done_q;

  node_gram u_gram (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (gram_start_q),
    .start_group    (gram_group_q),
    .amplitude      (cfg_value[AMPLITUDE_W-1:0]),
    .done           (gram_finished),
    .store_rd_valid (gram_rd_valid),
    .store_rd_addr  (gram_rd_addr),
    .store_rd_ready (gram_rd_ready),
    .store_rd_data  (gram_rd_data),
    .gram_wr_valid  (gram_wr_valid),
    .gram_wr_addr   (gram_wr_addr),
    .gram_wr_data   (gram_wr_data),
    .gram_wr_ready  (gram_wr_ready),
    .gram_diag      (gram_diag),
    .gram_group     (gram_latched_group)
  );

  // register the done pin
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gram_done_q <= 1'b0;
    end else begin
      gram_done_q <= gram_finished;
    end
  end

  assign gram_done = gram_done_q & rst_n;

  // ---------------------------------------------------------------- cancellation and chain

  node_chain u_chain (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chain_in_valid    (chain_in_valid),
    .chain_in_kind     (chain_in_kind),
    .chain_in_slot     (chain_in_slot),
    .chain_in_decided  (chain_in_decided),
    .chain_in_next     (chain_in_next),
    .chain_in_symbol   (chain_in_symbol),
    .chain_in_sum_i    (chain_in_sum_i),
    .chain_in_sum_q    (chain_in_sum_q),
    .chain_out_valid   (chain_out_valid),
    .chain_out_kind    (chain_out_kind),
    .chain_out_slot    (chain_out_slot),
    .chain_out_decided (chain_out_decided),
    .chain_out_next    (chain_out_next),
    .chain_out_symbol  (chain_out_symbol),
    .chain_out_sum_i   (chain_out_sum_i),
    .chain_out_sum_q   (chain_out_sum_q),
    .launch_take       (launch_take),
    .launch_slot       (launch_slot_q),
    .launch_group      (launch_group_q),
    .launch_order      (launch_order_q),
    .res_wr_valid      (res_wr_valid),
    .res_wr_slot       (res_wr_slot),
    .res_wr_layer      (res_wr_layer),
    .res_wr_data       (res_wr_data),
    .gram_wr_valid     (gram_wr_valid),
    .gram_wr_addr      (gram_wr_addr),
    .gram_wr_data      (gram_wr_data),
    .gram_wr_ready     (gram_wr_ready),
    .gram_diag         (gram_diag),
    .gram_group        (gram_latched_group),
    .lane_late         (lane_late)
  );

  // ---------------------------------------------------------------- scan

  // chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
