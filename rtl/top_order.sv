// Layer ordering and order table
module top_order
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] noise,

  // group updates
  input  logic        invalidate_valid,
  input  logic [4:0]  invalidate_group,
  input  logic        order_start,
  input  logic [4:0]  order_group,
  output logic        order_done,
  output logic [31:0] group_valid,

  // Gram tokens
  output logic        gram_request,
  output logic [2:0]  gram_row,
  output logic [2:0]  gram_column,
  input  logic        gram_taken,
  input  logic        gram_sum_valid,
  input  logic [2:0]  gram_sum_row,
  input  logic [2:0]  gram_sum_column,
  input  logic [20:0] gram_sum_i,
  input  logic [20:0] gram_sum_q,

  // order table ports
  input  logic        slicer_read,
  input  logic [7:0]  slicer_address,
  input  logic        launch_read,
  input  logic [7:0]  launch_address,
  output logic        launch_grant,
  input  logic        output_read,
  input  logic [7:0]  output_address,
  output logic        output_grant,
  output logic [63:0] table_data
);

  localparam int GRAM_TOKENS = 36;
  localparam int GRAM_SPACING = 16;

  typedef enum logic [3:0] {
    IDLE,
    GRAM,
    NOISE_TERM,
    SIGNAL_TERM,
    QUOTIENT,
    QUOTIENT_WAIT,
    RANK,
    SELECT,
    LENGTH,
    RECIPROCAL,
    RECIPROCAL_WAIT,
    WRITE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    TERM_IDLE,
    TERM_REAL,
    TERM_IMAG,
    TERM_ROW,
    TERM_COLUMN,
    TERM_WRITE
  } term_state_t;

  state_t      state;
  term_state_t term_state;
  logic [4:0]  group;
  logic [15:0] update_noise;

  // Gram token sequencing
  logic [5:0]  injected;
  logic [5:0]  received;
  logic [4:0]  inject_gap;

  // Gram sums as registered at the input, then with their magnitudes
  logic        arrival_valid;
  logic [2:0]  arrival_row;
  logic [2:0]  arrival_column;
  logic [20:0] arrival_i;
  logic [20:0] arrival_q;
  logic        sum_valid;
  logic        sum_diagonal;
  logic [2:0]  sum_row;
  logic [2:0]  sum_column;
  logic [20:0] sum_real;
  logic [20:0] sum_real_magnitude;
  logic [20:0] sum_imag_magnitude;

  // collected sums
  logic [20:0] diagonal [LAYERS];
  logic [43:0] cross_power [LAYERS];
  logic [2:0]  term_row;
  logic [2:0]  term_column;
  logic [20:0] term_imag;

  // per-layer results
  logic [15:0] quality [LAYERS];
  logic [23:0] order;
  logic [2:0]  layer;
  logic [3:0]  other_step;
  logic        ahead_valid;
  logic        ahead_q;
  logic [2:0]  rank_count;
  logic [2:0]  final_rank;
  logic [2:0]  ranked_layer;
  logic [20:0] ranked_diagonal;
  logic [7:0]  ranked_weight;
  logic [44:0] denominator;
  logic [4:0]  bit_length;

  // multiplier
  logic        multiply_start;
  logic [20:0] multiply_a_next;
  logic [20:0] multiply_b_next;
  logic        multiply_busy;
  logic [1:0]  multiply_index;
  logic [20:0] multiply_a;
  logic [20:0] multiply_digits;
  logic        digit_valid;
  logic [1:0]  digit_index;
  logic [6:0]  digit;
  logic [20:0] digit_a;
  logic [22:0] digit_triple;
  logic        partial_valid;
  logic [1:0]  partial_index;
  logic [24:0] partial_low;
  logic [23:0] partial_high;
  logic        addend_valid;
  logic [47:0] addend;
  logic        carry_valid;
  logic        carry;
  logic [23:0] carry_addend;
  logic        multiply_idle;
  logic        accumulator_load;
  logic [47:0] accumulator_value;
  logic [23:0] accumulator_low;
  logic [23:0] accumulator_high;
  logic [47:0] accumulator;

  // divider
  logic        divide_start;
  logic [47:0] dividend_next;
  logic        divide_busy;
  logic        divide_first;
  logic [4:0]  divide_count;
  logic [46:0] trial;
  logic [15:0] dividend_low;
  logic [44:0] divisor;
  logic [44:0] divisor_next;
  logic [15:0] quotient;
  logic        trial_fits;
  // The shift drops the difference's top bit, which stays zero below twice the divisor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // order table write
  logic        write_request;
  logic [63:0] write_data;
  logic        write_grant;

  // Take the magnitude of a Gram sum
  function automatic logic [20:0] magnitude(input logic [20:0] value);
    magnitude = value[20] ? (~value + 21'd1) : value;
  endfunction

  // Find the bit length of a diagonal
  function automatic logic [4:0] length_of(input logic [20:0] value);
    length_of = 5'd0;
    for (int i = 0; i < 21; i++) begin
      if (value[i]) begin
        length_of = 5'(i + 1);
      end
    end
  endfunction

  // Rank rule: layer j goes ahead of k on higher quality, or on a tie with the lower index
  function automatic logic ahead(input logic [15:0] quality_j, input logic [15:0] quality_k,
                                 input logic [2:0] j, input logic [2:0] k);
    ahead = (j != k) && ((quality_j > quality_k) || (quality_j == quality_k && j < k));
  endfunction

  // Rank of the layer once the last comparison is in
  assign final_rank = rank_count + 3'(ahead_q);

  // Gram token injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_request <= 1'b0;
      gram_row <= 3'd0;
      gram_column <= 3'd0;
      injected <= 6'd0;
      inject_gap <= 5'd0;
    end else if (state != GRAM) begin
      gram_request <= 1'b0;
      gram_row <= 3'd0;
      gram_column <= 3'd0;
      injected <= 6'd0;
      inject_gap <= 5'd0;
    end else if (gram_request) begin
      if (gram_taken) begin
        gram_request <= 1'b0;
        injected <= injected + 6'd1;
        inject_gap <= 5'(GRAM_SPACING - 1);
        if (gram_column == 3'd7) begin
          gram_row <= gram_row + 3'd1;
          gram_column <= gram_row + 3'd1;
        end else begin
          gram_column <= gram_column + 3'd1;
        end
      end
    end else if (inject_gap != 5'd0) begin
      inject_gap <= inject_gap - 5'd1;
    end else if (injected != 6'(GRAM_TOKENS)) begin
      gram_request <= 1'b1;
    end
  end

  // Multiply-accumulate over three 7-bit digits of b, lowest first. The digits shift down a
  // register. Each digit is registered with a and 3a, forms two partial products from two-bit
  // digits, and the partials are added and aligned ahead of the accumulator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      multiply_index <= 2'd0;
      digit_valid <= 1'b0;
      partial_valid <= 1'b0;
      addend_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      if (multiply_start) begin
        multiply_busy <= 1'b1;
        multiply_index <= 2'd0;
      end else if (multiply_busy) begin
        multiply_busy <= multiply_index != 2'd2;
        multiply_index <= multiply_index + 2'd1;
      end
      digit_valid <= multiply_busy;
      partial_valid <= digit_valid;
      addend_valid <= partial_valid;
      carry_valid <= addend_valid;
    end
  end

  // Pick 0, 1, 2 or 3 times a by a two-bit digit
  function automatic logic [22:0] digit_multiple(input logic [1:0] pick, input logic [20:0] value,
                                                 input logic [22:0] triple);
    case (pick)
      2'd1: digit_multiple = 23'(value);
      2'd2: digit_multiple = 23'(value) << 1;
      2'd3: digit_multiple = triple;
      default: digit_multiple = 23'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      multiply_a <= multiply_a_next;
      multiply_digits <= multiply_b_next;
    end else if (multiply_busy) begin
      multiply_digits <= multiply_digits >> 7;
    end
    digit <= multiply_digits[6:0];
    digit_index <= multiply_index;
    digit_a <= multiply_a;
    digit_triple <= 23'(multiply_a) + (23'(multiply_a) << 1);
    partial_low <= 25'(digit_multiple(digit[1:0], digit_a, digit_triple))
                 + (25'(digit_multiple(digit[3:2], digit_a, digit_triple)) << 2);
    partial_high <= 24'(digit_multiple(digit[5:4], digit_a, digit_triple))
                  + (digit[6] ? 24'(digit_a) << 2 : 24'd0);
    partial_index <= digit_index;
    addend <= (48'(partial_low) + (48'(partial_high) << 4)) << (7 * partial_index);
  end

  // Accumulate in two 24-bit halves, the upper one a cycle behind with the lower one's carry
  always_ff @(posedge clk) begin
    if (accumulator_load) begin
      accumulator_low <= accumulator_value[23:0];
      accumulator_high <= accumulator_value[47:24];
      carry <= 1'b0;
      carry_addend <= 24'd0;
    end else begin
      {carry, accumulator_low} <= 25'(accumulator_low) + 25'(addend_valid ? addend[23:0] : 24'd0);
      carry_addend <= addend_valid ? addend[47:24] : 24'd0;
      accumulator_high <= accumulator_high + carry_addend + 24'(carry);
    end
  end

  assign accumulator = {accumulator_high, accumulator_low};
  assign multiply_idle = !multiply_busy && !digit_valid && !partial_valid && !addend_valid && !carry_valid;

  // Divide with a 16-bit quotient, saturated to all ones. Capture the divisor at the
  // start so the subtractor sees a register, not the rank and layer selects.
  assign divisor_next = state == QUOTIENT ? denominator : 45'(ranked_diagonal);

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divisor <= divisor_next;
    end
  end

  // The first cycle only checks for saturation, the next sixteen form quotient bits.
  // One subtractor serves both, its borrow giving the comparison. The trial register holds
  // the shifted partial remainder, so the subtractor starts from a register. A first cycle
  // that fits ends the division, so every cycle may shift alike.
  assign difference = {1'b0, trial} - {3'b000, divisor};
  assign trial_fits = !difference[47];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_first <= 1'b0;
      divide_count <= 5'd0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
      divide_first <= 1'b1;
      divide_count <= 5'd16;
    end else if (divide_busy) begin
      divide_first <= 1'b0;
      if (divide_first) begin
        divide_busy <= !trial_fits;
      end else begin
        divide_count <= divide_count - 5'd1;
        divide_busy <= divide_count != 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      trial <= 47'(dividend_next[47:16]);
      dividend_low <= dividend_next[15:0];
      quotient <= 16'd0;
    end else if (divide_busy) begin
      trial <= {trial_fits ? difference[45:0] : trial[45:0], dividend_low[15]};
      dividend_low <= {dividend_low[14:0], 1'b0};
      if (divide_first) begin
        if (trial_fits) begin
          quotient <= 16'hFFFF;
        end
      end else begin
        quotient <= {quotient[14:0], trial_fits};
      end
    end
  end

  // Start multiplies and divides
  always_comb begin
    multiply_start = 1'b0;
    multiply_a_next = 21'd0;
    multiply_b_next = 21'd0;
    accumulator_load = 1'b0;
    accumulator_value = 48'd0;
    divide_start = 1'b0;
    dividend_next = 48'd0;
    case (state)
      GRAM: begin
        if (term_state == TERM_IDLE && sum_valid && !sum_diagonal) begin
          accumulator_load = 1'b1;
          multiply_start = 1'b1;
          multiply_a_next = sum_real_magnitude;
          multiply_b_next = sum_real_magnitude;
        end else if (term_state == TERM_REAL && !multiply_busy) begin
          multiply_start = 1'b1;
          multiply_a_next = term_imag;
          multiply_b_next = term_imag;
        end
      end
      NOISE_TERM: begin
        if (multiply_idle) begin
          accumulator_load = 1'b1;
          accumulator_value = 48'(cross_power[layer]);
          multiply_start = 1'b1;
          multiply_a_next = diagonal[layer];
          multiply_b_next = 21'(update_noise);
        end
      end
      SIGNAL_TERM: begin
        if (multiply_idle) begin
          accumulator_load = 1'b1;
          multiply_start = 1'b1;
          multiply_a_next = diagonal[layer];
          multiply_b_next = diagonal[layer];
        end
      end
      QUOTIENT: begin
        if (multiply_idle) begin
          divide_start = 1'b1;
          dividend_next = accumulator << 4;
        end
      end
      RECIPROCAL: begin
        if (bit_length != 5'd0) begin
          divide_start = 1'b1;
          dividend_next = (48'd1 << (6'(bit_length) + 6'd15)) - 48'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Register the Gram sums where they arrive, since they come from the slicer's far end,
  // and take their magnitudes a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      arrival_valid <= gram_sum_valid;
      sum_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_row <= gram_sum_row;
    arrival_column <= gram_sum_column;
    arrival_i <= gram_sum_i;
    arrival_q <= gram_sum_q;
    sum_diagonal <= arrival_row == arrival_column;
    sum_row <= arrival_row;
    sum_column <= arrival_column;
    sum_real <= arrival_i;
    sum_real_magnitude <= magnitude(arrival_i);
    sum_imag_magnitude <= magnitude(arrival_q);
  end

  // Collect Gram sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_state <= TERM_IDLE;
      received <= 6'd0;
    end else if (state != GRAM) begin
      term_state <= TERM_IDLE;
      received <= 6'd0;
    end else begin
      case (term_state)
        TERM_IDLE: begin
          if (sum_valid) begin
            if (sum_diagonal) begin
              received <= received + 6'd1;
            end else begin
              term_state <= TERM_REAL;
            end
          end
        end
        // The imaginary part follows as soon as the multiplier takes digits again
        TERM_REAL: begin
          if (!multiply_busy) begin
            term_state <= TERM_IMAG;
          end
        end
        TERM_IMAG: begin
          if (multiply_idle) begin
            term_state <= TERM_ROW;
          end
        end
        TERM_ROW: begin
          term_state <= TERM_COLUMN;
        end
        TERM_COLUMN: begin
          term_state <= TERM_WRITE;
        end
        TERM_WRITE: begin
          term_state <= TERM_IDLE;
          received <= received + 6'd1;
        end
        default: begin
          term_state <= TERM_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == GRAM && term_state == TERM_IDLE && sum_valid) begin
      term_row <= sum_row;
      term_column <= sum_column;
      term_imag <= sum_imag_magnitude;
      if (sum_diagonal) begin
        diagonal[sum_row] <= sum_real;
      end
    end
  end

  // Add the pair's power to its row and then its column with one adder. The bank is picked
  // a cycle ahead: the row's while the imaginary part is squared, the column's during the row.
  // Each sum is registered and written a cycle later: the row's in TERM_COLUMN, the column's
  // in TERM_WRITE.
  logic [43:0] cross_selected;
  logic [43:0] cross_sum;

  always_ff @(posedge clk) begin
    cross_selected <= cross_power[term_state == TERM_IMAG ? term_row : term_column];
    cross_sum <= cross_selected + accumulator[43:0];
  end

  // Keep the cross powers in clock-gated banks
  for (genvar k = 0; k < LAYERS; k++) begin : g_cross
    logic cross_enable;
    logic cross_clock;

    assign cross_enable = !rst_n
                       || order_start
                       || (term_state == TERM_COLUMN && term_row == 3'(k))
                       || (term_state == TERM_WRITE && term_column == 3'(k));

    clock_gate u_cross_gate (
      .clk         (clk),
      .enable      (cross_enable),
      .test_enable (scan_en),
      .clk_gated   (cross_clock)
    );

    logic [43:0] bank;

    always_ff @(posedge cross_clock) begin
      if (order_start) begin
        bank <= 44'd0;
      end else begin
        bank <= cross_sum;
      end
    end

    assign cross_power[k] = bank;
  end

  // Take NOISE once per update, so that a ring write during the update cannot split its layers
  always_ff @(posedge clk) begin
    if (state == IDLE && order_start) begin
      update_noise <= noise;
    end
  end

  // Step through the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 5'd0;
      layer <= 3'd0;
      other_step <= 4'd0;
      rank_count <= 3'd0;
      order <= 24'd0;
      order_done <= 1'b0;
      write_request <= 1'b0;
    end else begin
      order_done <= 1'b0;
      case (state)
        IDLE: begin
          if (order_start) begin
            group <= order_group;
            state <= GRAM;
          end
        end

        GRAM: begin
          if (received == 6'(GRAM_TOKENS) && term_state == TERM_IDLE) begin
            layer <= 3'd0;
            state <= NOISE_TERM;
          end
        end

        NOISE_TERM: begin
          if (multiply_idle) begin
            state <= SIGNAL_TERM;
          end
        end

        SIGNAL_TERM: begin
          if (multiply_idle) begin
            state <= QUOTIENT;
          end
        end

        QUOTIENT: begin
          if (multiply_idle) begin
            state <= QUOTIENT_WAIT;
          end
        end

        QUOTIENT_WAIT: begin
          if (!divide_busy) begin
            layer <= layer + 3'd1;
            other_step <= 4'd0;
            rank_count <= 3'd0;
            if (layer == 3'd7) begin
              state <= RANK;
            end else begin
              state <= NOISE_TERM;
            end
          end
        end

        RANK: begin
          other_step <= other_step + 4'd1;
          if (other_step == 4'd8) begin
            for (int r = 0; r < 8; r++) begin
              if (final_rank == 3'(r)) begin
                order[3*r +: 3] <= layer;
              end
            end
            layer <= layer + 3'd1;
            other_step <= 4'd0;
            rank_count <= 3'd0;
            if (layer == 3'd7) begin
              state <= SELECT;
            end
          end else if (ahead_valid) begin
            rank_count <= rank_count + 3'(ahead_q);
          end
        end

        SELECT: begin
          state <= LENGTH;
        end

        LENGTH: begin
          state <= RECIPROCAL;
        end

        RECIPROCAL: begin
          state <= RECIPROCAL_WAIT;
        end

        RECIPROCAL_WAIT: begin
          if (!divide_busy) begin
            write_request <= 1'b1;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (write_grant) begin
            write_request <= 1'b0;
            rank_count <= rank_count + 3'd1;
            if (rank_count == 3'd7) begin
              state <= FINISH;
            end else begin
              state <= SELECT;
            end
          end
        end

        FINISH: begin
          order_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the denominator and the quality of each layer
  always_ff @(posedge clk) begin
    if (state == SIGNAL_TERM && multiply_idle) begin
      denominator <= accumulator[44:0];
    end
    if (state == QUOTIENT_WAIT && !divide_busy) begin
      quality[layer] <= quotient;
    end
  end

  // Compare each other layer's quality with this layer's, a cycle ahead of the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= state == RANK && other_step < 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    ahead_q <= ahead(quality[other_step[2:0]], quality[layer], other_step[2:0], layer);
  end

  // Form the order-table word in steps ahead of the division: the rank's layer, then its
  // diagonal, bit length and scale. The fields hold still while the write waits.
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      ranked_layer <= order[3*rank_count +: 3];
    end
    if (state == LENGTH) begin
      ranked_diagonal <= diagonal[ranked_layer];
      bit_length <= length_of(diagonal[ranked_layer]);
      ranked_weight <= quality[ranked_layer] >= 16'd1020 ? 8'd255 : quality[ranked_layer][9:2];
    end
  end

  assign write_data = {8'd0,
                       rank_count == 3'd0 ? order : 24'd0,
                       ranked_weight,
                       bit_length,
                       bit_length == 5'd0 ? 16'd0 : quotient,
                       ranked_layer};

  // Group valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 32'd0;
    end else begin
      if (invalidate_valid) begin
        group_valid[invalidate_group] <= 1'b0;
      end
      if (state == FINISH) begin
        group_valid[group] <= 1'b1;
      end
    end
  end

  // Order table port: slicer, then launch, then output, then the update write
  assign launch_grant = launch_read && !slicer_read;
  assign output_grant = output_read && !slicer_read && !launch_read;
  assign write_grant = write_request && !slicer_read && !launch_read && !output_read;

  logic       table_enable;
  logic [7:0] table_address;

  assign table_enable = slicer_read || launch_read || output_read || write_request;

  always_comb begin
    if (slicer_read) begin
      table_address = slicer_address;
    end else if (launch_read) begin
      table_address = launch_address;
    end else if (output_read) begin
      table_address = output_address;
    end else begin
      table_address = {group, rank_count};
    end
  end

  sram_256x64 u_order_table (
    .clk   (clk),
    .ce    (table_enable),
    .we    (write_grant),
    .addr  (table_address),
    .wdata (write_data),
    .rdata (table_data)
  );

endmodule
