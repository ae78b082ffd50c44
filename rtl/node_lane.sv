// Background cancellation lane
module node_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // job start
  input  logic         start,
  input  logic [3:0]   start_slot,
  input  logic [2:0]   start_target,
  input  logic [4:0]   start_group,
  input  logic [23:0]  start_order,
  input  logic [35:0]  start_decisions,
  output logic         ready,

  // Gram row read
  output logic         row_request,
  output logic [7:0]   row_address,
  input  logic         row_grant,
  input  logic [127:0] row_data,

  // residual read
  output logic         residual_request,
  output logic         residual_odd,
  output logic [5:0]   residual_address,
  input  logic         residual_grant,
  input  logic [35:0]  residual_a_data,
  input  logic [35:0]  residual_b_data,

  // hop term for the next token
  output logic         term_valid,
  output logic [3:0]   term_slot,
  output logic [23:0]  term_value,

  // residual write back
  output logic         write_valid,
  output logic [3:0]   write_slot,
  output logic [2:0]   write_layer,
  output logic [35:0]  write_data,
  input  logic         write_grant,

  // look-up of a queued write back by the hop
  input  logic [3:0]   probe_slot,
  input  logic [2:0]   probe_layer,
  output logic         probe_hit,
  output logic [35:0]  probe_data,

  // finished jobs by slot
  output logic [15:0]  done
);

  localparam int WRITE_DEPTH = 4;

  // dequantise one stored term to {Ti, Tr}
  function automatic logic [23:0] dequantise(input logic [17:0] mantissas, input logic [1:0] exponent);
    logic [11:0] real_part;
    logic [11:0] imag_part;
    real_part = {{3{mantissas[8]}}, mantissas[8:0]} << exponent;
    imag_part = {{3{mantissas[17]}}, mantissas[17:9]} << exponent;
    return {imag_part, real_part};
  endfunction

  // clamp the loop value to the residual width
  function automatic logic [17:0] saturate(input logic [19:0] value);
    if (!value[19] && value[18:17] != 2'b00) begin
      return 18'h1ffff;
    end
    if (value[19] && value[18:17] != 2'b11) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // term slot of column k in row j
  function automatic logic [2:0] column_slot(input logic [2:0] column, input logic [2:0] row);
    return (column < row) ? column : column - 3'd1;
  endfunction

  logic         fetch_valid;
  logic         fetch_residual_done;
  logic         fetch_row_done;
  logic         row_buffered;
  logic         residual_buffered;
  logic         row_available;
  logic         residual_available;
  logic         capture;
  logic [127:0] fetch_row;
  logic         residual_arriving;
  logic         row_arriving;
  logic [3:0]   fetch_slot;
  logic [2:0]   fetch_target;
  logic [4:0]   fetch_group;
  logic [7:0][2:0] fetch_order;
  logic [35:0]  fetch_decisions;
  logic [35:0]  fetch_residual;
  logic [35:0]  arriving_word;
  logic [2:0]   fetch_layer;
  logic         fetch_needs_residual;
  logic [2:0]   outstanding;

  logic         step_valid;
  logic [2:0]   step_index;
  logic [2:0]   step_last_index;
  logic         step_last;
  logic [3:0]   hold_slot;
  logic [2:0]   hold_target;
  logic [7:0][2:0] hold_order;
  logic [7:0][5:0] hold_decisions;
  logic [127:0] hold_row;
  logic [35:0]  hold_residual;
  logic [7:0][17:0] hold_terms;
  logic [2:0]   target_layer;
  logic [2:0]   step_layer;
  logic [2:0]   prior_layer;
  logic [23:0]  step_term;
  logic         term_first_rank;

  logic         term_stage_valid;
  logic         term_stage_first;
  logic         term_stage_last;
  logic [3:0]   term_stage_slot;
  logic [2:0]   term_stage_layer;
  logic [23:0]  term_stage_value;
  logic [5:0]   term_stage_code;
  logic [35:0]  term_stage_residual;
  logic [7:0][14:0] multiples_real;
  logic [7:0][14:0] multiples_imag;

  logic         select_stage_valid;
  logic         select_stage_first;
  logic         select_stage_last;
  logic [3:0]   select_stage_slot;
  logic [2:0]   select_stage_layer;
  logic [14:0]  select_real_i;
  logic [14:0]  select_imag_q;
  logic [14:0]  select_real_q;
  logic [14:0]  select_imag_i;
  logic [35:0]  select_stage_residual;

  logic         product_first;
  logic         product_last;
  logic [3:0]   product_slot;
  logic [2:0]   product_layer;
  logic [15:0]  product_i;
  logic [15:0]  product_q;
  logic [35:0]  product_residual;

  logic [19:0]  loop_i;
  logic [19:0]  loop_q;
  logic [19:0]  loop_base_i;
  logic [19:0]  loop_base_q;
  logic         finish_valid;
  logic [3:0]   finish_slot;
  logic [2:0]   finish_layer;

  logic [WRITE_DEPTH-1:0][3:0]  queue_slot;
  logic [WRITE_DEPTH-1:0][2:0]  queue_layer;
  logic [WRITE_DEPTH-1:0][35:0] queue_data;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [WRITE_DEPTH-1:0] queue_valid;
  logic [WRITE_DEPTH-1:0] queue_match;

  logic         fetch_clock;
  logic         residual_clock;
  logic         hold_clock;
  logic         row_clock;
  logic [WRITE_DEPTH-1:0] queue_clock;

  // accept a job while the write-back queue has room for it
  assign ready = (!fetch_valid || capture) && outstanding < 3'(WRITE_DEPTH);

  // capture the job
  clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (start | ~rst_n),
    .test_enable(scan_en),
    .clk_gated  (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_slot <= start_slot;
    fetch_target <= start_target;
    fetch_group <= start_group;
    fetch_order <= start_order;
    fetch_decisions <= start_decisions;
  end

  // request both reads at once, each on its own port
  assign fetch_layer = fetch_order[fetch_target];
  assign fetch_needs_residual = fetch_target != 3'd1;
  assign residual_request = fetch_valid && fetch_needs_residual && !fetch_residual_done;
  assign residual_odd = fetch_slot[0];
  assign residual_address = {fetch_slot[3:1], fetch_layer};
  assign row_request = fetch_valid && !fetch_row_done;
  assign row_address = {fetch_group, fetch_layer};

  // move the job to the stepper once both words are here and the stepper ends its job
  assign step_last_index = (hold_target == 3'd1) ? 3'd0 : hold_target - 3'd2;
  assign step_last = step_index == step_last_index;
  assign row_available = row_arriving || row_buffered;
  assign residual_available = !fetch_needs_residual || residual_arriving || residual_buffered;
  assign capture = fetch_valid && row_available && residual_available && (!step_valid || step_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_row_done <= 1'b0;
      fetch_residual_done <= 1'b0;
      row_buffered <= 1'b0;
      residual_buffered <= 1'b0;
      row_arriving <= 1'b0;
      residual_arriving <= 1'b0;
    end else begin
      if (start) begin
        fetch_valid <= 1'b1;
        fetch_row_done <= 1'b0;
        fetch_residual_done <= 1'b0;
        row_buffered <= 1'b0;
        residual_buffered <= 1'b0;
      end else begin
        if (capture) begin
          fetch_valid <= 1'b0;
        end
        if (row_grant) begin
          fetch_row_done <= 1'b1;
        end
        if (residual_grant) begin
          fetch_residual_done <= 1'b1;
        end
        if (row_arriving) begin
          row_buffered <= 1'b1;
        end
        if (residual_arriving) begin
          residual_buffered <= 1'b1;
        end
      end
      row_arriving <= row_grant;
      residual_arriving <= residual_grant;
    end
  end

  // count jobs that still owe a write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (start && start_target != 3'd1 && !write_grant) begin
      outstanding <= outstanding + 3'd1;
    end else if (write_grant && !(start && start_target != 3'd1)) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // buffer words that arrive while the stepper is busy, because the macro outputs are not held
  assign arriving_word = fetch_slot[0] ? residual_b_data : residual_a_data;

  clock_gate u_residual_gate (
    .clk        (clk),
    .enable     (residual_arriving | ~rst_n),
    .test_enable(scan_en),
    .clk_gated  (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    fetch_residual <= arriving_word;
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_arriving | ~rst_n),
    .test_enable(scan_en),
    .clk_gated  (row_clock)
  );

  always_ff @(posedge row_clock) begin
    fetch_row <= row_data;
  end

  // load the stepper
  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (capture | ~rst_n),
    .test_enable(scan_en),
    .clk_gated  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_slot <= fetch_slot;
    hold_target <= fetch_target;
    hold_order <= fetch_order;
    hold_decisions <= {12'd0, fetch_decisions};
    hold_row <= row_arriving ? row_data : fetch_row;
    hold_residual <= residual_arriving ? arriving_word : fetch_residual;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_index <= 3'd0;
    end else if (capture) begin
      step_valid <= 1'b1;
      step_index <= 3'd0;
    end else if (step_valid && step_last) begin
      step_valid <= 1'b0;
    end else if (step_valid) begin
      step_index <= step_index + 3'd1;
    end
  end

  // select the term of decision m, and the hop term on the first step
  assign hold_terms = {18'd0, hold_row[125:0]};
  assign target_layer = hold_order[hold_target];
  assign step_layer = hold_order[step_index];
  assign prior_layer = hold_order[hold_target - 3'd1];
  assign step_term = dequantise(hold_terms[column_slot(step_layer, target_layer)], hold_row[127:126]);

  // register the hop term, since it is needed only by the next token of the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first_rank <= 1'b0;
    end else begin
      term_valid <= step_valid && step_index == 3'd0;
      term_first_rank <= step_valid && step_index == 3'd0 && hold_target == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    term_slot <= hold_slot;
    term_value <= dequantise(hold_terms[column_slot(prior_layer, target_layer)], hold_row[127:126]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_stage_valid <= 1'b0;
      term_stage_first <= 1'b0;
      term_stage_last <= 1'b0;
    end else begin
      term_stage_valid <= step_valid && hold_target != 3'd1;
      term_stage_first <= step_index == 3'd0;
      term_stage_last <= step_last;
    end
  end

  always_ff @(posedge clk) begin
    term_stage_slot <= hold_slot;
    term_stage_layer <= target_layer;
    term_stage_value <= step_term;
    term_stage_code <= hold_decisions[step_index];
    term_stage_residual <= hold_residual;
  end

  // form the multiples and pick them by the decision
  node_multiples u_multiples_real (
    .term     (term_stage_value[11:0]),
    .multiples(multiples_real)
  );

  node_multiples u_multiples_imag (
    .term     (term_stage_value[23:12]),
    .multiples(multiples_imag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_stage_valid <= 1'b0;
      select_stage_first <= 1'b0;
      select_stage_last <= 1'b0;
    end else begin
      select_stage_valid <= term_stage_valid;
      select_stage_first <= term_stage_first;
      select_stage_last <= term_stage_last;
    end
  end

  always_ff @(posedge clk) begin
    select_stage_slot <= term_stage_slot;
    select_stage_layer <= term_stage_layer;
    select_real_i <= multiples_real[term_stage_code[2:0]];
    select_imag_q <= multiples_imag[~term_stage_code[5:3]];
    select_real_q <= multiples_real[term_stage_code[5:3]];
    select_imag_i <= multiples_imag[term_stage_code[2:0]];
    select_stage_residual <= term_stage_residual;
  end

  // add the product, zero when no step so the loop holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_first <= select_stage_valid && select_stage_first;
      product_last <= select_stage_valid && select_stage_last;
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= select_stage_slot;
    product_layer <= select_stage_layer;
    product_residual <= select_stage_residual;
    if (select_stage_valid) begin
      product_i <= {select_real_i[14], select_real_i} + {select_imag_q[14], select_imag_q};
      product_q <= {select_real_q[14], select_real_q} + {select_imag_i[14], select_imag_i};
    end else begin
      product_i <= 16'd0;
      product_q <= 16'd0;
    end
  end

  // subtract one product per cycle in the loop register
  assign loop_base_i = product_first ? {{2{product_residual[17]}}, product_residual[17:0]} : loop_i;
  assign loop_base_q = product_first ? {{2{product_residual[35]}}, product_residual[35:18]} : loop_q;

  always_ff @(posedge clk) begin
    loop_i <= loop_base_i - {{4{product_i[15]}}, product_i};
    loop_q <= loop_base_q - {{4{product_q[15]}}, product_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    finish_slot <= product_slot;
    finish_layer <= product_layer;
  end

  // queue the write back
  for (genvar entry = 0; entry < WRITE_DEPTH; entry++) begin : g_queue
    clock_gate u_queue_gate (
      .clk        (clk),
      .enable     ((finish_valid && queue_write == 2'(entry)) | ~rst_n),
      .test_enable(scan_en),
      .clk_gated  (queue_clock[entry])
    );

    logic [3:0]  entry_slot;
    logic [2:0]  entry_layer;
    logic [35:0] entry_data;

    always_ff @(posedge queue_clock[entry]) begin
      entry_slot <= finish_slot;
      entry_layer <= finish_layer;
      entry_data <= {saturate(loop_q), saturate(loop_i)};
    end

    assign queue_slot[entry] = entry_slot;
    assign queue_layer[entry] = entry_layer;
    assign queue_data[entry] = entry_data;
  end

  // A queued result counts as written because the hop can read it here, which keeps
  // matched-filter write bursts out of the lane deadline.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      if (!rst_n) begin
        queue_valid[entry] <= 1'b0;
      end else if (finish_valid && queue_write == 2'(entry)) begin
        queue_valid[entry] <= 1'b1;
      end else if (write_grant && queue_read == 2'(entry)) begin
        queue_valid[entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    probe_data = queue_data[0];
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      queue_match[entry] = queue_valid[entry] && queue_slot[entry] == probe_slot
                           && queue_layer[entry] == probe_layer;
      if (queue_match[entry]) begin
        probe_data = queue_data[entry];
      end
    end
  end

  assign probe_hit = |queue_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (finish_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (write_grant) begin
        queue_read <= queue_read + 2'd1;
      end
      if (finish_valid && !write_grant) begin
        queue_count <= queue_count + 3'd1;
      end else if (write_grant && !finish_valid) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  assign write_valid = queue_count != 3'd0;
  assign write_slot = queue_slot[queue_read];
  assign write_layer = queue_layer[queue_read];
  assign write_data = queue_data[queue_read];

  // report finished jobs, a first-rank job ends with its hop term
  always_comb begin
    done = 16'd0;
    if (term_first_rank) begin
      done[term_slot] = 1'b1;
    end
    if (finish_valid) begin
      done[finish_slot] = 1'b1;
    end
  end

endmodule
