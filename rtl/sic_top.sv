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

  // clock roots
  logic core_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk_func (clk_ring),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  // reset synchronisers
  logic rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_rst_n)
  );

  // node connections
  logic [3:0]         node_est_ready;
  logic [3:0]         node_est_valid;
  logic [7:0]         node_est_addr;
  logic [127:0]       node_est_data;
  logic [3:0]         head_valid;
  logic [3:0][9:0]    head_tuser;
  logic [3:0]         head_flushed;
  logic [3:0]         launch_valid;
  logic [3:0]         launch_drop;
  logic [3:0]         launch_slot;
  logic [4:0]         launch_group;
  logic [23:0]        launch_order;
  logic               gram_start;
  logic [4:0]         gram_group;
  logic [3:0]         gram_done;

  // chain, node n output to node n+1 input; index 4 is node3's output
  logic [4:0]         chain_valid;
  logic [4:0][1:0]    chain_kind;
  logic [4:0][3:0]    chain_slot;
  logic [4:0][2:0]    chain_decided;
  logic [4:0][2:0]    chain_next;
  logic [3:0][5:0]    chain_symbol;
  logic [4:0][20:0]   chain_sum_i;
  logic [4:0][20:0]   chain_sum_q;

  // ring, index n is the input of node n and index 4 is node3's output
  logic [4:0]         ring_data;
  logic [4:0]         ring_frame;

  // unit connections
  logic               cfg_valid;
  logic [15:0]        noise;
  logic [15:0]        status;
  logic               status_realign;
  logic               status_est_frame;
  logic [31:0]        group_valid;
  logic               invalidate_valid;
  logic [4:0]         invalidate_group;
  logic [4:0]         query_group;
  logic               group_in_flight;
  logic               order_start;
  logic [4:0]         order_group;
  logic               order_done;
  logic               gram_request;
  logic [2:0]         gram_row;
  logic [2:0]         gram_column;
  logic               gram_taken;
  logic               gram_sum_valid;
  logic [2:0]         gram_sum_row;
  logic [2:0]         gram_sum_column;
  logic [20:0]        gram_sum_i;
  logic [20:0]        gram_sum_q;
  logic               slicer_read;
  logic [7:0]         slicer_address;
  logic               launch_read;
  logic [7:0]         launch_address;
  logic               launch_grant;
  logic               output_read;
  logic [7:0]         output_address;
  logic               output_grant;
  logic [63:0]        table_data;
  logic               slot_free_valid;
  logic [3:0]         slot_free_index;
  logic               soft_room;
  logic               first_room;
  logic               event_valid;
  logic               event_sos;
  logic [5:0]         soft_slot;
  logic               soft_write;
  logic [7:0]         soft_address;
  logic [63:0]        soft_data;

  // Register the ring at its pins. The ring runs through eight registers in all:
  // the input register, the five ring nodes and two return registers.
  logic ring_in_data_q;
  logic ring_in_frame_q;
  logic ring_return_data;
  logic ring_return_frame;
  logic ring_out_frame_q;

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      ring_in_frame_q <= 1'b0;
      ring_return_frame <= 1'b0;
      ring_out_frame_q <= 1'b0;
    end else begin
      ring_in_frame_q <= ring_in_frame;
      ring_return_frame <= ring_frame[4];
      ring_out_frame_q <= ring_return_frame;
    end
  end

  // Drop the outgoing frame as soon as the ring reset asserts
  assign ring_out_frame = ring_out_frame_q & ring_rst_n;

  always_ff @(posedge ring_clock) begin
    ring_in_data_q <= ring_in_data;
    ring_return_data <= ring_data[4];
    ring_out_data <= ring_return_data;
  end

  // Top registers on the ring
  assign status = {14'd0, status_est_frame, status_realign};

  ring_node #(
    .ID       (16'h5C12),
    .RW_RESET (16'h0010),
    .RW_MASK  (16'hFFFF)
  ) u_ring_node (
    .clk_ring       (ring_clock),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data_q),
    .ring_in_frame  (ring_in_frame_q),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .clk_core       (core_clock),
    .rst_core_n     (rst_n),
    .status_core    (status),
    .cfg_value      (noise),
    .cfg_valid      (cfg_valid)
  );

  // Scan chains pass through the nodes in RTL and are stitched by the flow
  logic [4:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = 8'd0;

  // Nodes, west to east; each gets the raw clocks and resets and muxes its own
  sic_node u_node0 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fe            (clk_fe0),
    .rst_fe_n          (rst_fe0_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_scan          (clk_scan),
    .fe_tdata          (fe0_tdata),
    .fe_tvalid         (fe0_tvalid),
    .fe_tready         (fe0_tready),
    .fe_tlast          (fe0_tlast),
    .fe_tuser          (fe0_tuser),
    .est_valid         (node_est_valid[0]),
    .est_addr          (node_est_addr),
    .est_data          (node_est_data),
    .est_ready         (node_est_ready[0]),
    .head_valid        (head_valid[0]),
    .head_tuser        (head_tuser[0]),
    .head_flushed      (head_flushed[0]),
    .launch_valid      (launch_valid[0]),
    .launch_drop       (launch_drop[0]),
    .launch_slot       (launch_slot),
    .launch_group      (launch_group),
    .launch_order      (launch_order),
    .gram_start        (gram_start),
    .gram_group        (gram_group),
    .gram_done         (gram_done[0]),
    .chain_in_valid    (chain_valid[0]),
    .chain_in_kind     (chain_kind[0]),
    .chain_in_slot     (chain_slot[0]),
    .chain_in_decided  (chain_decided[0]),
    .chain_in_next     (chain_next[0]),
    .chain_in_symbol   (chain_symbol[0]),
    .chain_in_sum_i    (chain_sum_i[0]),
    .chain_in_sum_q    (chain_sum_q[0]),
    .chain_out_valid   (chain_valid[1]),
    .chain_out_kind    (chain_kind[1]),
    .chain_out_slot    (chain_slot[1]),
    .chain_out_decided (chain_decided[1]),
    .chain_out_next    (chain_next[1]),
    .chain_out_symbol  (chain_symbol[1]),
    .chain_out_sum_i   (chain_sum_i[1]),
    .chain_out_sum_q   (chain_sum_q[1]),
    .ring_in_data      (ring_data[0]),
    .ring_in_frame     (ring_frame[0]),
    .ring_out_data     (ring_data[1]),
    .ring_out_frame    (ring_frame[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  sic_node u_node1 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fe            (clk_fe1),
    .rst_fe_n          (rst_fe1_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_scan          (clk_scan),
    .fe_tdata          (fe1_tdata),
    .fe_tvalid         (fe1_tvalid),
    .fe_tready         (fe1_tready),
    .fe_tlast          (fe1_tlast),
    .fe_tuser          (fe1_tuser),
    .est_valid         (node_est_valid[1]),
    .est_addr          (node_est_addr),
    .est_data          (node_est_data),
    .est_ready         (node_est_ready[1]),
    .head_valid        (head_valid[1]),
    .head_tuser        (head_tuser[1]),
    .head_flushed      (head_flushed[1]),
    .launch_valid      (launch_valid[1]),
    .launch_drop       (launch_drop[1]),
    .launch_slot       (launch_slot),
    .launch_group      (launch_group),
    .launch_order      (launch_order),
    .gram_start        (gram_start),
    .gram_group        (gram_group),
    .gram_done         (gram_done[1]),
    .chain_in_valid    (chain_valid[1]),
    .chain_in_kind     (chain_kind[1]),
    .chain_in_slot     (chain_slot[1]),
    .chain_in_decided  (chain_decided[1]),
    .chain_in_next     (chain_next[1]),
    .chain_in_symbol   (chain_symbol[1]),
    .chain_in_sum_i    (chain_sum_i[1]),
    .chain_in_sum_q    (chain_sum_q[1]),
    .chain_out_valid   (chain_valid[2]),
    .chain_out_kind    (chain_kind[2]),
    .chain_out_slot    (chain_slot[2]),
    .chain_out_decided (chain_decided[2]),
    .chain_out_next    (chain_next[2]),
    .chain_out_symbol  (chain_symbol[2]),
    .chain_out_sum_i   (chain_sum_i[2]),
    .chain_out_sum_q   (chain_sum_q[2]),
    .ring_in_data      (ring_data[1]),
    .ring_in_frame     (ring_frame[1]),
    .ring_out_data     (ring_data[2]),
    .ring_out_frame    (ring_frame[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  sic_node u_node2 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fe            (clk_fe2),
    .rst_fe_n          (rst_fe2_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_scan          (clk_scan),
    .fe_tdata          (fe2_tdata),
    .fe_tvalid         (fe2_tvalid),
    .fe_tready         (fe2_tready),
    .fe_tlast          (fe2_tlast),
    .fe_tuser          (fe2_tuser),
    .est_valid         (node_est_valid[2]),
    .est_addr          (node_est_addr),
    .est_data          (node_est_data),
    .est_ready         (node_est_ready[2]),
    .head_valid        (head_valid[2]),
    .head_tuser        (head_tuser[2]),
    .head_flushed      (head_flushed[2]),
    .launch_valid      (launch_valid[2]),
    .launch_drop       (launch_drop[2]),
    .launch_slot       (launch_slot),
    .launch_group      (launch_group),
    .launch_order      (launch_order),
    .gram_start        (gram_start),
    .gram_group        (gram_group),
    .gram_done         (gram_done[2]),
    .chain_in_valid    (chain_valid[2]),
    .chain_in_kind     (chain_kind[2]),
    .chain_in_slot     (chain_slot[2]),
    .chain_in_decided  (chain_decided[2]),
    .chain_in_next     (chain_next[2]),
    .chain_in_symbol   (chain_symbol[2]),
    .chain_in_sum_i    (chain_sum_i[2]),
    .chain_in_sum_q    (chain_sum_q[2]),
    .chain_out_valid   (chain_valid[3]),
    .chain_out_kind    (chain_kind[3]),
    .chain_out_slot    (chain_slot[3]),
    .chain_out_decided (chain_decided[3]),
    .chain_out_next    (chain_next[3]),
    .chain_out_symbol  (chain_symbol[3]),
    .chain_out_sum_i   (chain_sum_i[3]),
    .chain_out_sum_q   (chain_sum_q[3]),
    .ring_in_data      (ring_data[2]),
    .ring_in_frame     (ring_frame[2]),
    .ring_out_data     (ring_data[3]),
    .ring_out_frame    (ring_frame[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3])
  );

  sic_node u_node3 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fe            (clk_fe3),
    .rst_fe_n          (rst_fe3_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .clk_scan          (clk_scan),
    .fe_tdata          (fe3_tdata),
    .fe_tvalid         (fe3_tvalid),
    .fe_tready         (fe3_tready),
    .fe_tlast          (fe3_tlast),
    .fe_tuser          (fe3_tuser),
    .est_valid         (node_est_valid[3]),
    .est_addr          (node_est_addr),
    .est_data          (node_est_data),
    .est_ready         (node_est_ready[3]),
    .head_valid        (head_valid[3]),
    .head_tuser        (head_tuser[3]),
    .head_flushed      (head_flushed[3]),
    .launch_valid      (launch_valid[3]),
    .launch_drop       (launch_drop[3]),
    .launch_slot       (launch_slot),
    .launch_group      (launch_group),
    .launch_order      (launch_order),
    .gram_start        (gram_start),
    .gram_group        (gram_group),
    .gram_done         (gram_done[3]),
    .chain_in_valid    (chain_valid[3]),
    .chain_in_kind     (chain_kind[3]),
    .chain_in_slot     (chain_slot[3]),
    .chain_in_decided  (chain_decided[3]),
    .chain_in_next     (chain_next[3]),
    .chain_in_symbol   (chain_symbol[3]),
    .chain_in_sum_i    (chain_sum_i[3]),
    .chain_in_sum_q    (chain_sum_q[3]),
    .chain_out_valid   (chain_valid[4]),
    .chain_out_kind    (chain_kind[4]),
    .chain_out_slot    (chain_slot[4]),
    .chain_out_decided (chain_decided[4]),
    .chain_out_next    (chain_next[4]),
    .chain_out_symbol  (),
    .chain_out_sum_i   (chain_sum_i[4]),
    .chain_out_sum_q   (chain_sum_q[4]),
    .ring_in_data      (ring_data[3]),
    .ring_in_frame     (ring_frame[3]),
    .ring_out_data     (ring_data[4]),
    .ring_out_frame    (ring_frame[4]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4])
  );

  // Estimate intake
  top_est u_est (
    .clk              (core_clock),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .est_tdata        (est_tdata),
    .est_tvalid       (est_tvalid),
    .est_tready       (est_tready),
    .est_tlast        (est_tlast),
    .est_tuser        (est_tuser),
    .cfg_valid        (cfg_valid),
    .node_est_ready   (node_est_ready),
    .node_est_valid   (node_est_valid),
    .node_est_addr    (node_est_addr),
    .node_est_data    (node_est_data),
    .gram_start       (gram_start),
    .gram_group       (gram_group),
    .node_gram_done   (gram_done),
    .invalidate_valid (invalidate_valid),
    .invalidate_group (invalidate_group),
    .query_group      (query_group),
    .group_in_flight  (group_in_flight),
    .order_start      (order_start),
    .order_group      (order_group),
    .order_done       (order_done),
    .status_est_frame (status_est_frame)
  );

  // Ordering and order table
  top_order u_order (
    .clk              (core_clock),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .noise            (noise),
    .invalidate_valid (invalidate_valid),
    .invalidate_group (invalidate_group),
    .order_start      (order_start),
    .order_group      (order_group),
    .order_done       (order_done),
    .group_valid      (group_valid),
    .gram_request     (gram_request),
    .gram_row         (gram_row),
    .gram_column      (gram_column),
    .gram_taken       (gram_taken),
    .gram_sum_valid   (gram_sum_valid),
    .gram_sum_row     (gram_sum_row),
    .gram_sum_column  (gram_sum_column),
    .gram_sum_i       (gram_sum_i),
    .gram_sum_q       (gram_sum_q),
    .slicer_read      (slicer_read),
    .slicer_address   (slicer_address),
    .launch_read      (launch_read),
    .launch_address   (launch_address),
    .launch_grant     (launch_grant),
    .output_read      (output_read),
    .output_address   (output_address),
    .output_grant     (output_grant),
    .table_data       (table_data)
  );

  // Launch control
  top_launch u_launch (
    .clk             (core_clock),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_tuser      (head_tuser),
    .head_flushed    (head_flushed),
    .launch_valid    (launch_valid),
    .launch_drop     (launch_drop),
    .launch_slot     (launch_slot),
    .launch_group    (launch_group),
    .launch_order    (launch_order),
    .group_valid     (group_valid),
    .table_read      (launch_read),
    .table_address   (launch_address),
    .table_grant     (launch_grant),
    .table_order     (table_data[55:32]),
    .slot_free_valid (slot_free_valid),
    .slot_free_index (slot_free_index),
    .soft_room       (soft_room),
    .first_room      (first_room),
    .event_valid     (event_valid),
    .event_sos       (event_sos),
    .status_realign  (status_realign)
  );

  // Slicer and token return
  top_slicer u_slicer (
    .clk               (core_clock),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chain_out_valid   (chain_valid[4]),
    .chain_out_kind    (chain_kind[4]),
    .chain_out_slot    (chain_slot[4]),
    .chain_out_decided (chain_decided[4]),
    .chain_out_next    (chain_next[4]),
    .chain_out_sum_i   (chain_sum_i[4]),
    .chain_out_sum_q   (chain_sum_q[4]),
    .chain_in_valid    (chain_valid[0]),
    .chain_in_kind     (chain_kind[0]),
    .chain_in_slot     (chain_slot[0]),
    .chain_in_decided  (chain_decided[0]),
    .chain_in_next     (chain_next[0]),
    .chain_in_symbol   (chain_symbol[0]),
    .chain_in_sum_i    (chain_sum_i[0]),
    .chain_in_sum_q    (chain_sum_q[0]),
    .event_valid       (event_valid),
    .event_slot        (launch_slot),
    .event_group       (launch_group),
    .event_order       (launch_order),
    .event_soft_slot   (soft_slot),
    .first_room        (first_room),
    .slot_free_valid   (slot_free_valid),
    .slot_free_index   (slot_free_index),
    .table_read        (slicer_read),
    .table_address     (slicer_address),
    .table_data        (table_data[31:0]),
    .gram_request      (gram_request),
    .gram_row          (gram_row),
    .gram_column       (gram_column),
    .gram_taken        (gram_taken),
    .gram_sum_valid    (gram_sum_valid),
    .gram_sum_row      (gram_sum_row),
    .gram_sum_column   (gram_sum_column),
    .gram_sum_i        (gram_sum_i),
    .gram_sum_q        (gram_sum_q),
    .soft_write        (soft_write),
    .soft_address      (soft_address),
    .soft_data         (soft_data)
  );

  // Soft-bit buffer and output stream
  top_softbuf u_softbuf (
    .clk             (core_clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .soft_write      (soft_write),
    .soft_address    (soft_address),
    .soft_data       (soft_data),
    .event_valid     (event_valid),
    .event_group     (launch_group),
    .event_sos       (event_sos),
    .soft_slot       (soft_slot),
    .soft_room       (soft_room),
    .query_group     (query_group),
    .group_in_flight (group_in_flight),
    .table_read      (output_read),
    .table_address   (output_address),
    .table_grant     (output_grant),
    .table_order     (table_data[55:32]),
    .soft_tdata      (soft_tdata),
    .soft_tvalid     (soft_tvalid),
    .soft_tready     (soft_tready),
    .soft_tlast      (soft_tlast),
    .soft_tuser      (soft_tuser)
  );

endmodule
