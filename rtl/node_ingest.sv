// Node sample ingest
module node_ingest
  import sic_pkg::*;
(
  input  logic         scan_mode,
  input  logic         scan_en,

  // front-end side
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic [31:0]  fe_tdata,
  input  logic         fe_tvalid,
  output logic         fe_tready,
  input  logic         fe_tlast,
  input  logic [9:0]   fe_tuser,

  // core side
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_n,
  output logic         head_valid,
  output logic [9:0]   head_tuser,
  output logic         head_flushed,
  output logic [127:0] head_samples,
  input  logic         launch_free,
  output logic         misframe
);

  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_WIDTH = 1 + 1 + TUSER_W + 32;
  localparam int SOS_BIT = 5;

  logic                        fe_ready_n;
  logic                        fe_reset_seen_n;
  logic                        fe_rst_n;
  logic                        fe_port_rst_n;
  logic                        flush_seen_n;
  logic                        flush_n;
  logic                        both_resets_n;

  // release both halves only when both resets are gone
  assign both_resets_n = rst_fe_n & rst_core_n;

  // Drop the port's ready at once on either reset
  reset_sync u_fe_reset (
    .clk         (clk_fe),
    .rst_async_n (both_resets_n),
    .scan_mode   (scan_mode),
    .rst_n       (fe_ready_n)
  );

  reset_sync u_fe_port_reset (
    .clk         (clk_fe),
    .rst_async_n (rst_fe_n),
    .scan_mode   (scan_mode),
    .rst_n       (fe_port_rst_n)
  );

  // Assert the FIFO's resets on each half's own clock. An asynchronous assertion would let one
  // edge store part of a beat, or expose an entry to the core half before the flush reaches it.
  sync_cell u_fe_reset_sync (
    .clk (clk_fe),
    .d   (both_resets_n),
    .q   (fe_reset_seen_n)
  );

  sync_cell u_flush_sync (
    .clk (clk_core),
    .d   (rst_fe_n),
    .q   (flush_seen_n)
  );

  assign fe_rst_n = fe_reset_seen_n | scan_mode;
  assign flush_n = (flush_seen_n | scan_mode) & rst_n;

  // ---------------------------------------------------------------- front end

  logic [31:0]                 beat_data_q;
  logic                        beat_last_q;
  logic [TUSER_W-1:0]          beat_user_q;
  logic                        beat_offered_q;
  logic                        ready_q;
  logic                        ready_seen_q;
  logic                        hunting_q;
  logic                        boundary_q;
  logic                        beat_accepted;
  logic                        beat_restart_fe;
  logic                        beat_write;
  logic                        fifo_full;
  logic [$clog2(FIFO_DEPTH):0] fifo_level;
  logic [$clog2(FIFO_DEPTH):0] fifo_committed;

  // register the sample port
  always_ff @(posedge clk_fe) begin
    beat_data_q <= fe_tdata;
    beat_last_q <= fe_tlast;
    beat_user_q <= fe_tuser;
  end

  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n) begin
      beat_offered_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      beat_offered_q <= fe_tvalid;
      ready_seen_q <= fe_tready;
    end
  end

  assign fe_tready = ready_q & fe_ready_n;
  assign beat_accepted = beat_offered_q & ready_seen_q;

  // Track RE boundaries on the port across a core reset, which stalls the
  // source in mid-RE. Only a front-end reset restarts the port at a boundary.
  always_ff @(posedge clk_fe) begin
    if (!fe_port_rst_n) begin
      boundary_q <= 1'b1;
    end else if (beat_accepted) begin
      boundary_q <= beat_last_q;
    end
  end

  // drop beats after a flush until the first beat of a start-of-symbol RE
  assign beat_restart_fe = boundary_q & beat_user_q[SOS_BIT];
  assign beat_write = beat_accepted & (!hunting_q | beat_restart_fe);

  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n) begin
      hunting_q <= 1'b1;
    end else if (beat_accepted && beat_restart_fe) begin
      hunting_q <= 1'b0;
    end
  end

  // keep room for the beat being written, the beat in flight and one more
  assign fifo_committed = fifo_level + {{$clog2(FIFO_DEPTH){1'b0}}, beat_write}
                        + {{$clog2(FIFO_DEPTH){1'b0}}, ready_q};

  always_ff @(posedge clk_fe) begin
    if (!fe_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fifo_committed < ($clog2(FIFO_DEPTH) + 1)'(FIFO_DEPTH);
    end
  end

  // ---------------------------------------------------------------- crossing

  logic                        fifo_valid;
  logic                        fifo_pop;
  logic [FIFO_WIDTH-1:0]       fifo_data;

  async_fifo #(
    .WIDTH (FIFO_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_fe),
    .wr_rst_n (fe_rst_n),
    .wr_valid (beat_write),
    .wr_data  ({hunting_q, beat_last_q, beat_user_q, beat_data_q}),
    .wr_full  (fifo_full),
    .wr_level (fifo_level),
    .rd_clk   (clk_core),
    .rd_rst_n (flush_n),
    .rd_ready (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data)
  );

  // ---------------------------------------------------------------- assembler

  logic                        pop_flushed;
  logic                        pop_last;
  logic [TUSER_W-1:0]          pop_user;
  logic [31:0]                 pop_data;
  logic [1:0]                  beat_count_q;
  logic                        dropping_q;
  logic                        pop_boundary_q;
  logic                        assembled_q;
  logic                        misframe_q;
  logic [127:0]                assembly;
  logic [TUSER_W-1:0]          assembly_user_q;
  logic                        assembly_flushed_q;
  logic                        beat_take;
  logic                        beat_restart;
  logic [1:0]                  beat_position;
  logic                        beat_misframed;
  logic                        beat_store;
  logic                        beat_complete;
  logic                        assembly_first_q;
  logic                        beat_reported;

  assign {pop_flushed, pop_last, pop_user, pop_data} = fifo_data;

  // hold beats while a complete RE waits behind the head
  assign fifo_pop = !assembled_q;
  assign beat_take = fifo_valid & !assembled_q;

  // decide where the beat goes
  assign beat_restart = pop_flushed | (dropping_q & pop_user[SOS_BIT] & pop_boundary_q);
  assign beat_position = beat_restart ? 2'd0 : beat_count_q;
  assign beat_misframed = beat_take & (!dropping_q | beat_restart)
                        & (pop_last != (beat_position == 2'd3));
  assign beat_store = beat_take & (!dropping_q | beat_restart) & !beat_misframed;
  assign beat_complete = beat_store & (beat_position == 2'd3);

  always_ff @(posedge clk_core) begin
    if (!flush_n) begin
      beat_count_q <= 2'd0;
      dropping_q <= 1'b0;
    end else if (beat_misframed) begin
      beat_count_q <= 2'd0;
      dropping_q <= 1'b1;
    end else if (beat_store) begin
      beat_count_q <= beat_position + 2'd1;
      dropping_q <= 1'b0;
    end
  end

  // restart after a misframe only at the first beat of an RE
  always_ff @(posedge clk_core) begin
    if (!flush_n) begin
      pop_boundary_q <= 1'b1;
    end else if (beat_take) begin
      pop_boundary_q <= pop_last;
    end
  end

  // store beats of the RE in assembly
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic        beat_clk;
    logic [31:0] beat_q;

    clock_gate u_beat_gate (
      .clk         (clk_core),
      .enable      ((beat_store && beat_position == 2'(beat)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= pop_data;
    end

    assign assembly[32*beat +: 32] = beat_q;
  end

  always_ff @(posedge clk_core) begin
    if (beat_store && beat_position == 2'd0) begin
      assembly_user_q <= pop_user;
      assembly_flushed_q <= pop_flushed | dropping_q;
    end
  end

  // A source may resume in mid-RE after a reset, so a misframe of the RE begun by the first
  // beat after a flush is not reported.
  always_ff @(posedge clk_core) begin
    if (beat_store && beat_position == 2'd0) begin
      assembly_first_q <= pop_flushed;
    end
  end

  assign beat_reported = beat_misframed & !(beat_position == 2'd0 ? pop_flushed : assembly_first_q);

  // record framing errors until the next core reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      misframe_q <= 1'b0;
    end else if (beat_reported) begin
      misframe_q <= 1'b1;
    end
  end

  assign misframe = misframe_q;

  // ---------------------------------------------------------------- head

  logic                        head_load;
  logic                        head_present_q;
  logic [TUSER_W-1:0]          head_user_q;
  logic                        head_flush_mark_q;
  logic                        head_clk;
  logic                        head_valid_q;
  logic [TUSER_W-1:0]          head_tuser_q;
  logic                        head_flushed_q;

  // move a complete RE to the head when it is free or being freed
  assign head_load = assembled_q & (!head_present_q | launch_free);

  // keep a complete RE across a flush, because only the partial RE is stale
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      assembled_q <= 1'b0;
    end else if (beat_complete) begin
      assembled_q <= 1'b1;
    end else if (head_load) begin
      assembled_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_present_q <= 1'b0;
    end else if (head_load) begin
      head_present_q <= 1'b1;
    end else if (launch_free) begin
      head_present_q <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_samples <= assembly;
  end

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_user_q <= '0;
      head_flush_mark_q <= 1'b0;
    end else begin
      head_user_q <= assembly_user_q;
      head_flush_mark_q <= assembly_flushed_q;
    end
  end

  // register the head port
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_tuser_q <= '0;
      head_flushed_q <= 1'b0;
    end else begin
      head_valid_q <= head_present_q;
      head_tuser_q <= head_user_q;
      head_flushed_q <= head_flush_mark_q;
    end
  end

  assign head_valid = head_valid_q & rst_n;
  assign head_tuser = head_tuser_q;
  assign head_flushed = head_flushed_q;

  // check the launch and FIFO protocols
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      if (launch_free) begin
        launch_has_head : assert (head_present_q);
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (fe_rst_n) begin
      if (beat_write) begin
        fifo_never_full : assert (!fifo_full);
      end
    end
  end

endmodule
