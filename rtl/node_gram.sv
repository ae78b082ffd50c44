// Node Gram former
module node_gram
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // control
  input  logic         start,
  input  logic [4:0]   start_group,
  input  logic [11:0]  amplitude,
  output logic         done,

  // channel-store reads
  output logic         store_rd_valid,
  output logic [7:0]   store_rd_addr,
  input  logic         store_rd_ready,
  input  logic [127:0] store_rd_data,

  // Gram-store row writes
  output logic         gram_wr_valid,
  output logic [7:0]   gram_wr_addr,
  output logic [127:0] gram_wr_data,
  input  logic         gram_wr_ready,

  // results held for the chain
  output logic [143:0] gram_diag,
  output logic [4:0]   gram_group
);

  localparam int ACC_W = 20;
  localparam int SCALE_W = 22;
  localparam int KEEP_W = 13;
  localparam int TERMS = LAYERS - 1;

  // ---------------------------------------------------------------- read sequencer

  logic         active_q;
  logic         reading_q;
  logic [5:0]   pair_q;
  logic [2:0]   antenna_q;
  logic [4:0]   group_q;
  logic [11:0]  amplitude_q;
  logic         row_stall;
  logic         read_accept;

  // hold the last pair of a row while the previous row word is unwritten
  assign row_stall = pair_q[2:0] == 3'd7 && antenna_q == 3'd0 && gram_wr_valid;
  assign store_rd_valid = reading_q & !row_stall;
  assign store_rd_addr = {group_q, antenna_q};
  assign read_accept = store_rd_valid & store_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      pair_q <= 6'd0;
      antenna_q <= 3'd0;
    end else if (start) begin
      reading_q <= 1'b1;
      pair_q <= 6'd0;
      antenna_q <= 3'd0;
    end else if (read_accept) begin
      antenna_q <= antenna_q + 3'd1;
      if (antenna_q == 3'd7) begin
        pair_q <= pair_q + 6'd1;
        reading_q <= pair_q != 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_q <= start_group;
      amplitude_q <= amplitude;
    end
  end

  assign gram_group = group_q;

  // ---------------------------------------------------------------- operands

  logic         fetch_valid_q;
  logic [5:0]   fetch_pair_q;
  logic         fetch_first_q;
  logic         fetch_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= read_accept;
    end
    fetch_pair_q <= pair_q;
    fetch_first_q <= antenna_q == 3'd0;
    fetch_last_q <= antenna_q == 3'd7;
  end

  logic [15:0]  row_entry_q;
  logic [15:0]  column_entry_q;
  logic         operand_valid_q;
  logic [5:0]   operand_pair_q;
  logic         operand_first_q;
  logic         operand_last_q;

  // pick H(a, j) and H(a, k) from the returned word
  always_ff @(posedge clk) begin
    row_entry_q <= store_rd_data[16*fetch_pair_q[5:3] +: 16];
    column_entry_q <= store_rd_data[16*fetch_pair_q[2:0] +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= fetch_valid_q;
    end
    operand_pair_q <= fetch_pair_q;
    operand_first_q <= fetch_first_q;
    operand_last_q <= fetch_last_q;
  end

  // ---------------------------------------------------------------- complex MAC

  logic signed [7:0]  row_re;
  logic signed [7:0]  row_im;
  logic signed [7:0]  column_re;
  logic signed [7:0]  column_im;
  logic signed [15:0] product_rr_q;
  logic signed [15:0] product_ii_q;
  logic signed [15:0] product_ri_q;
  logic signed [15:0] product_ir_q;
  logic               product_valid_q;
  logic [5:0]         product_pair_q;
  logic               product_first_q;
  logic               product_last_q;

  assign row_re = row_entry_q[7:0];
  assign row_im = row_entry_q[15:8];
  assign column_re = column_entry_q[7:0];
  assign column_im = column_entry_q[15:8];

  // multiply
  always_ff @(posedge clk) begin
    product_rr_q <= row_re * column_re;
    product_ii_q <= row_im * column_im;
    product_ri_q <= row_re * column_im;
    product_ir_q <= row_im * column_re;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
    product_pair_q <= operand_pair_q;
    product_first_q <= operand_first_q;
    product_last_q <= operand_last_q;
  end

  // form conj(H(a, j)) * H(a, k)
  logic signed [16:0] part_i_q;
  logic signed [16:0] part_q_q;
  logic               part_valid_q;
  logic [5:0]         part_pair_q;
  logic               part_first_q;
  logic               part_last_q;

  always_ff @(posedge clk) begin
    part_i_q <= 17'(product_rr_q) + 17'(product_ii_q);
    part_q_q <= 17'(product_ri_q) - 17'(product_ir_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= product_valid_q;
    end
    part_pair_q <= product_pair_q;
    part_first_q <= product_first_q;
    part_last_q <= product_last_q;
  end

  // accumulate over the eight antennas
  logic signed [ACC_W-1:0] sum_i_q;
  logic signed [ACC_W-1:0] sum_q_q;
  logic                    sum_done_q;
  logic [5:0]              sum_pair_q;

  always_ff @(posedge clk) begin
    if (part_valid_q) begin
      sum_i_q <= (part_first_q ? ACC_W'(0) : sum_i_q) + ACC_W'(part_i_q);
      sum_q_q <= (part_first_q ? ACC_W'(0) : sum_q_q) + ACC_W'(part_q_q);
      sum_pair_q <= part_pair_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done_q <= 1'b0;
    end else begin
      sum_done_q <= part_valid_q & part_last_q;
    end
  end

  // ---------------------------------------------------------------- amplitude scaling

  // Multiply by A two bits per cycle from the LSB with G, 2G and 3G ready,
  // keeping only the product above bit 12 and the last bit shifted out (bit 11)
  // for the rounding. Pairs arrive at least eight cycles apart.
  logic signed [SCALE_W-1:0] once_i_q;
  logic signed [SCALE_W-1:0] once_q_q;
  logic signed [SCALE_W-1:0] thrice_i_q;
  logic signed [SCALE_W-1:0] thrice_q_q;
  logic signed [SCALE_W-1:0] partial_i_q;
  logic signed [SCALE_W-1:0] partial_q_q;
  logic                      round_i_q;
  logic                      round_q_q;
  logic [11:0]               multiplier_q;
  logic [2:0]                scale_step_q;
  logic                      scaling_q;
  logic                      scaled_q;
  logic [5:0]                scale_pair_q;
  logic signed [SCALE_W-1:0] step_i;
  logic signed [SCALE_W-1:0] step_q;

  function automatic logic signed [SCALE_W-1:0] multiple(
    input logic [1:0]                digits,
    input logic signed [SCALE_W-1:0] once,
    input logic signed [SCALE_W-1:0] thrice
  );
    case (digits)
      2'd0: return '0;
      2'd1: return once;
      2'd2: return once <<< 1;
      default: return thrice;
    endcase
  endfunction

  assign step_i = partial_i_q + multiple(multiplier_q[1:0], once_i_q, thrice_i_q);
  assign step_q = partial_q_q + multiple(multiplier_q[1:0], once_q_q, thrice_q_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaling_q <= 1'b0;
      scale_step_q <= 3'd0;
    end else if (sum_done_q) begin
      scaling_q <= 1'b1;
      scale_step_q <= 3'd0;
    end else if (scaling_q) begin
      scaling_q <= scale_step_q != 3'd5;
      scale_step_q <= scale_step_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_q <= 1'b0;
    end else begin
      scaled_q <= scaling_q && scale_step_q == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done_q) begin
      once_i_q <= SCALE_W'(sum_i_q);
      once_q_q <= SCALE_W'(sum_q_q);
      thrice_i_q <= SCALE_W'(sum_i_q) + (SCALE_W'(sum_i_q) <<< 1);
      thrice_q_q <= SCALE_W'(sum_q_q) + (SCALE_W'(sum_q_q) <<< 1);
      partial_i_q <= '0;
      partial_q_q <= '0;
      multiplier_q <= amplitude_q;
      scale_pair_q <= sum_pair_q;
    end else if (scaling_q) begin
      partial_i_q <= step_i >>> 2;
      partial_q_q <= step_q >>> 2;
      round_i_q <= step_i[1];
      round_q_q <= step_q[1];
      multiplier_q <= multiplier_q >> 2;
    end
  end

  // round to the residual LSB
  logic signed [ACC_W-1:0] scaled_i_q;
  logic signed [ACC_W-1:0] scaled_q_q;
  logic                    term_valid_q;
  logic [2:0]              term_row_q;
  logic [2:0]              term_column_q;

  always_ff @(posedge clk) begin
    scaled_i_q <= ACC_W'(partial_i_q) + ACC_W'(round_i_q);
    scaled_q_q <= ACC_W'(partial_q_q) + ACC_W'(round_q_q);
    term_row_q <= scale_pair_q[5:3];
    term_column_q <= scale_pair_q[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= scaled_q;
    end
  end

  // ---------------------------------------------------------------- diagonal

  logic [17:0] diagonal_q [LAYERS];
  logic        term_diagonal;

  assign term_diagonal = term_row_q == term_column_q;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_diagonal
    always_ff @(posedge clk) begin
      if (term_valid_q && term_diagonal && term_row_q == 3'(layer)) begin
        diagonal_q[layer] <= scaled_i_q[17:0];
      end
    end
    assign gram_diag[18*layer +: 18] = diagonal_q[layer];
  end

  // ---------------------------------------------------------------- exponent

  // smallest e for which (c + 2^(e-1)) >>> e lies in [-256, 255]
  function automatic logic [1:0] term_exponent(input logic signed [ACC_W-1:0] value);
    if (value >= -256 && value <= 255) begin
      return 2'd0;
    end else if (value >= -513 && value <= 510) begin
      return 2'd1;
    end else if (value >= -1026 && value <= 1021) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // keep 13 bits, which rounds and saturates exactly like the full value for e up to 3
  function automatic logic [KEEP_W-1:0] term_keep(input logic signed [ACC_W-1:0] value);
    if (value > 4095) begin
      return 13'h0fff;
    end else if (value < -4096) begin
      return 13'h1000;
    end
    return value[KEEP_W-1:0];
  endfunction

  function automatic logic [1:0] larger(input logic [1:0] first, input logic [1:0] second);
    return first > second ? first : second;
  endfunction

  logic [1:0]  row_exponent_q;
  logic [1:0]  row_exponent_base;
  logic [1:0]  row_exponent_next;
  logic        term_store;
  logic        row_complete;

  assign term_store = term_valid_q & !term_diagonal;
  assign row_complete = term_valid_q & term_column_q == 3'd7;
  assign row_exponent_base = term_column_q == 3'd0 ? 2'd0 : row_exponent_q;
  assign row_exponent_next = term_diagonal
                           ? row_exponent_base
                           : larger(row_exponent_base,
                                    larger(term_exponent(scaled_i_q), term_exponent(scaled_q_q)));

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      row_exponent_q <= row_exponent_next;
    end
  end

  // ---------------------------------------------------------------- row word

  logic                row_clk;
  logic [KEEP_W-1:0]   kept_i_q [TERMS];
  logic [KEEP_W-1:0]   kept_q_q [TERMS];
  logic                packing_q;
  logic [2:0]          pack_count_q;
  logic [1:0]          pack_exponent_q;
  logic [2:0]          pack_row_q;
  logic                word_clk;
  logic [17:0]         word_term_q [TERMS];
  logic                write_pending_q;
  logic                done_q;

  // shift terms in during the row and out through the quantiser after it
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (term_store | packing_q | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (row_clk)
  );

  for (genvar term = 0; term < TERMS; term++) begin : g_kept
    if (term < TERMS - 1) begin : g_shift
      always_ff @(posedge row_clk) begin
        kept_i_q[term] <= kept_i_q[term+1];
        kept_q_q[term] <= kept_q_q[term+1];
      end
    end else begin : g_top
      always_ff @(posedge row_clk) begin
        kept_i_q[term] <= term_keep(scaled_i_q);
        kept_q_q[term] <= term_keep(scaled_q_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packing_q <= 1'b0;
      pack_count_q <= 3'd0;
    end else if (row_complete) begin
      packing_q <= 1'b1;
      pack_count_q <= 3'd0;
    end else if (packing_q) begin
      packing_q <= pack_count_q != 3'(TERMS - 1);
      pack_count_q <= pack_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      pack_exponent_q <= row_exponent_next;
      pack_row_q <= term_row_q;
    end
  end

  // quantise to a 9-bit mantissa with the row exponent
  function automatic logic [8:0] mantissa(input logic [KEEP_W-1:0] value, input logic [1:0] exponent);
    logic signed [KEEP_W:0] biased;
    logic signed [KEEP_W:0] shifted;
    biased = $signed({value[KEEP_W-1], value});
    case (exponent)
      2'd1: biased = biased + 14'sd1;
      2'd2: biased = biased + 14'sd2;
      2'd3: biased = biased + 14'sd4;
      default: biased = biased;
    endcase
    shifted = biased >>> exponent;
    if (shifted > 255) begin
      return 9'h0ff;
    end else if (shifted < -256) begin
      return 9'h100;
    end
    return shifted[8:0];
  endfunction

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (packing_q | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (word_clk)
  );

  for (genvar term = 0; term < TERMS; term++) begin : g_word
    if (term < TERMS - 1) begin : g_shift
      always_ff @(posedge word_clk) begin
        word_term_q[term] <= word_term_q[term+1];
      end
    end else begin : g_top
      always_ff @(posedge word_clk) begin
        word_term_q[term] <= {mantissa(kept_q_q[0], pack_exponent_q), mantissa(kept_i_q[0], pack_exponent_q)};
      end
    end
    assign gram_wr_data[18*term +: 18] = word_term_q[term];
  end

  assign gram_wr_data[127:126] = pack_exponent_q;
  assign gram_wr_addr = {group_q, pack_row_q};

  // offer the row word and report the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else if (packing_q && pack_count_q == 3'(TERMS - 1)) begin
      write_pending_q <= 1'b1;
    end else if (gram_wr_ready) begin
      write_pending_q <= 1'b0;
    end
  end

  assign gram_wr_valid = write_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      done_q <= write_pending_q && gram_wr_ready && pack_row_q == 3'd7;
      if (start) begin
        active_q <= 1'b1;
      end else if (write_pending_q && gram_wr_ready && pack_row_q == 3'd7) begin
        active_q <= 1'b0;
      end
    end
  end

  assign done = done_q;

  // check the spacing the serial stages rely on
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        start_when_idle : assert (!active_q);
      end
      if (sum_done_q) begin
        scaler_free : assert (!scaling_q);
      end
      if (row_complete) begin
        packer_free : assert (!packing_q && !write_pending_q);
      end
      if (term_store) begin
        row_quiet : assert (!packing_q);
      end
    end
  end

endmodule
