// Hop cancellation, lanes and residual memories
module node_cancel
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // token in the input register
  input  logic         hop_valid,
  input  logic [1:0]   hop_kind,
  input  logic [3:0]   hop_slot,
  input  logic [2:0]   hop_decided,
  input  logic [2:0]   hop_next,
  input  logic [5:0]   hop_symbol,
  input  logic [23:0]  hop_term,

  // term for the running sum, one cycle before the output register
  output logic [18:0]  hop_operand_i,
  output logic [18:0]  hop_operand_q,

  // lane jobs
  input  logic         job_valid,
  input  logic [3:0]   job_slot,
  input  logic [2:0]   job_target,
  output logic [3:0]   context_slot,
  input  logic [4:0]   context_group,
  input  logic [23:0]  context_order,
  input  logic [35:0]  context_decisions,
  output logic [1:0]   term_valid,
  output logic [1:0][3:0]  term_slot,
  output logic [1:0][23:0] term_value,
  output logic [15:0]  job_done,

  // matched-filter results
  input  logic         res_wr_valid,
  input  logic [3:0]   res_wr_slot,
  input  logic [2:0]   res_wr_layer,
  input  logic [35:0]  res_wr_data,

  // Gram former
  input  logic         gram_wr_valid,
  input  logic [7:0]   gram_wr_addr,
  input  logic [127:0] gram_wr_data,
  output logic         gram_wr_ready,
  input  logic [143:0] gram_diag,
  input  logic [4:0]   gram_group
);

  localparam int JOB_DEPTH = 8;

  logic         hop_residual;
  logic         hop_read_a;
  logic         hop_read_b;
  logic         hop_gram;
  logic [5:0]   hop_residual_address;
  logic [7:0]   hop_gram_address;
  logic [7:0][17:0] diagonals;
  logic [7:0][14:0] multiples_real;
  logic [7:0][14:0] multiples_imag;

  logic         read_residual;
  logic         read_bypass;
  logic [35:0]  read_bypass_data;
  logic [1:0]   probe_hit;
  logic [1:0][35:0] probe_data;
  logic         read_subtract;
  logic         read_gram;
  logic         read_odd;
  logic [2:0]   read_code_i;
  logic [2:0]   read_code_q;
  logic [2:0]   read_column;
  logic         read_diagonal;
  logic [17:0]  read_diagonal_value;
  logic [7:0][14:0] read_multiples_real;
  logic [7:0][14:0] read_multiples_imag;

  logic [63:0]  residual_a_data;
  logic [63:0]  residual_b_data;
  logic [127:0] gram_data;
  logic [35:0]  residual_word;
  logic [14:0]  add_real_i;
  logic [14:0]  add_imag_i;
  logic [14:0]  add_real_q;
  logic [14:0]  add_imag_q;
  logic [15:0]  product_i;
  logic [15:0]  product_q;
  logic [18:0]  cancel_i;
  logic [18:0]  cancel_q;
  logic [7:0][17:0] gram_terms;
  logic [17:0]  gram_term;
  logic [11:0]  gram_term_i;
  logic [11:0]  gram_term_q;

  logic [JOB_DEPTH-1:0][3:0] job_queue_slot;
  logic [JOB_DEPTH-1:0][2:0] job_queue_target;
  logic [2:0]   job_write;
  logic [2:0]   job_read;
  logic [3:0]   job_count;
  logic         job_head_valid;
  logic         job_push;
  logic         job_pop;
  logic [2:0]   job_head_target;

  logic [1:0]   lane_ready;
  logic [1:0]   lane_start;
  logic [1:0]   row_request;
  logic [1:0][7:0] row_address;
  logic [1:0]   row_grant;
  logic [1:0]   residual_request;
  logic [1:0]   residual_odd;
  logic [1:0][5:0] residual_address;
  logic [1:0]   residual_grant;
  logic [1:0]   write_valid;
  logic [1:0][3:0] write_slot;
  logic [1:0][2:0] write_layer;
  logic [1:0][35:0] write_data;
  logic [1:0]   write_grant;
  logic [1:0][15:0] lane_done;

  logic         residual_a_ren;
  logic [5:0]   residual_a_raddr;
  logic         residual_b_ren;
  logic [5:0]   residual_b_raddr;
  logic         residual_a_wen;
  logic [5:0]   residual_a_waddr;
  logic [63:0]  residual_a_wdata;
  logic         residual_b_wen;
  logic [5:0]   residual_b_waddr;
  logic [63:0]  residual_b_wdata;
  logic         mf_write_a;
  logic         mf_write_b;
  logic         gram_ce;
  logic         gram_we;
  logic [7:0]   gram_address;

  // decode the hop reads
  assign hop_residual = hop_valid && !hop_kind[1];
  assign hop_read_a = hop_residual && !hop_slot[0];
  assign hop_read_b = hop_residual && hop_slot[0];
  assign hop_gram = hop_valid && hop_kind == KIND_GRAM && hop_decided != hop_next;
  assign hop_residual_address = {hop_slot[3:1], hop_next};
  assign hop_gram_address = {gram_group, hop_decided};
  assign diagonals = gram_diag;

  // form the multiples of the slot's hop term
  node_multiples u_multiples_real (
    .term     (hop_term[11:0]),
    .multiples(multiples_real)
  );

  node_multiples u_multiples_imag (
    .term     (hop_term[23:12]),
    .multiples(multiples_imag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_residual <= 1'b0;
      read_subtract <= 1'b0;
      read_gram <= 1'b0;
    end else begin
      read_residual <= hop_residual;
      read_subtract <= hop_valid && hop_kind == KIND_DATA;
      read_gram <= hop_valid && hop_kind == KIND_GRAM;
    end
  end

  // take a result still queued for write back instead of the macro word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bypass <= 1'b0;
    end else begin
      read_bypass <= hop_residual && probe_hit != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    read_bypass_data <= probe_hit[0] ? probe_data[0] : probe_data[1];
    read_odd <= hop_slot[0];
    read_code_i <= hop_symbol[2:0];
    read_code_q <= hop_symbol[5:3];
    read_column <= (hop_next < hop_decided) ? hop_next : hop_next - 3'd1;
    read_diagonal <= hop_decided == hop_next;
    read_diagonal_value <= diagonals[hop_decided];
    read_multiples_real <= multiples_real;
    read_multiples_imag <= multiples_imag;
  end

  // drop the word bits above the residual, always written as zero
  logic unused_residual_bits;
  assign unused_residual_bits = ^{residual_a_data[63:36], residual_b_data[63:36]};

  // pick the residual word
  always_comb begin
    if (read_bypass) begin
      residual_word = read_bypass_data;
    end else if (read_odd) begin
      residual_word = residual_b_data[35:0];
    end else begin
      residual_word = residual_a_data[35:0];
    end
  end

  // select the multiples by the decision, r - T*d as r + (-Tr*dI) + Ti*dQ and r + (-Tr*dQ) + (-Ti*dI)
  assign add_real_i = read_subtract ? read_multiples_real[~read_code_i] : 15'd0;
  assign add_imag_i = read_subtract ? read_multiples_imag[read_code_q] : 15'd0;
  assign add_real_q = read_subtract ? read_multiples_real[~read_code_q] : 15'd0;
  assign add_imag_q = read_subtract ? read_multiples_imag[~read_code_i] : 15'd0;

  // Add the two products first so the macro word, which arrives last, passes a single adder.
  assign product_i = {add_real_i[14], add_real_i} + {add_imag_i[14], add_imag_i};
  assign product_q = {add_real_q[14], add_real_q} + {add_imag_q[14], add_imag_q};
  assign cancel_i = {residual_word[17], residual_word[17:0]} + {{3{product_i[15]}}, product_i};
  assign cancel_q = {residual_word[35], residual_word[35:18]} + {{3{product_q[15]}}, product_q};

  // dequantise the Gram term
  assign gram_terms = {18'd0, gram_data[125:0]};
  assign gram_term = gram_terms[read_column];
  assign gram_term_i = {{3{gram_term[8]}}, gram_term[8:0]} << gram_data[127:126];
  assign gram_term_q = {{3{gram_term[17]}}, gram_term[17:9]} << gram_data[127:126];

  always_ff @(posedge clk) begin
    if (read_residual) begin
      hop_operand_i <= cancel_i;
      hop_operand_q <= cancel_q;
    end else if (read_gram && read_diagonal) begin
      hop_operand_i <= {1'b0, read_diagonal_value};
      hop_operand_q <= 19'd0;
    end else if (read_gram) begin
      hop_operand_i <= {{7{gram_term_i[11]}}, gram_term_i};
      hop_operand_q <= {{7{gram_term_q[11]}}, gram_term_q};
    end else begin
      hop_operand_i <= 19'd0;
      hop_operand_q <= 19'd0;
    end
  end

  // queue lane jobs
  assign job_head_valid = job_count != 4'd0;
  assign job_pop = |lane_start;
  assign job_push = job_valid && (job_count != 4'(JOB_DEPTH) || job_pop);
  assign context_slot = job_queue_slot[job_read];
  assign job_head_target = job_queue_target[job_read];

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue_slot[job_write] <= job_slot;
      job_queue_target[job_write] <= job_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= 3'd0;
      job_read <= 3'd0;
      job_count <= 4'd0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 3'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 3'd1;
      end
      if (job_push && !job_pop) begin
        job_count <= job_count + 4'd1;
      end else if (job_pop && !job_push) begin
        job_count <= job_count - 4'd1;
      end
    end
  end

  // start the head job on the first free lane
  assign lane_start[0] = job_head_valid && lane_ready[0];
  assign lane_start[1] = job_head_valid && !lane_ready[0] && lane_ready[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    node_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start           (lane_start[lane]),
      .start_slot      (context_slot),
      .start_target    (job_head_target),
      .start_group     (context_group),
      .start_order     (context_order),
      .start_decisions (context_decisions),
      .ready           (lane_ready[lane]),
      .row_request     (row_request[lane]),
      .row_address     (row_address[lane]),
      .row_grant       (row_grant[lane]),
      .row_data        (gram_data),
      .residual_request(residual_request[lane]),
      .residual_odd    (residual_odd[lane]),
      .residual_address(residual_address[lane]),
      .residual_grant  (residual_grant[lane]),
      .residual_a_data (residual_a_data[35:0]),
      .residual_b_data (residual_b_data[35:0]),
      .term_valid      (term_valid[lane]),
      .term_slot       (term_slot[lane]),
      .term_value      (term_value[lane]),
      .write_valid     (write_valid[lane]),
      .write_slot      (write_slot[lane]),
      .write_layer     (write_layer[lane]),
      .write_data      (write_data[lane]),
      .write_grant     (write_grant[lane]),
      .probe_slot      (hop_slot),
      .probe_layer     (hop_next),
      .probe_hit       (probe_hit[lane]),
      .probe_data      (probe_data[lane]),
      .done            (lane_done[lane])
    );
  end

  assign job_done = lane_done[0] | lane_done[1];

  // arbitrate residual reads: hop, lane 0, lane 1
  assign residual_grant[0] = residual_request[0] && (residual_odd[0] ? !hop_read_b : !hop_read_a);
  assign residual_grant[1] = residual_request[1] && (residual_odd[1] ? !hop_read_b : !hop_read_a)
                             && !(residual_grant[0] && residual_odd[0] == residual_odd[1]);

  always_comb begin
    residual_a_ren = 1'b1;
    residual_a_raddr = hop_residual_address;
    if (hop_read_a) begin
      residual_a_raddr = hop_residual_address;
    end else if (residual_grant[0] && !residual_odd[0]) begin
      residual_a_raddr = residual_address[0];
    end else if (residual_grant[1] && !residual_odd[1]) begin
      residual_a_raddr = residual_address[1];
    end else begin
      residual_a_ren = 1'b0;
    end
  end

  always_comb begin
    residual_b_ren = 1'b1;
    residual_b_raddr = hop_residual_address;
    if (hop_read_b) begin
      residual_b_raddr = hop_residual_address;
    end else if (residual_grant[0] && residual_odd[0]) begin
      residual_b_raddr = residual_address[0];
    end else if (residual_grant[1] && residual_odd[1]) begin
      residual_b_raddr = residual_address[1];
    end else begin
      residual_b_ren = 1'b0;
    end
  end

  // arbitrate residual writes: matched filter, lane 0, lane 1
  assign mf_write_a = res_wr_valid && !res_wr_slot[0];
  assign mf_write_b = res_wr_valid && res_wr_slot[0];
  assign write_grant[0] = write_valid[0] && (write_slot[0][0] ? !mf_write_b : !mf_write_a);
  assign write_grant[1] = write_valid[1] && (write_slot[1][0] ? !mf_write_b : !mf_write_a)
                          && !(write_grant[0] && write_slot[0][0] == write_slot[1][0]);

  always_comb begin
    residual_a_wen = 1'b1;
    residual_a_waddr = {res_wr_slot[3:1], res_wr_layer};
    residual_a_wdata = {28'd0, res_wr_data};
    if (mf_write_a) begin
      residual_a_waddr = {res_wr_slot[3:1], res_wr_layer};
    end else if (write_grant[0] && !write_slot[0][0]) begin
      residual_a_waddr = {write_slot[0][3:1], write_layer[0]};
      residual_a_wdata = {28'd0, write_data[0]};
    end else if (write_grant[1] && !write_slot[1][0]) begin
      residual_a_waddr = {write_slot[1][3:1], write_layer[1]};
      residual_a_wdata = {28'd0, write_data[1]};
    end else begin
      residual_a_wen = 1'b0;
    end
  end

  always_comb begin
    residual_b_wen = 1'b1;
    residual_b_waddr = {res_wr_slot[3:1], res_wr_layer};
    residual_b_wdata = {28'd0, res_wr_data};
    if (mf_write_b) begin
      residual_b_waddr = {res_wr_slot[3:1], res_wr_layer};
    end else if (write_grant[0] && write_slot[0][0]) begin
      residual_b_waddr = {write_slot[0][3:1], write_layer[0]};
      residual_b_wdata = {28'd0, write_data[0]};
    end else if (write_grant[1] && write_slot[1][0]) begin
      residual_b_waddr = {write_slot[1][3:1], write_layer[1]};
      residual_b_wdata = {28'd0, write_data[1]};
    end else begin
      residual_b_wen = 1'b0;
    end
  end

  // arbitrate the Gram store: Gram token, lane 0 row, lane 1 row, Gram-former write
  assign row_grant[0] = row_request[0] && !hop_gram;
  assign row_grant[1] = row_request[1] && !hop_gram && !row_request[0];
  assign gram_wr_ready = !hop_gram && row_request == 2'b00;
  assign gram_ce = hop_gram || row_request != 2'b00 || gram_wr_valid;
  assign gram_we = gram_wr_valid && gram_wr_ready;

  always_comb begin
    if (hop_gram) begin
      gram_address = hop_gram_address;
    end else if (row_request[0]) begin
      gram_address = row_address[0];
    end else if (row_request[1]) begin
      gram_address = row_address[1];
    end else begin
      gram_address = gram_wr_addr;
    end
  end

  // memories
  sram_64x64_2p u_residual_a (
    .rclk (clk),
    .ren  (residual_a_ren),
    .raddr(residual_a_raddr),
    .rdata(residual_a_data),
    .wclk (clk),
    .wen  (residual_a_wen),
    .waddr(residual_a_waddr),
    .wdata(residual_a_wdata)
  );

  sram_64x64_2p u_residual_b (
    .rclk (clk),
    .ren  (residual_b_ren),
    .raddr(residual_b_raddr),
    .rdata(residual_b_data),
    .wclk (clk),
    .wen  (residual_b_wen),
    .waddr(residual_b_waddr),
    .wdata(residual_b_wdata)
  );

  sram_256x128 u_gram_store (
    .clk  (clk),
    .ce   (gram_ce),
    .we   (gram_we),
    .addr (gram_address),
    .wdata(gram_wr_data),
    .rdata(gram_data)
  );

endmodule
