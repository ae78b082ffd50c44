// Soft-bit buffer and output stream
module top_softbuf
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slicer write
  input  logic        soft_write,
  input  logic [7:0]  soft_address,
  input  logic [63:0] soft_data,

  // launch
  input  logic        event_valid,
  input  logic [4:0]  event_group,
  input  logic        event_sos,
  output logic [5:0]  soft_slot,
  output logic        soft_room,

  // in-flight query from the estimate intake
  input  logic [4:0]  query_group,
  output logic        group_in_flight,

  // order table read
  output logic        table_read,
  output logic [7:0]  table_address,
  input  logic        table_grant,
  input  logic [23:0] table_order,

  // soft-bit stream
  output logic [31:0] soft_tdata,
  output logic        soft_tvalid,
  input  logic        soft_tready,
  output logic        soft_tlast,
  output logic [5:0]  soft_tuser
);

  // launched resource elements, by soft slot
  logic [4:0]   entry_group [SOFT_SLOTS];
  logic         entry_sos [SOFT_SLOTS];
  logic [63:0]  occupied;
  logic [63:0]  complete;
  logic [5:0]   head;
  logic [6:0]   count;
  logic [6:0]   count_next;
  logic         release_entry;
  logic [4:0]   query_group_q;
  logic [63:0]  group_match;

  // fetch into the output buffers
  logic         fetch_active;
  logic [2:0]   fetch_index;
  logic         fetch_issue;
  logic         capture_valid;
  logic [2:0]   capture_index;
  logic         buffer_read;
  logic [63:0]  buffer_data;

  // output buffers
  logic [1:0]   buffer_valid;
  logic [255:0] buffer_word [2];
  logic [23:0]  buffer_order [2];
  logic [2:0]   buffer_rank [2][LAYERS];
  logic [5:0]   buffer_tuser [2];
  logic         fill;
  logic         send;
  logic [2:0]   beat;
  logic [2:0]   beat_rank;
  logic [38:0]  beat_payload;
  logic         push;

  // output register and skid register
  logic         out_valid;
  logic [38:0]  out_payload;
  logic         skid_valid;
  logic [38:0]  skid_payload;
  logic         take;

  // Track launched resource elements. The room flag is registered from the next count, so
  // the launch sees a flop and the same value as a compare of the count.
  assign count_next = count + 7'(event_valid) - 7'(release_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 64'd0;
      complete <= 64'd0;
      soft_slot <= 6'd0;
      head <= 6'd0;
      count <= 7'd0;
      soft_room <= 1'b1;
    end else begin
      if (event_valid) begin
        occupied[soft_slot] <= 1'b1;
        complete[soft_slot] <= 1'b0;
        soft_slot <= soft_slot + 6'd1;
      end
      if (soft_write && soft_address[1:0] == 2'd3) begin
        complete[soft_address[7:2]] <= 1'b1;
      end
      if (release_entry) begin
        occupied[head] <= 1'b0;
        head <= head + 6'd1;
      end
      count <= count_next;
      soft_room <= count_next != 7'(SOFT_SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      entry_group[soft_slot] <= event_group;
      entry_sos[soft_slot] <= event_sos;
    end
  end

  // Look for the queried group among launched entries. The group is registered here first,
  // since it comes from the far end of the strip and only changes at the start of an update.
  always_ff @(posedge clk) begin
    query_group_q <= query_group;
  end

  always_comb begin
    for (int e = 0; e < SOFT_SLOTS; e++) begin
      group_match[e] = occupied[e] && entry_group[e] == query_group_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_in_flight <= 1'b0;
    end else begin
      group_in_flight <= group_match != 64'd0;
    end
  end

  // Fetch a complete entry: order word first, then the four soft words
  assign table_read = fetch_active && fetch_index == 3'd0;
  assign table_address = {entry_group[head], 3'd0};
  assign buffer_read = fetch_active && fetch_index != 3'd0 && fetch_index != 3'd5 && !soft_write;
  assign fetch_issue = (table_read && table_grant) || buffer_read;
  assign release_entry = capture_valid && capture_index == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_index <= 3'd0;
      capture_valid <= 1'b0;
      capture_index <= 3'd0;
    end else begin
      capture_valid <= fetch_issue;
      capture_index <= fetch_index;
      if (!fetch_active) begin
        if (occupied[head] && complete[head] && !buffer_valid[fill]) begin
          fetch_active <= 1'b1;
          fetch_index <= 3'd0;
        end
      end else if (fetch_issue) begin
        fetch_index <= fetch_index + 3'd1;
      end else if (release_entry) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // Soft-bit buffer: slicer writes go first
  sram_256x64 u_soft_buffer (
    .clk   (clk),
    .ce    (soft_write || buffer_read),
    .we    (soft_write),
    .addr  (soft_write ? soft_address : {head, fetch_index[1:0] - 2'd1}),
    .wdata (soft_data),
    .rdata (buffer_data)
  );

  // Fill the output buffers in clock-gated 64-bit banks
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic word_enable;
      logic word_clock;

      assign word_enable = (capture_valid && capture_index == 3'(w + 1) && fill == 1'(b)) || !rst_n;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .clk_gated   (word_clock)
      );

      logic [63:0] bank;

      always_ff @(posedge word_clock) begin
        bank <= buffer_data;
      end

      assign buffer_word[b][64*w +: 64] = bank;
    end

    always_ff @(posedge clk) begin
      if (capture_valid && capture_index == 3'd0 && fill == 1'(b)) begin
        buffer_order[b] <= table_order;
        buffer_tuser[b] <= {entry_sos[head], entry_group[head]};
      end
    end

    // Invert the order while the soft words arrive, so each beat finds its rank by a lookup
    always_ff @(posedge clk) begin
      if (capture_valid && capture_index == 3'd1 && fill == 1'(b)) begin
        for (int l = 0; l < LAYERS; l++) begin
          buffer_rank[b][l] <= 3'd0;
          for (int r = 0; r < LAYERS; r++) begin
            if (buffer_order[b][3*r +: 3] == 3'(l)) begin
              buffer_rank[b][l] <= 3'(r);
            end
          end
        end
      end
    end
  end

  // Pick the word of the layer sent in this beat
  assign beat_rank = buffer_rank[send][beat];
  assign beat_payload = {buffer_tuser[send], beat == 3'd7, buffer_word[send][32*beat_rank +: 32]};

  assign push = buffer_valid[send] && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'd0;
      fill <= 1'b0;
      send <= 1'b0;
      beat <= 3'd0;
    end else begin
      if (release_entry) begin
        buffer_valid[fill] <= 1'b1;
        fill <= !fill;
      end
      if (push) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          buffer_valid[send] <= 1'b0;
          send <= !send;
        end
      end
    end
  end

  // Output register with a skid register behind it. Only the output register and the
  // skid valid see soft_tready, so the pin reaches flops through one enable.
  assign take = out_valid && soft_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || take) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || take) begin
      out_payload <= skid_valid ? skid_payload : beat_payload;
    end else if (push) begin
      skid_payload <= beat_payload;
    end
  end

  assign soft_tvalid = out_valid && rst_n;
  assign soft_tdata = out_payload[31:0];
  assign soft_tlast = out_payload[32];
  assign soft_tuser = out_payload[38:33];

endmodule
