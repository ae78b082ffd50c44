// Slicer and token return
module top_slicer
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // node3 chain output
  input  logic        chain_out_valid,
  input  logic [1:0]  chain_out_kind,
  input  logic [3:0]  chain_out_slot,
  input  logic [2:0]  chain_out_decided,
  input  logic [2:0]  chain_out_next,
  input  logic [20:0] chain_out_sum_i,
  input  logic [20:0] chain_out_sum_q,

  // node0 chain input
  output logic        chain_in_valid,
  output logic [1:0]  chain_in_kind,
  output logic [3:0]  chain_in_slot,
  output logic [2:0]  chain_in_decided,
  output logic [2:0]  chain_in_next,
  output logic [5:0]  chain_in_symbol,
  output logic [20:0] chain_in_sum_i,
  output logic [20:0] chain_in_sum_q,

  // launch event
  input  logic        event_valid,
  input  logic [3:0]  event_slot,
  input  logic [4:0]  event_group,
  input  logic [23:0] event_order,
  input  logic [5:0]  event_soft_slot,
  output logic        first_room,
  output logic        slot_free_valid,
  output logic [3:0]  slot_free_index,

  // order table read, fixed priority
  output logic        table_read,
  output logic [7:0]  table_address,
  input  logic [31:0] table_data,

  // Gram tokens
  input  logic        gram_request,
  input  logic [2:0]  gram_row,
  input  logic [2:0]  gram_column,
  output logic        gram_taken,
  output logic        gram_sum_valid,
  output logic [2:0]  gram_sum_row,
  output logic [2:0]  gram_sum_column,
  output logic [20:0] gram_sum_i,
  output logic [20:0] gram_sum_q,

  // soft-bit buffer write
  output logic        soft_write,
  output logic [7:0]  soft_address,
  output logic [63:0] soft_data
);

  localparam int FIRST_DEPTH = 4;

  // token fields carried from stage 2 to stage 8
  typedef struct packed {
    logic       last;
    logic [3:0] slot;
    logic [2:0] rank;
    logic [5:0] soft_slot;
    logic [2:0] layer;
    logic [2:0] next_layer;
  } token_t;

  // fields carried by the soft-bit stages
  typedef struct packed {
    logic [3:0] slot;
    logic [2:0] rank;
    logic [5:0] soft_slot;
  } soft_t;

  // per-slot context
  logic [4:0]  context_group [SLOTS];
  logic [23:0] context_order [SLOTS];
  logic [5:0]  context_soft [SLOTS];
  logic [2:0]  context_rank [SLOTS];
  logic [31:0] even_word [SLOTS];

  // stage 1
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [3:0]  s1_slot;
  logic [2:0]  s1_decided;
  logic [2:0]  s1_next;
  logic [20:0] s1_sum_i;
  logic [20:0] s1_sum_q;
  logic        s1_data;
  logic        s1_gram;
  logic [2:0]  s1_rank;
  logic [23:0] s1_order;

  // stages 2 to 13
  logic [13:2] stage_valid;
  logic        s2_last;
  logic [3:0]  s2_slot;
  logic [2:0]  s2_rank;
  logic [5:0]  s2_soft_slot;
  logic [2:0]  s2_next_layer;
  logic [20:0] s2_sum_i;
  logic [20:0] s2_sum_q;
  logic [22:0] s2_triple_i;
  logic [22:0] s2_triple_q;
  token_t      s3_token;
  logic [20:0] s3_sum_i;
  logic [20:0] s3_sum_q;
  logic [22:0] s3_triple_i;
  logic [22:0] s3_triple_q;
  logic [2:0]  s3_pick [8];
  logic [5:0]  s3_shift;
  logic        s3_zero;
  logic [7:0]  s3_weight;
  token_t      s4_token;
  logic [24:0] s4_part_i [4];
  logic [24:0] s4_part_q [4];
  logic [5:0]  s4_shift;
  logic        s4_zero;
  logic [7:0]  s4_weight;
  token_t      s5_token;
  logic [28:0] s5_half_i [2];
  logic [28:0] s5_half_q [2];
  logic [5:0]  s5_shift;
  logic        s5_zero;
  logic [7:0]  s5_weight;
  token_t      s6_token;
  logic [36:0] s6_product_i;
  logic [36:0] s6_product_q;
  logic [5:0]  s6_shift;
  logic        s6_zero;
  logic [7:0]  s6_weight;
  token_t      s7_token;
  logic [24:0] s7_value_i;
  logic [24:0] s7_value_q;
  logic        s7_zero;
  logic [7:0]  s7_weight;
  logic [11:0] s7_equalised_i;
  logic [11:0] s7_equalised_q;
  token_t      s8_token;
  logic [5:0]  s8_symbol;
  logic        s8_negative_i;
  logic        s8_negative_q;
  logic [10:0] s8_magnitude_i;
  logic [10:0] s8_magnitude_q;
  logic [7:0]  s8_weight;

  // soft-bit stages 9 to 13
  soft_t       s9_token;
  logic [10:0] s9_magnitude_i;
  logic [10:0] s9_magnitude_q;
  logic [12:0] s9_triple_i;
  logic [12:0] s9_triple_q;
  logic [2:0]  s9_pick [4];
  logic        s9_negative_i;
  logic        s9_negative_q;
  logic        s9_outer_i;
  logic        s9_outer_q;
  logic [13:0] s9_weight_64;
  logic [12:0] s9_weight_32;
  logic [14:0] s9_weight_96;
  soft_t       s10_token;
  logic [14:0] s10_low_i;
  logic [14:0] s10_high_i;
  logic [14:0] s10_low_q;
  logic [14:0] s10_high_q;
  logic        s10_negative_i;
  logic        s10_negative_q;
  logic        s10_outer_i;
  logic        s10_outer_q;
  logic [13:0] s10_weight_64;
  logic [12:0] s10_weight_32;
  logic [14:0] s10_weight_96;
  soft_t       s11_token;
  logic [18:0] s11_product_i;
  logic [18:0] s11_product_q;
  logic        s11_negative_i;
  logic        s11_negative_q;
  logic        s11_outer_i;
  logic        s11_outer_q;
  logic [13:0] s11_weight_64;
  logic [12:0] s11_weight_32;
  logic [14:0] s11_weight_96;
  soft_t       s12_token;
  logic [19:0] s12_signed_i;
  logic [19:0] s12_signed_q;
  logic [19:0] s12_linear_i;
  logic [19:0] s12_linear_q;
  logic [19:0] s12_outer_value_i;
  logic [19:0] s12_outer_value_q;
  logic [19:0] s12_inner_value_i;
  logic [19:0] s12_inner_value_q;
  logic        s12_outer_i;
  logic        s12_outer_q;
  soft_t       s13_token;
  logic [31:0] s13_word;

  // first-token queue
  logic [7:0]  cycle;
  logic [3:0]  first_slot [FIRST_DEPTH];
  logic [2:0]  first_layer [FIRST_DEPTH];
  logic [7:0]  first_due [FIRST_DEPTH];
  logic [FIRST_DEPTH-1:0] first_ready;
  logic [1:0]  first_read;
  logic [1:0]  first_write;
  logic [2:0]  first_count;
  logic        first_due_now;
  logic        first_take;

  // Capture node3's chain output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= chain_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= chain_out_kind;
    s1_slot <= chain_out_slot;
    s1_decided <= chain_out_decided;
    s1_next <= chain_out_next;
    s1_sum_i <= chain_out_sum_i;
    s1_sum_q <= chain_out_sum_q;
  end

  // Look up the slot and read the rank's order word
  assign s1_data = s1_valid && (s1_kind == KIND_FIRST || s1_kind == KIND_DATA);
  assign s1_gram = s1_valid && s1_kind == KIND_GRAM;
  assign s1_rank = context_rank[s1_slot];
  assign s1_order = context_order[s1_slot];
  assign table_read = s1_data;
  assign table_address = {context_group[s1_slot], s1_rank};

  // Carry the stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      gram_sum_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[12:2], s1_data};
      gram_sum_valid <= s1_gram;
    end
  end

  // Stage 2: token fields and Gram sums
  always_ff @(posedge clk) begin
    s2_last <= s1_rank == 3'd7;
    s2_slot <= s1_slot;
    s2_rank <= s1_rank;
    s2_soft_slot <= context_soft[s1_slot];
    s2_next_layer <= s1_order[3*(s1_rank + 3'd1) +: 3];
    s2_sum_i <= s1_sum_i;
    s2_sum_q <= s1_sum_q;
    s2_triple_i <= 23'($signed(s1_sum_i)) + (23'($signed(s1_sum_i)) << 1);
    s2_triple_q <= 23'($signed(s1_sum_q)) + (23'($signed(s1_sum_q)) << 1);
    gram_sum_row <= s1_decided;
    gram_sum_column <= s1_next;
    gram_sum_i <= s1_sum_i;
    gram_sum_q <= s1_sum_q;
  end

  // Free the residual slot once token 7 is back
  assign slot_free_valid = stage_valid[2] && s2_last;
  assign slot_free_index = s2_slot;

  // Per-slot context, written at launch
  for (genvar s = 0; s < SLOTS; s++) begin : g_context
    logic context_enable;
    logic context_clock;

    assign context_enable = (event_valid && event_slot == 4'(s)) || !rst_n;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .clk_gated   (context_clock)
    );

    logic [4:0]  group_bank;
    logic [23:0] order_bank;
    logic [5:0]  soft_bank;

    always_ff @(posedge context_clock) begin
      group_bank <= event_group;
      order_bank <= event_order;
      soft_bank <= event_soft_slot;
    end

    assign context_group[s] = group_bank;
    assign context_order[s] = order_bank;
    assign context_soft[s] = soft_bank;

    always_ff @(posedge clk) begin
      if (event_valid && event_slot == 4'(s)) begin
        context_rank[s] <= 3'd0;
      end else if (s1_data && s1_slot == 4'(s)) begin
        context_rank[s] <= context_rank[s] + 3'd1;
      end
    end
  end

  // Pick 0, 1, 2 or 3 times a value by a two-bit digit
  function automatic logic [2:0] digit_pick(input logic [1:0] digit);
    digit_pick = {digit == 2'd3, digit == 2'd2, digit == 2'd1};
  endfunction

  function automatic logic [22:0] sum_multiple(input logic [2:0] pick, input logic [20:0] value,
                                               input logic [22:0] triple);
    sum_multiple = ({23{pick[0]}} & 23'($signed(value)))
                 | ({23{pick[1]}} & (23'($signed(value)) << 1))
                 | ({23{pick[2]}} & triple);
  endfunction

  // Stage 3: register the layer, reciprocal digits, shift and weight
  always_ff @(posedge clk) begin
    s3_token.last <= s2_last;
    s3_token.slot <= s2_slot;
    s3_token.rank <= s2_rank;
    s3_token.soft_slot <= s2_soft_slot;
    s3_token.layer <= table_data[2:0];
    s3_token.next_layer <= s2_next_layer;
    s3_sum_i <= s2_sum_i;
    s3_sum_q <= s2_sum_q;
    s3_triple_i <= s2_triple_i;
    s3_triple_q <= s2_triple_q;
    for (int d = 0; d < 8; d++) begin
      s3_pick[d] <= digit_pick(table_data[3+2*d +: 2]);
    end
    s3_shift <= 6'(table_data[23:19]) + 6'd11;
    s3_zero <= table_data[23:19] == 5'd0;
    s3_weight <= table_data[31:24];
  end

  // Stage 4: multiply by the four nibbles of the reciprocal, two digits each
  always_ff @(posedge clk) begin
    s4_token <= s3_token;
    for (int n = 0; n < 4; n++) begin
      s4_part_i[n] <= 25'($signed(sum_multiple(s3_pick[2*n], s3_sum_i, s3_triple_i)))
                    + (25'($signed(sum_multiple(s3_pick[2*n+1], s3_sum_i, s3_triple_i))) << 2);
      s4_part_q[n] <= 25'($signed(sum_multiple(s3_pick[2*n], s3_sum_q, s3_triple_q)))
                    + (25'($signed(sum_multiple(s3_pick[2*n+1], s3_sum_q, s3_triple_q))) << 2);
    end
    s4_shift <= s3_shift;
    s4_zero <= s3_zero;
    s4_weight <= s3_weight;
  end

  // Stage 5: add the nibble products in pairs
  always_ff @(posedge clk) begin
    s5_token <= s4_token;
    for (int h = 0; h < 2; h++) begin
      s5_half_i[h] <= 29'($signed(s4_part_i[2*h])) + (29'($signed(s4_part_i[2*h+1])) << 4);
      s5_half_q[h] <= 29'($signed(s4_part_q[2*h])) + (29'($signed(s4_part_q[2*h+1])) << 4);
    end
    s5_shift <= s4_shift;
    s5_zero <= s4_zero;
    s5_weight <= s4_weight;
  end

  // Stage 6: add the halves
  always_ff @(posedge clk) begin
    s6_token <= s5_token;
    s6_product_i <= 37'($signed(s5_half_i[0])) + (37'($signed(s5_half_i[1])) << 8);
    s6_product_q <= 37'($signed(s5_half_q[0])) + (37'($signed(s5_half_q[1])) << 8);
    s6_shift <= s5_shift;
    s6_zero <= s5_zero;
    s6_weight <= s5_weight;
  end

  // Stage 7: scale down by 2^(L+11)
  always_ff @(posedge clk) begin
    s7_token <= s6_token;
    s7_value_i <= 25'($signed(s6_product_i) >>> s6_shift);
    s7_value_q <= 25'($signed(s6_product_q) >>> s6_shift);
    s7_zero <= s6_zero;
    s7_weight <= s6_weight;
  end

  // Clamp to +-2047 and pick the nearest level
  function automatic logic [11:0] clamp_equalised(input logic [24:0] value);
    if (!value[24] && value[23:11] != 13'd0) begin
      clamp_equalised = 12'sd2047;
    end else if (value[24] && (value[23:11] != 13'h1FFF || value[10:0] == 11'd0)) begin
      clamp_equalised = -12'sd2047;
    end else begin
      clamp_equalised = value[11:0];
    end
  endfunction

  function automatic logic [2:0] level_code(input logic [24:5] value);
    if (value[24:7] == 18'd0 || value[24:7] == 18'h3FFFF) begin
      level_code = {~value[7], value[6:5]};
    end else if (value[24]) begin
      level_code = 3'd0;
    end else begin
      level_code = 3'd7;
    end
  endfunction

  assign s7_equalised_i = s7_zero ? 12'd0 : clamp_equalised(s7_value_i);
  assign s7_equalised_q = s7_zero ? 12'd0 : clamp_equalised(s7_value_q);

  // Stage 8: decision symbol and soft-bit magnitudes
  always_ff @(posedge clk) begin
    s8_token <= s7_token;
    s8_symbol[2:0] <= s7_zero ? 3'd4 : level_code(s7_value_i[24:5]);
    s8_symbol[5:3] <= s7_zero ? 3'd4 : level_code(s7_value_q[24:5]);
    s8_negative_i <= s7_equalised_i[11];
    s8_negative_q <= s7_equalised_q[11];
    s8_magnitude_i <= s7_equalised_i[11] ? 11'(-s7_equalised_i) : s7_equalised_i[10:0];
    s8_magnitude_q <= s7_equalised_q[11] ? 11'(-s7_equalised_q) : s7_equalised_q[10:0];
    s8_weight <= s7_weight;
  end

  // Keep the first tokens until their due cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 8'd0;
      first_read <= 2'd0;
      first_write <= 2'd0;
      first_count <= 3'd0;
    end else begin
      cycle <= cycle + 8'd1;
      if (event_valid) begin
        first_write <= first_write + 2'd1;
      end
      if (first_take) begin
        first_read <= first_read + 2'd1;
      end
      first_count <= first_count + 3'(event_valid) - 3'(first_take);
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      first_slot[first_write] <= event_slot;
      first_layer[first_write] <= event_order[2:0];
      first_due[first_write] <= cycle + 8'(FIRST_TOKEN_DELAY - 1);
    end
  end

  // Flag each queued first token as due a cycle ahead, so the injection choice, which the
  // order unit's Gram sequencing waits on, starts from a register. A first token waits at
  // most a few ring turns, so an 8-bit cycle difference is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_ready <= '0;
    end else begin
      for (int e = 0; e < FIRST_DEPTH; e++) begin
        if (event_valid && first_write == 2'(e)) begin
          first_ready[e] <= 1'b0;
        end else begin
          first_ready[e] <= 8'(cycle + 8'd1 - first_due[e]) < 8'd128;
        end
      end
    end
  end

  assign first_due_now = first_ready[first_read];
  assign first_room = first_count != 3'(FIRST_DEPTH);

  // Inject into node0: returning token, then first token, then Gram token
  assign first_take = !(stage_valid[8] && !s8_token.last) && first_count != 3'd0 && first_due_now;
  assign gram_taken = !(stage_valid[8] && !s8_token.last) && !first_take && gram_request;

  logic chain_in_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_in_valid_q <= 1'b0;
    end else begin
      chain_in_valid_q <= (stage_valid[8] && !s8_token.last) || first_take || gram_taken;
    end
  end

  always_ff @(posedge clk) begin
    chain_in_sum_i <= 21'd0;
    chain_in_sum_q <= 21'd0;
    if (stage_valid[8] && !s8_token.last) begin
      chain_in_kind <= KIND_DATA;
      chain_in_slot <= s8_token.slot;
      chain_in_decided <= s8_token.layer;
      chain_in_next <= s8_token.next_layer;
      chain_in_symbol <= s8_symbol;
    end else if (first_take) begin
      chain_in_kind <= KIND_FIRST;
      chain_in_slot <= first_slot[first_read];
      chain_in_decided <= 3'd0;
      chain_in_next <= first_layer[first_read];
      chain_in_symbol <= 6'd0;
    end else begin
      chain_in_kind <= KIND_GRAM;
      chain_in_slot <= 4'd0;
      chain_in_decided <= gram_row;
      chain_in_next <= gram_column;
      chain_in_symbol <= 6'd0;
    end
  end

  assign chain_in_valid = chain_in_valid_q && rst_n;

  // Stages 9 to 11: |x|*c, from two-digit partial products of the weight. The three weighted
  // soft values follow from it exactly: x*c = +-|x|c, (64-|x|)c = 64c - |x|c, and
  // (32-||x|-64|)c = 96c - |x|c or |x|c - 32c.
  function automatic logic [12:0] magnitude_multiple(input logic [2:0] pick, input logic [10:0] value,
                                                     input logic [12:0] triple);
    magnitude_multiple = ({13{pick[0]}} & 13'(value))
                       | ({13{pick[1]}} & (13'(value) << 1))
                       | ({13{pick[2]}} & triple);
  endfunction

  always_ff @(posedge clk) begin
    s9_token.slot <= s8_token.slot;
    s9_token.rank <= s8_token.rank;
    s9_token.soft_slot <= s8_token.soft_slot;
    s9_magnitude_i <= s8_magnitude_i;
    s9_magnitude_q <= s8_magnitude_q;
    s9_triple_i <= 13'(s8_magnitude_i) + (13'(s8_magnitude_i) << 1);
    s9_triple_q <= 13'(s8_magnitude_q) + (13'(s8_magnitude_q) << 1);
    for (int d = 0; d < 4; d++) begin
      s9_pick[d] <= digit_pick(s8_weight[2*d +: 2]);
    end
    s9_negative_i <= s8_negative_i;
    s9_negative_q <= s8_negative_q;
    s9_outer_i <= s8_magnitude_i >= 11'd64;
    s9_outer_q <= s8_magnitude_q >= 11'd64;
    s9_weight_64 <= {s8_weight, 6'd0};
    s9_weight_32 <= {s8_weight, 5'd0};
    s9_weight_96 <= 15'({s8_weight, 6'd0}) + 15'({s8_weight, 5'd0});
  end

  always_ff @(posedge clk) begin
    s10_token <= s9_token;
    s10_low_i <= 15'(magnitude_multiple(s9_pick[0], s9_magnitude_i, s9_triple_i))
               + (15'(magnitude_multiple(s9_pick[1], s9_magnitude_i, s9_triple_i)) << 2);
    s10_high_i <= 15'(magnitude_multiple(s9_pick[2], s9_magnitude_i, s9_triple_i))
                + (15'(magnitude_multiple(s9_pick[3], s9_magnitude_i, s9_triple_i)) << 2);
    s10_low_q <= 15'(magnitude_multiple(s9_pick[0], s9_magnitude_q, s9_triple_q))
               + (15'(magnitude_multiple(s9_pick[1], s9_magnitude_q, s9_triple_q)) << 2);
    s10_high_q <= 15'(magnitude_multiple(s9_pick[2], s9_magnitude_q, s9_triple_q))
                + (15'(magnitude_multiple(s9_pick[3], s9_magnitude_q, s9_triple_q)) << 2);
    s10_negative_i <= s9_negative_i;
    s10_negative_q <= s9_negative_q;
    s10_outer_i <= s9_outer_i;
    s10_outer_q <= s9_outer_q;
    s10_weight_64 <= s9_weight_64;
    s10_weight_32 <= s9_weight_32;
    s10_weight_96 <= s9_weight_96;
  end

  always_ff @(posedge clk) begin
    s11_token <= s10_token;
    s11_product_i <= 19'(s10_low_i) + (19'(s10_high_i) << 4);
    s11_product_q <= 19'(s10_low_q) + (19'(s10_high_q) << 4);
    s11_negative_i <= s10_negative_i;
    s11_negative_q <= s10_negative_q;
    s11_outer_i <= s10_outer_i;
    s11_outer_q <= s10_outer_q;
    s11_weight_64 <= s10_weight_64;
    s11_weight_32 <= s10_weight_32;
    s11_weight_96 <= s10_weight_96;
  end

  // Stage 12: weighted soft values, both sides of the outer select
  always_ff @(posedge clk) begin
    s12_token <= s11_token;
    s12_signed_i <= s11_negative_i ? -20'(s11_product_i) : 20'(s11_product_i);
    s12_signed_q <= s11_negative_q ? -20'(s11_product_q) : 20'(s11_product_q);
    s12_linear_i <= 20'(s11_weight_64) - 20'(s11_product_i);
    s12_linear_q <= 20'(s11_weight_64) - 20'(s11_product_q);
    s12_outer_value_i <= 20'(s11_weight_96) - 20'(s11_product_i);
    s12_outer_value_q <= 20'(s11_weight_96) - 20'(s11_product_q);
    s12_inner_value_i <= 20'(s11_product_i) - 20'(s11_weight_32);
    s12_inner_value_q <= 20'(s11_product_q) - 20'(s11_weight_32);
    s12_outer_i <= s11_outer_i;
    s12_outer_q <= s11_outer_q;
  end

  // Saturate scaled soft values to six and five bits, symmetrically. A value that would read
  // -32 (-16), in range or beyond it, is given as -31 (-15).
  function automatic logic [5:0] saturate_sign(input logic [19:0] scaled);
    logic [13:0] shifted;
    shifted = 14'($signed(scaled) >>> 6);
    if (!shifted[13] && shifted[12:5] != 8'd0) begin
      saturate_sign = 6'sd31;
    end else if (shifted[13] && (shifted[12:5] != 8'hFF || shifted[4:0] == 5'd0)) begin
      saturate_sign = -6'sd31;
    end else begin
      saturate_sign = shifted[5:0];
    end
  endfunction

  function automatic logic [4:0] saturate_level(input logic [19:0] scaled);
    logic [13:0] shifted;
    shifted = 14'($signed(scaled) >>> 6);
    if (!shifted[13] && shifted[12:4] != 9'd0) begin
      saturate_level = 5'sd15;
    end else if (shifted[13] && (shifted[12:4] != 9'h1FF || shifted[3:0] == 4'd0)) begin
      saturate_level = -5'sd15;
    end else begin
      saturate_level = shifted[4:0];
    end
  endfunction

  // Stage 13: soft word
  always_ff @(posedge clk) begin
    s13_token <= s12_token;
    s13_word <= {saturate_level(s12_outer_q ? s12_outer_value_q : s12_inner_value_q),
                 saturate_level(s12_outer_i ? s12_outer_value_i : s12_inner_value_i),
                 saturate_level(s12_linear_q),
                 saturate_level(s12_linear_i),
                 saturate_sign(s12_signed_q),
                 saturate_sign(s12_signed_i)};
  end

  // Hold even ranks per slot and write them with the odd rank
  for (genvar s = 0; s < SLOTS; s++) begin : g_even
    logic even_enable;
    logic even_clock;

    assign even_enable = (stage_valid[13] && !s13_token.rank[0] && s13_token.slot == 4'(s)) || !rst_n;

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_enable),
      .test_enable (scan_en),
      .clk_gated   (even_clock)
    );

    logic [31:0] bank;

    always_ff @(posedge even_clock) begin
      bank <= s13_word;
    end

    assign even_word[s] = bank;
  end

  assign soft_write = stage_valid[13] && s13_token.rank[0];
  assign soft_address = {s13_token.soft_slot, s13_token.rank[2:1]};
  assign soft_data = {s13_word, even_word[s13_token.slot]};

endmodule
