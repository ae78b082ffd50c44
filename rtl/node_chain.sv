// Chain hop and slot context
module node_chain
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // launch
  input  logic         launch_take,
  input  logic [3:0]   launch_slot,
  input  logic [4:0]   launch_group,
  input  logic [23:0]  launch_order,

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
  input  logic [4:0]   gram_group,

  // status
  output logic         lane_late
);

  logic         hop1_valid;
  logic [1:0]   hop1_kind;
  logic [3:0]   hop1_slot;
  logic [2:0]   hop1_decided;
  logic [2:0]   hop1_next;
  logic [5:0]   hop1_symbol;
  logic [20:0]  hop1_sum_i;
  logic [20:0]  hop1_sum_q;

  logic         hop2_valid;
  logic [1:0]   hop2_kind;
  logic [3:0]   hop2_slot;
  logic [2:0]   hop2_decided;
  logic [2:0]   hop2_next;
  logic [5:0]   hop2_symbol;
  logic [20:0]  hop2_sum_i;
  logic [20:0]  hop2_sum_q;

  logic         hop3_valid;
  logic [1:0]   hop3_kind;
  logic [3:0]   hop3_slot;
  logic [2:0]   hop3_decided;
  logic [2:0]   hop3_next;
  logic [5:0]   hop3_symbol;
  logic [20:0]  hop3_sum_i;
  logic [20:0]  hop3_sum_q;

  logic         out_valid;

  logic [4:0]   slot_group [SLOTS];
  logic [23:0]  slot_order [SLOTS];
  logic [2:0]   slot_rank [SLOTS];
  logic [5:0][5:0] slot_decisions [SLOTS];
  logic [23:0]  slot_term [SLOTS];
  logic [SLOTS-1:0] slot_pending;

  logic         hop_cancel;
  logic         hop_data;
  logic [2:0]   hop_rank;
  logic         job_valid;
  logic [2:0]   job_target;
  logic         decision_write;
  logic [2:0]   decision_rank;

  logic [3:0]   context_slot;
  logic [4:0]   context_group;
  logic [23:0]  context_order;
  logic [35:0]  context_decisions;
  logic [1:0]   term_valid;
  logic [1:0][3:0]  term_slot;
  logic [1:0][23:0] term_value;
  logic [15:0]  job_done;
  logic [18:0]  hop_operand_i;
  logic [18:0]  hop_operand_q;

  // register the chain input next to the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop1_valid <= 1'b0;
    end else begin
      hop1_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    hop1_kind <= chain_in_kind;
    hop1_slot <= chain_in_slot;
    hop1_decided <= chain_in_decided;
    hop1_next <= chain_in_next;
    hop1_symbol <= chain_in_symbol;
    hop1_sum_i <= chain_in_sum_i;
    hop1_sum_q <= chain_in_sum_q;
  end

  // find the token's rank and its lane job
  assign hop_cancel = hop1_valid && !hop1_kind[1];
  assign hop_data = hop1_valid && hop1_kind == KIND_DATA;
  assign hop_rank = (hop1_kind == KIND_FIRST) ? 3'd0 : slot_rank[hop1_slot];
  assign job_valid = hop_cancel && hop_rank != 3'd7;
  assign job_target = hop_rank + 3'd1;
  assign decision_write = hop_data && hop_rank != 3'd0 && hop_rank != 3'd7;
  assign decision_rank = hop_rank - 3'd1;

  // update the slot context
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (launch_take && launch_slot == 4'(slot)) begin
        slot_group[slot] <= launch_group;
        slot_order[slot] <= launch_order;
      end
      if (decision_write && hop1_slot == 4'(slot)) begin
        slot_decisions[slot][decision_rank] <= hop1_symbol;
      end
      if (term_valid[0] && term_slot[0] == 4'(slot)) begin
        slot_term[slot] <= term_value[0];
      end else if (term_valid[1] && term_slot[1] == 4'(slot)) begin
        slot_term[slot] <= term_value[1];
      end
    end
  end

  // A job is pending from the hop that asks for it until its write back, and a data token
  // that finds its own slot pending was overtaken by the lanes.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n || (launch_take && launch_slot == 4'(slot))) begin
        slot_rank[slot] <= 3'd0;
        slot_pending[slot] <= 1'b0;
      end else begin
        if (hop_cancel && hop1_slot == 4'(slot)) begin
          slot_rank[slot] <= job_target;
        end
        if (job_valid && hop1_slot == 4'(slot)) begin
          slot_pending[slot] <= 1'b1;
        end else if (job_done[slot]) begin
          slot_pending[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_late <= 1'b0;
    end else if (hop_data && slot_pending[hop1_slot]) begin
      lane_late <= 1'b1;
    end
  end

  // read the context for the lanes
  always_comb begin
    context_group = slot_group[context_slot];
    context_order = slot_order[context_slot];
    context_decisions = slot_decisions[context_slot];
  end

  node_cancel u_cancel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hop_valid        (hop1_valid),
    .hop_kind         (hop1_kind),
    .hop_slot         (hop1_slot),
    .hop_decided      (hop1_decided),
    .hop_next         (hop1_next),
    .hop_symbol       (hop1_symbol),
    .hop_term         (slot_term[hop1_slot]),
    .hop_operand_i    (hop_operand_i),
    .hop_operand_q    (hop_operand_q),
    .job_valid        (job_valid),
    .job_slot         (hop1_slot),
    .job_target       (job_target),
    .context_slot     (context_slot),
    .context_group    (context_group),
    .context_order    (context_order),
    .context_decisions(context_decisions),
    .term_valid       (term_valid),
    .term_slot        (term_slot),
    .term_value       (term_value),
    .job_done         (job_done),
    .res_wr_valid     (res_wr_valid),
    .res_wr_slot      (res_wr_slot),
    .res_wr_layer     (res_wr_layer),
    .res_wr_data      (res_wr_data),
    .gram_wr_valid    (gram_wr_valid),
    .gram_wr_addr     (gram_wr_addr),
    .gram_wr_data     (gram_wr_data),
    .gram_wr_ready    (gram_wr_ready),
    .gram_diag        (gram_diag),
    .gram_group       (gram_group)
  );

  // carry the token through the cancellation stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop2_valid <= 1'b0;
      hop3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      hop2_valid <= hop1_valid;
      hop3_valid <= hop2_valid;
      out_valid <= hop3_valid;
    end
  end

  always_ff @(posedge clk) begin
    hop2_kind <= hop1_kind;
    hop2_slot <= hop1_slot;
    hop2_decided <= hop1_decided;
    hop2_next <= hop1_next;
    hop2_symbol <= hop1_symbol;
    hop2_sum_i <= hop1_sum_i;
    hop2_sum_q <= hop1_sum_q;

    hop3_kind <= hop2_kind;
    hop3_slot <= hop2_slot;
    hop3_decided <= hop2_decided;
    hop3_next <= hop2_next;
    hop3_symbol <= hop2_symbol;
    hop3_sum_i <= hop2_sum_i;
    hop3_sum_q <= hop2_sum_q;
  end

  // add the node's term into the output register
  always_ff @(posedge clk) begin
    chain_out_kind <= hop3_kind;
    chain_out_slot <= hop3_slot;
    chain_out_decided <= hop3_decided;
    chain_out_next <= hop3_next;
    chain_out_symbol <= hop3_symbol;
    chain_out_sum_i <= hop3_sum_i + {{2{hop_operand_i[18]}}, hop_operand_i};
    chain_out_sum_q <= hop3_sum_q + {{2{hop_operand_q[18]}}, hop_operand_q};
  end

  assign chain_out_valid = out_valid && rst_n;

endmodule
