// Node matched filter and channel store
module node_mf
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // launch
  input  logic         launch_take,
  input  logic [3:0]   launch_slot,
  input  logic [4:0]   launch_group,
  input  logic [127:0] launch_samples,

  // estimate writes
  input  logic         est_wr_valid,
  input  logic [7:0]   est_wr_addr,
  input  logic [127:0] est_wr_data,
  output logic         est_wr_ready,

  // Gram-former reads
  input  logic         gram_rd_valid,
  input  logic [7:0]   gram_rd_addr,
  output logic         gram_rd_ready,
  output logic [127:0] gram_rd_data,

  // residual writes
  output logic         res_wr_valid,
  output logic [3:0]   res_wr_slot,
  output logic [2:0]   res_wr_layer,
  output logic [35:0]  res_wr_data
);

  localparam int ACC_W = 20;
  localparam int PART_W = 17;

  // the two-pass rotation below is built for four MACs
  if (MACS != 4) begin : g_macs_check
    $error("node_mf supports MACS = 4 only");
  end

  // ---------------------------------------------------------------- read sequencer

  logic         busy_q;
  logic [3:0]   step_q;
  logic [4:0]   group_q;
  logic [3:0]   slot_q;
  logic         filter_read;
  logic [2:0]   read_antenna;
  logic [4:0]   read_group;
  logic [3:0]   read_slot;

  // read one word on every even step of the interval, the first in the launch cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
    end else if (launch_take) begin
      busy_q <= 1'b1;
      step_q <= 4'd1;
    end else if (busy_q) begin
      busy_q <= step_q != 4'd15;
      step_q <= step_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_take) begin
      group_q <= launch_group;
      slot_q <= launch_slot;
    end
  end

  assign filter_read = launch_take | (busy_q & !step_q[0]);
  assign read_antenna = launch_take ? 3'd0 : step_q[3:1];
  assign read_group = launch_take ? launch_group : group_q;
  assign read_slot = launch_take ? launch_slot : slot_q;

  // capture the samples of the launched RE
  logic         samples_clk;
  logic [127:0] samples_q;

  clock_gate u_samples_gate (
    .clk         (clk),
    .enable      (launch_take | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    samples_q <= launch_samples;
  end

  // ---------------------------------------------------------------- channel store

  logic         store_ce;
  logic         store_we;
  logic [7:0]   store_addr;
  logic [127:0] store_rdata;

  // serve the filter first, then estimate writes, then Gram reads
  assign est_wr_ready = !filter_read;
  assign gram_rd_ready = !filter_read & !est_wr_valid;
  assign store_ce = filter_read | est_wr_valid | gram_rd_valid;
  assign store_we = !filter_read & est_wr_valid;

  always_comb begin
    if (filter_read) begin
      store_addr = {read_group, read_antenna};
    end else if (est_wr_valid) begin
      store_addr = est_wr_addr;
    end else begin
      store_addr = gram_rd_addr;
    end
  end

  sram_256x128 u_channel_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (est_wr_data),
    .rdata (store_rdata)
  );

  assign gram_rd_data = store_rdata;

  // ---------------------------------------------------------------- operands

  logic         capture_valid_q;
  logic [2:0]   capture_antenna_q;
  logic [3:0]   capture_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= filter_read;
    end
    capture_antenna_q <= read_antenna;
    capture_slot_q <= read_slot;
  end

  logic         operand_clk;
  logic [63:0]  channel_q;
  logic [63:0]  channel_upper_q;
  logic [15:0]  sample_q;
  logic         operand_valid_q;
  logic         operand_upper_q;
  logic         operand_first_q;
  logic         operand_last_q;
  logic [3:0]   operand_slot_q;

  // take users 0 to 3 from the read word now and users 4 to 7 a cycle later
  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      channel_q <= store_rdata[63:0];
    end else begin
      channel_q <= channel_upper_q;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (capture_valid_q | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    channel_upper_q <= store_rdata[127:64];
    sample_q <= samples_q[16*capture_antenna_q +: 16];
    operand_first_q <= capture_antenna_q == 3'd0;
    operand_last_q <= capture_antenna_q == 3'd7;
    operand_slot_q <= capture_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      operand_upper_q <= 1'b0;
    end else begin
      operand_valid_q <= capture_valid_q | (operand_valid_q & !operand_upper_q);
      operand_upper_q <= !capture_valid_q;
    end
  end

  // ---------------------------------------------------------------- products

  logic signed [15:0] product_rr_q [MACS];
  logic signed [15:0] product_ii_q [MACS];
  logic signed [15:0] product_ri_q [MACS];
  logic signed [15:0] product_ir_q [MACS];
  logic               product_valid_q;
  logic               product_upper_q;
  logic               product_first_q;
  logic               product_last_q;
  logic [3:0]         product_slot_q;

  for (genvar mac = 0; mac < MACS; mac++) begin : g_product
    logic signed [7:0] channel_re;
    logic signed [7:0] channel_im;
    logic signed [7:0] sample_re;
    logic signed [7:0] sample_im;

    assign channel_re = channel_q[16*mac +: 8];
    assign channel_im = channel_q[16*mac+8 +: 8];
    assign sample_re = sample_q[7:0];
    assign sample_im = sample_q[15:8];

    always_ff @(posedge clk) begin
      product_rr_q[mac] <= channel_re * sample_re;
      product_ii_q[mac] <= channel_im * sample_im;
      product_ri_q[mac] <= channel_re * sample_im;
      product_ir_q[mac] <= channel_im * sample_re;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
    product_upper_q <= operand_upper_q;
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
    product_slot_q <= operand_slot_q;
  end

  // ---------------------------------------------------------------- conjugate sums

  logic signed [PART_W-1:0] part_i_q [MACS];
  logic signed [PART_W-1:0] part_q_q [MACS];
  logic                     part_valid_q;
  logic                     part_upper_q;
  logic                     part_first_q;
  logic                     part_last_q;
  logic [3:0]               part_slot_q;

  // form conj(H) * y
  for (genvar mac = 0; mac < MACS; mac++) begin : g_part
    always_ff @(posedge clk) begin
      part_i_q[mac] <= PART_W'(product_rr_q[mac]) + PART_W'(product_ii_q[mac]);
      part_q_q[mac] <= PART_W'(product_ri_q[mac]) - PART_W'(product_ir_q[mac]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= product_valid_q;
    end
    part_upper_q <= product_upper_q;
    part_first_q <= product_first_q;
    part_last_q <= product_last_q;
    part_slot_q <= product_slot_q;
  end

  // ---------------------------------------------------------------- accumulators

  // Each MAC owns two accumulators that swap every cycle, so users u and u+4
  // alternate without a select. Every RE loads on its first antenna.
  logic signed [ACC_W-1:0] lead_i_q [MACS];
  logic signed [ACC_W-1:0] lead_q_q [MACS];
  logic signed [ACC_W-1:0] trail_i_q [MACS];
  logic signed [ACC_W-1:0] trail_q_q [MACS];

  for (genvar mac = 0; mac < MACS; mac++) begin : g_accumulate
    always_ff @(posedge clk) begin
      lead_i_q[mac] <= (part_first_q ? ACC_W'(0) : trail_i_q[mac]) + ACC_W'(part_i_q[mac]);
      lead_q_q[mac] <= (part_first_q ? ACC_W'(0) : trail_q_q[mac]) + ACC_W'(part_q_q[mac]);
      trail_i_q[mac] <= lead_i_q[mac];
      trail_q_q[mac] <= lead_q_q[mac];
    end
  end

  logic       finished_q;
  logic [3:0] finished_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
    end else begin
      finished_q <= part_valid_q & part_last_q & part_upper_q;
    end
    finished_slot_q <= part_slot_q;
  end

  // ---------------------------------------------------------------- residual writes

  logic        result_clk;
  logic [35:0] result_q [LAYERS];
  logic        write_busy_q;
  logic [2:0]  write_layer_q;
  logic [3:0]  write_slot_q;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finished_q | write_busy_q | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  // round to the residual LSB, (s + 2) >>> 2 as s[19:2] + s[1], then shift out one user per cycle
  function automatic logic [17:0] round_sum(input logic [ACC_W-2:0] half_sum);
    return half_sum[ACC_W-2:1] + 18'(half_sum[0]);
  endfunction

  for (genvar user = 0; user < LAYERS; user++) begin : g_result
    logic [35:0] rounded;

    if (user < MACS) begin : g_lower
      assign rounded = {round_sum(trail_q_q[user][ACC_W-1:1]), round_sum(trail_i_q[user][ACC_W-1:1])};
    end else begin : g_upper
      assign rounded = {round_sum(lead_q_q[user-MACS][ACC_W-1:1]), round_sum(lead_i_q[user-MACS][ACC_W-1:1])};
    end

    if (user < LAYERS - 1) begin : g_shift
      always_ff @(posedge result_clk) begin
        if (finished_q) begin
          result_q[user] <= rounded;
        end else begin
          result_q[user] <= result_q[user+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge result_clk) begin
        if (finished_q) begin
          result_q[user] <= rounded;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy_q <= 1'b0;
      write_layer_q <= 3'd0;
    end else if (finished_q) begin
      write_busy_q <= 1'b1;
      write_layer_q <= 3'd0;
    end else if (write_busy_q) begin
      write_busy_q <= write_layer_q != 3'd7;
      write_layer_q <= write_layer_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finished_q) begin
      write_slot_q <= finished_slot_q;
    end
  end

  assign res_wr_valid = write_busy_q;
  assign res_wr_slot = write_slot_q;
  assign res_wr_layer = write_layer_q;
  assign res_wr_data = result_q[0];

  // check the launch spacing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (launch_take) begin
        launch_spacing : assert (!busy_q);
      end
      if (finished_q) begin
        write_spacing : assert (!write_busy_q);
      end
      if (capture_valid_q) begin
        second_pass_free : assert (!(operand_valid_q && !operand_upper_q));
      end
    end
  end

endmodule
