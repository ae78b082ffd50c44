// Sandhill-SIC node testbench
`timescale 1ns/1ps

module sic_node_tb;
  import sic_pkg::*;

  localparam real FE_HIGH_NS = 1.017;
  localparam real FE_LOW_NS = 1.0175;
  localparam real RING_HALF_NS = 5.0;
  localparam real CORE_RESET_NS = 10.2;

  localparam int REG_CONFIG = 1;
  localparam int REG_STATUS = 2;
  localparam int AMPLITUDE = 'h0a3;
  localparam int GROUP = 5;
  localparam int RES = 16;
  localparam int ROUND_TRIP = 25;
  localparam int MAX_CYCLES = 1 << 14;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_fe;
  logic         rst_fe_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         clk_scan;
  logic [31:0]  fe_tdata;
  logic         fe_tvalid;
  logic         fe_tready;
  logic         fe_tlast;
  logic [9:0]   fe_tuser;
  logic         est_valid;
  logic [7:0]   est_addr;
  logic [127:0] est_data;
  logic         est_ready;
  logic         head_valid;
  logic [9:0]   head_tuser;
  logic         head_flushed;
  logic         launch_valid;
  logic         launch_drop;
  logic [3:0]   launch_slot;
  logic [4:0]   launch_group;
  logic [23:0]  launch_order;
  logic         gram_start;
  logic [4:0]   gram_group;
  logic         gram_done;
  logic         chain_in_valid;
  logic [1:0]   chain_in_kind;
  logic [3:0]   chain_in_slot;
  logic [2:0]   chain_in_decided;
  logic [2:0]   chain_in_next;
  logic [5:0]   chain_in_symbol;
  logic [20:0]  chain_in_sum_i;
  logic [20:0]  chain_in_sum_q;
  logic         chain_out_valid;
  logic [1:0]   chain_out_kind;
  logic [3:0]   chain_out_slot;
  logic [2:0]   chain_out_decided;
  logic [2:0]   chain_out_next;
  logic [5:0]   chain_out_symbol;
  logic [20:0]  chain_out_sum_i;
  logic [20:0]  chain_out_sum_q;
  logic         ring_in_data;
  logic         ring_in_frame;
  logic         ring_out_data;
  logic         ring_out_frame;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sic_node dut (.*);

  // run state
  string test_name;
  bit finished;
  int cycle;
  int gap_percent;
  int stop_at;
  real pace_ns;

  // per RE: order, decision codes of tokens 1 to 7, and the sums that pass A returned
  logic [23:0] re_order [RES];
  logic [5:0]  re_symbol [RES][8];
  logic [31:0] re_beat [RES][4];
  logic [41:0] reference [RES][8];
  logic [41:0] result [RES][8];
  bit          returned [RES][8];

  // token schedule by clk_core edge: [49] valid, [48:47] kind, [46:43] slot, [42:40] decided,
  // [39:37] next, [36:31] symbol, [30:27] token, [26:0] RE
  logic [49:0] schedule [MAX_CYCLES];
  bit          idle_noise;

  //--------------------------------------------------------------------------------------------------
  // Clocks

  real core_period_ns;
  real core_high_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #0.25;
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_period_ns - core_high_ns);
    end
  end

  initial begin
    clk_fe = 1'b0;
    #0.61;
    forever begin
      clk_fe = 1'b1;
      #(FE_HIGH_NS);
      clk_fe = 1'b0;
      #(FE_LOW_NS);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  //--------------------------------------------------------------------------------------------------
  // Sources and monitors

  fe_source u_source (
    .clk(clk_fe),
    .tdata(fe_tdata),
    .tvalid(fe_tvalid),
    .tready(fe_tready),
    .tlast(fe_tlast),
    .tuser(fe_tuser),
    .gap_percent(gap_percent),
    .stop_at(stop_at),
    .pace_ns(pace_ns)
  );

  ring_master u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame)
  );

  task automatic fail(input string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL test=%s: %s", test_name, message);
    $finish;
  endtask

  // Drive the scheduled token, or idle fields, for the next edge. Idle fields are either those the top
  // sends (a Gram kind in slot 0) or random, which the node must ignore while chain_in_valid is low.
  always @(negedge clk_core) begin
    logic [49:0] entry;
    entry = cycle + 1 < MAX_CYCLES ? schedule[cycle + 1] : '0;
    chain_in_valid <= entry[49];
    if (entry[49]) begin
      chain_in_kind <= entry[48:47];
      chain_in_slot <= entry[46:43];
      chain_in_decided <= entry[42:40];
      chain_in_next <= entry[39:37];
      chain_in_symbol <= entry[36:31];
      chain_in_sum_i <= '0;
      chain_in_sum_q <= '0;
    end else if (idle_noise) begin
      chain_in_kind <= 2'($urandom);
      chain_in_slot <= 4'($urandom);
      chain_in_decided <= 3'($urandom);
      chain_in_next <= 3'($urandom);
      chain_in_symbol <= 6'($urandom);
      chain_in_sum_i <= 21'($urandom);
      chain_in_sum_q <= 21'($urandom);
    end else begin
      chain_in_kind <= KIND_GRAM;
      chain_in_slot <= 4'd0;
      chain_in_decided <= 3'd0;
      chain_in_next <= 3'd0;
      chain_in_symbol <= 6'd0;
      chain_in_sum_i <= '0;
      chain_in_sum_q <= '0;
    end
  end

  // Each token leaves exactly four cycles after it enters, with its fields unchanged
  always @(posedge clk_core) begin
    logic [49:0] entry;
    int re;
    int token;
    if (rst_core_n && cycle >= 3 && cycle < MAX_CYCLES + 3) begin
      entry = schedule[cycle - 3];
      if (chain_out_valid != entry[49])
        fail($sformatf("chain_out_valid %0b four cycles after chain_in_valid %0b", chain_out_valid, entry[49]));
      if (entry[49]) begin
        if ({chain_out_kind, chain_out_slot, chain_out_decided, chain_out_next, chain_out_symbol} != entry[48:31])
          fail("token fields changed in the hop");
        re = int'(entry[26:0]);
        token = int'(entry[30:27]);
        result[re][token] <= {chain_out_sum_i, chain_out_sum_q};
        returned[re][token] <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------------------------------
  // Ring

  task automatic ring_frame(input bit write, input int register, input int data, output int read_data);
    logic [31:0] back;
    int length;
    int latency;
    bit cut;
    bit found;
    u_ring.send({8'h00, 16'(data), 4'(register), write, 3'd0}, 24, cut);
    u_ring.receive(100, back, length, latency, found);
    if (cut || !found || length != 24)
      fail($sformatf("ring frame to register %0d not returned whole", register));
    if (back[2:0] != 3'd7)
      fail($sformatf("hop address returned as %0d, expected 7 after one ring node", back[2:0]));
    read_data = int'(back[23:8]);
  endtask

  task automatic expect_status(input int want, input string what);
    int value;
    repeat (6) @(posedge clk_ring);
    ring_frame(1'b0, REG_STATUS, 'h0, value);
    if ((value & 'h3) != want)
      fail($sformatf("STATUS %s: read %04h, expected LANE_LATE %0d and MISFRAME %0d", what, value, want & 1, want >> 1));
    $display("%0.1f ns: STATUS %s reads %04h", $realtime, what, value);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Setup

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ring_n = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
  endtask

  // Write AMPLITUDE, the group's eight channel words and form its Gram rows
  task automatic load_group();
    int value;
    int last_beat;
    logic [127:0] word;
    ring_frame(1'b1, REG_CONFIG, AMPLITUDE, value);
    repeat (3) @(posedge clk_ring);
    last_beat = -100;
    for (int antenna = 0; antenna < 8; antenna++) begin
      for (int user = 0; user < 8; user++) begin
        word[16 * user +: 8] = 8'($urandom_range(120) - 60);
        word[16 * user + 8 +: 8] = 8'($urandom_range(120) - 60);
      end
      do
        @(posedge clk_core);
      while (!est_ready || cycle < last_beat + 6);
      @(negedge clk_core);
      est_valid = 1'b1;
      est_addr = 8'(GROUP * 8 + antenna);
      est_data = word;
      last_beat = cycle + 1;
      @(negedge clk_core);
      est_valid = 1'b0;
    end
    do
      @(posedge clk_core);
    while (!est_ready);
    @(negedge clk_core);
    gram_start = 1'b1;
    gram_group = 5'(GROUP);
    @(negedge clk_core);
    gram_start = 1'b0;
    fork
      wait (gram_done);
      begin
        repeat (4000) @(posedge clk_core);
        fail("no gram_done within 4000 cycles");
      end
    join_any
    disable fork;
    $display("%0.1f ns: AMPLITUDE %03h written, group %0d loaded and its Gram rows formed", $realtime, AMPLITUDE, GROUP);
  endtask

  // Random orders, decisions and samples, the same in every pass
  task automatic draw_res();
    int layers [8];
    for (int re = 0; re < RES; re++) begin
      foreach (layers[l])
        layers[l] = l;
      layers.shuffle();
      foreach (layers[l])
        re_order[re][3 * l +: 3] = 3'(layers[l]);
      foreach (re_symbol[re][t])
        re_symbol[re][t] = 6'($urandom);
      foreach (re_beat[re][b])
        re_beat[re][b] = $urandom;
    end
  endtask

  // queue the samples of every RE, each with a start of symbol so a pass may begin after any reset
  task automatic push_samples();
    for (int re = 0; re < RES; re++) begin
      for (int beat = 0; beat < 4; beat++)
        u_source.push(re, beat, beat == 3, {4'(re), 1'b1, 5'(GROUP)}, re_beat[re][beat]);
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // Launches and tokens

  function automatic bit chain_free(input int first);
    for (int t = 0; t < 8; t++) begin
      if (first + ROUND_TRIP * t >= MAX_CYCLES || schedule[first + ROUND_TRIP * t][49])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Launch the RE at the head into the slot, then schedule its eight tokens, the first one
  // first_delay cycles after the launch or at the next cycle where no token of the RE would meet
  // another RE's token.
  task automatic launch(input int re, input int slot, input int first_delay, input int late_token);
    int edge_cycle;
    int first;
    int waited;
    waited = 0;
    while (!head_valid) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000)
        fail($sformatf("no head for RE %0d", re));
    end
    @(negedge clk_core);
    launch_valid = 1'b1;
    launch_drop = 1'b0;
    launch_slot = 4'(slot);
    launch_group = 5'(GROUP);
    launch_order = re_order[re];
    edge_cycle = cycle + 1;
    @(negedge clk_core);
    launch_valid = 1'b0;

    first = edge_cycle + first_delay;
    while (!chain_free(first))
      first++;
    for (int t = 0; t < 8; t++) begin
      schedule[first + ROUND_TRIP * t] = {1'b1, t == 0 ? KIND_FIRST : KIND_DATA, 4'(slot),
                                          t == 0 ? 3'd0 : re_order[re][3 * (t - 1) +: 3], re_order[re][3 * t +: 3],
                                          t == 0 ? 6'd0 : re_symbol[re][t], 4'(t), 27'(re)};
    end

    // a data token moved up to two cycles behind the first token finds its lane job unfinished
    if (late_token > 0) begin
      schedule[first + ROUND_TRIP * late_token] = '0;
      schedule[first + 2] = {1'b1, KIND_DATA, 4'(slot), re_order[re][3 * (late_token - 1) +: 3],
                             re_order[re][3 * late_token +: 3], re_symbol[re][late_token], 4'(late_token), 27'(re)};
    end
  endtask

  function automatic int last_scheduled();
    for (int c = MAX_CYCLES - 1; c >= 0; c--) begin
      if (schedule[c][49])
        return c;
    end
    return 0;
  endfunction

  task automatic clear_results();
    foreach (returned[re, t])
      returned[re][t] = 1'b0;
  endtask

  task automatic wait_chain_done();
    int last;
    last = last_scheduled();
    while (cycle <= last + 8)
      @(posedge clk_core);
  endtask

  // Launch every RE into the given slots, from one spacing to the next, and return their sums
  task automatic pass(input string name, input int slots [RES], input int spacing, input bit noise);
    int from;
    clear_results();
    idle_noise = noise;
    push_samples();
    from = cycle;
    for (int re = 0; re < RES; re++) begin
      launch(re, slots[re], re == 0 ? 34 : FIRST_TOKEN_DELAY, 0);
      if (spacing > 0) begin
        repeat (spacing - 1) @(posedge clk_core);
      end else begin
        wait_chain_done();
      end
    end
    wait_chain_done();
    foreach (returned[re, t]) begin
      if (!returned[re][t])
        fail($sformatf("pass %s: token %0d of RE %0d never left the node", name, t, re));
    end
    $display("%0.1f ns: pass %s, %0d REs in %0d cycles", $realtime, name, RES, cycle - from);
  endtask

  task automatic compare(input string name);
    for (int re = 0; re < RES; re++) begin
      for (int t = 0; t < 8; t++) begin
        if (result[re][t] !== reference[re][t])
          fail($sformatf("pass %s: RE %0d token %0d sum %011h, alone it was %011h", name, re, t, result[re][t],
                         reference[re][t]));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // Runs

  // Each RE alone in slots 0 to 15 gives the reference sums. The same REs then overlap at one
  // launch per 16 cycles, with random fields on the idle chain, and every sum must stay the same.
  // The slots go even ones first and then odd ones, and the other way round, so that each slot's
  // neighbour (slot ^ 1) is launched while the slot's RE is halfway round the chain.
  task automatic run_slots();
    int alone [RES];
    int even_first [RES];
    int odd_first [RES];
    foreach (alone[re]) begin
      alone[re] = re;
      even_first[re] = (2 * re) % RES + re / (RES / 2);
      odd_first[re] = even_first[re] ^ 1;
    end
    power_on();
    load_group();
    draw_res();
    pass("alone", alone, 0, 1'b0);
    reference = result;
    pass("even first", even_first, RE_INTERVAL, 1'b1);
    compare("even first");
    pass("odd first", odd_first, RE_INTERVAL, 1'b1);
    compare("odd first");
    expect_status(0, "after the overlapping passes");
  endtask

  // A data token that overtakes its lane job sets LANE_LATE, which a core reset clears. After the
  // reset the node must not offer est_ready before its configuration copy, which the ring gives
  // only once the write frame in progress has passed.
  int frame_bits;
  bit frame_written;
  bit watch_copy;

  always @(posedge clk_ring) begin
    frame_bits <= ring_in_frame ? frame_bits + 1 : 0;
    if (ring_in_frame && frame_bits == 23)
      frame_written <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (watch_copy && est_ready && !frame_written)
      fail($sformatf("est_ready high after the core reset while the write frame was at bit %0d", frame_bits));
  end

  task automatic run_late();
    int value;
    power_on();
    load_group();
    draw_res();
    idle_noise = 1'b0;
    push_samples();
    launch(0, 3, FIRST_TOKEN_DELAY, 0);
    wait_chain_done();
    expect_status(0, "after an RE in time");
    launch(1, 9, FIRST_TOKEN_DELAY, 1);
    wait_chain_done();
    expect_status(1, "after a data token two cycles behind its first token");

    // core reset during a write frame, released at its third bit
    frame_written = 1'b0;
    fork
      ring_frame(1'b1, REG_CONFIG, AMPLITUDE + 1, value);
      begin
        @(posedge clk_ring);
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        @(posedge clk_ring);
        #1.0;
        rst_core_n = 1'b1;
        watch_copy = 1'b1;
      end
    join
    wait (est_ready);
    watch_copy = 1'b0;
    $display("%0.1f ns: est_ready after the core reset, once the write frame had passed", $realtime);
    expect_status(0, "after the core reset");
  endtask

  //--------------------------------------------------------------------------------------------------
  // Main

  initial begin
    finished = 1'b0;
    cycle = 0;
    gap_percent = 0;
    stop_at = 1 << 30;
    pace_ns = 0.0;
    idle_noise = 1'b0;
    watch_copy = 1'b0;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ring_n = 1'b0;
    est_valid = 1'b0;
    est_addr = '0;
    est_data = '0;
    launch_valid = 1'b0;
    launch_drop = 1'b0;
    launch_slot = '0;
    launch_group = '0;
    launch_order = '0;
    gram_start = 1'b0;
    gram_group = '0;
    foreach (schedule[c])
      schedule[c] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "slots";
    $display("test %s, clk_core period %0.4f ns", test_name, core_period_ns);
    case (test_name)
      "slots": run_slots();
      "late": run_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // watchdog
  initial begin
    #100000.0;
    fail("watchdog: run did not finish within 100 us");
  end

endmodule
