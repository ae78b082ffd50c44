// Front-end reset against the sample FIFO, gate level
`timescale 1ns/1fs

module ingest_reset_gate_tb;

  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real CORE_HIGH_NS = 0.44445;
  localparam real FE_PERIOD_NS = 2.0345;
  localparam real FE_HIGH_NS = 1.017;
  localparam real RING_HALF_NS = 5.0;
  localparam real CORE_START_NS = 0.25;
  localparam real FE_START_NS = 0.61;
  localparam real RESET_NS = 10.2;
  localparam real CLEAN_RESET_NS = 20.0;
  localparam real DRIVE_NS = 0.3;
  localparam int REG_STATUS = 2;
  localparam int HEAD_SETTLE = 4;
  localparam int PHASE_TRIES = 400;
  localparam int DRAIN_CYCLES = 600;
  localparam int MAX_HEADS = 16;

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

  // The node has no sample output, so the head's sample register is read inside the netlist.
  // The runner writes the include from the netlist's net names.
  wire [127:0] head_samples_probe;
  `include "ingest_probes.svh"

  //--------------------------------------------------------------------------------------------------
  // Clocks

  initial begin
    clk_core = 1'b0;
    #(CORE_START_NS);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH_NS);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS - CORE_HIGH_NS);
    end
  end

  initial begin
    clk_fe = 1'b0;
    #(FE_START_NS);
    forever begin
      clk_fe = 1'b1;
      #(FE_HIGH_NS);
      clk_fe = 1'b0;
      #(FE_PERIOD_NS - FE_HIGH_NS);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // first clk_core rising edge strictly after t
  function automatic real core_edge_after(input real t);
    real k;
    k = $floor((t - CORE_START_NS) / CORE_PERIOD_NS + 1.0e-9) + 1.0;
    return CORE_START_NS + k * CORE_PERIOD_NS;
  endfunction

  //--------------------------------------------------------------------------------------------------
  // Ring

  ring_master u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame)
  );

  task automatic read_status(output int value, output bit ok);
    logic [31:0] back;
    int length;
    int latency;
    bit cut;
    bit found;
    repeat (6) @(posedge clk_ring);
    u_ring.send({8'h00, 16'h0000, 4'(REG_STATUS), 1'b0, 3'd0}, 24, cut);
    u_ring.receive(100, back, length, latency, found);
    ok = !cut && found && length == 24 && back[2:0] == 3'd7;
    value = int'(back[23:8]);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Sample source

  // RE r carries r in every beat, with the beat number, so a head that mixes REs shows it
  function automatic logic [31:0] beat_word(input int re, input int beat);
    return {2'(beat), 14'(re), 16'((re * 40503 + beat * 7919) & 16'hffff)};
  endfunction

  function automatic logic [9:0] re_tag(input int re);
    return {4'(re), 1'b1, 5'(re >> 4)};
  endfunction

  logic [42:0] beats [$];
  bit          source_stop;
  real         beat3_taken_ns;

  task automatic push_re(input int re);
    for (int beat = 0; beat < 4; beat++)
      beats.push_back({beat == 3, re_tag(re), beat_word(re, beat)});
  endtask

  // Take a beat at each edge where both are high, and present the next one after the edge
  always @(posedge clk_fe) begin
    logic [42:0] front;
    if (fe_tvalid && fe_tready && beats.size() > 0) begin
      front = beats.pop_front();
      if (front[42])
        beat3_taken_ns = $realtime;
    end
    #(DRIVE_NS);
    if (source_stop)
      beats.delete();
    if (beats.size() > 0) begin
      front = beats[0];
      fe_tvalid = 1'b1;
      fe_tlast = front[42];
      fe_tuser = front[41:32];
      fe_tdata = front[31:0];
    end else begin
      fe_tvalid = 1'b0;
      fe_tlast = 1'b0;
    end
  end

  //--------------------------------------------------------------------------------------------------
  // Head monitor

  // [138] marked as following a flush, [137:128] tag, [127:0] samples
  typedef logic [138:0] head_t;

  head_t head_list [$];
  bit    monitor_on;
  int    settle;
  real   last_core_edge_ns;
  real   last_fe_edge_ns;
  real   head_delay_ps;
  real   ready_delay_ps;

  // Record each new head and drop it. The head outputs are used again only HEAD_SETTLE edges
  // after the edge that takes the drop.
  always @(posedge clk_core) begin
    head_t head;
    last_core_edge_ns = $realtime;
    if (settle > 0) begin
      settle--;
    end else if (monitor_on && head_valid) begin
      head = {head_flushed, head_tuser, head_samples_probe};
      head_list.push_back(head);
      settle = HEAD_SETTLE;
      #(DRIVE_NS);
      launch_valid = 1'b1;
      launch_drop = 1'b1;
      @(posedge clk_core);
      last_core_edge_ns = $realtime;
      #(DRIVE_NS);
      launch_valid = 1'b0;
      launch_drop = 1'b0;
    end
  end

  always @(posedge clk_fe)
    last_fe_edge_ns = $realtime;

  // clock-to-output at two ports, which stays zero if the delays were not annotated
  always @(posedge head_valid) begin
    if (head_delay_ps < 0.0)
      head_delay_ps = ($realtime - last_core_edge_ns) * 1000.0;
  end

  always @(posedge fe_tready) begin
    if (ready_delay_ps < 0.0 && rst_fe_n && rst_core_n)
      ready_delay_ps = ($realtime - last_fe_edge_ns) * 1000.0;
  end

  //--------------------------------------------------------------------------------------------------
  // Trial

  // Heads expected after the clean reset: two REs before the target, the target if it is kept,
  // three REs sent after the front-end reset
  localparam int PRE_RES = 2;
  localparam int POST_RES = 3;

  int next_re;

  task automatic wait_heads(input int count, output bit ok);
    int waited;
    waited = 0;
    while (head_list.size() < count && waited < DRAIN_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    ok = head_list.size() >= count;
  endtask

  task automatic wait_ready(output bit ok);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_fe);
      waited++;
    end while (!fe_tready && waited < 100);
    ok = fe_tready;
  endtask

  // RE of beat 0, then the REs of beats 0 to 3 if the head mixes them or its tag is wrong, and
  // f for a head marked as following a flush
  function automatic int head_re(input head_t head, input int beat);
    return int'(head[32 * beat + 16 +: 14]);
  endfunction

  function automatic bit head_intact(input head_t head);
    for (int beat = 0; beat < 4; beat++) begin
      if (head[32 * beat +: 32] !== beat_word(head_re(head, 0), beat))
        return 1'b0;
    end
    return head[137:128] === re_tag(head_re(head, 0));
  endfunction

  function automatic string head_text(input head_t head);
    string text;
    text = $sformatf("%0d", head_re(head, 0));
    if (!head_intact(head))
      text = $sformatf("%0d[%0d,%0d,%0d,%0d]", head_re(head, 0), head_re(head, 0), head_re(head, 1), head_re(head, 2),
                       head_re(head, 3));
    if (head[138])
      text = {text, "f"};
    return text;
  endfunction

  task automatic trial(input int offset_ps, input real fe_lead_ps, input real lead_tolerance_ps);
    int first;
    int target;
    int status;
    int tries;
    bit ok;
    bit status_ok;
    bit kept;
    bit dropped;
    bit mixed;
    bit unflagged;
    bit after_flush;
    int mixed_beat3;
    head_t head;
    real write_ns;
    real store_ns;
    real reset_ns;
    real lead_ps;
    string outcome;
    string heads_seen;
    string reason;

    // clean start with both resets
    monitor_on = 1'b0;
    source_stop = 1'b1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    #(CLEAN_RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    source_stop = 1'b0;
    head_list.delete();
    monitor_on = 1'b1;
    wait_ready(ok);
    if (!ok) begin
      $display("TRIAL offset=%0d outcome=ERROR detail=no_fe_tready_after_clean_reset", offset_ps);
      return;
    end

    // two REs before the target
    first = next_re;
    for (int r = 0; r < PRE_RES; r++)
      push_re(first + r);
    wait_heads(PRE_RES, ok);
    if (!ok) begin
      $display("TRIAL offset=%0d outcome=ERROR detail=pre_res_not_at_head", offset_ps);
      return;
    end

    // Offer the target's beat 0 so that its beats are taken on four edges in a row and the
    // fe edge after the FIFO write of beat 3 leads the storing core edge by fe_lead_ps. The write
    // pointer then crosses on two core edges and beat 3 is stored at the third.
    target = first + PRE_RES;
    tries = 0;
    do begin
      @(posedge clk_fe);
      write_ns = $realtime + 5.0 * FE_PERIOD_NS;
      store_ns = core_edge_after(write_ns) + 2.0 * CORE_PERIOD_NS;
      lead_ps = (store_ns - write_ns - FE_PERIOD_NS) * 1000.0;
      tries++;
    end while ((lead_ps < fe_lead_ps - lead_tolerance_ps || lead_ps > fe_lead_ps + lead_tolerance_ps)
               && tries < PHASE_TRIES);
    if (tries >= PHASE_TRIES) begin
      $display("TRIAL offset=%0d outcome=ERROR detail=no_clock_phase_for_fe_lead", offset_ps);
      return;
    end
    push_re(target);
    reset_ns = store_ns - offset_ps / 1000.0;

    // front-end reset of minimum length around the storing edge
    #(reset_ns - $realtime);
    rst_fe_n = 1'b0;
    source_stop = 1'b1;
    #(RESET_NS);
    rst_fe_n = 1'b1;
    if (beat3_taken_ns < write_ns - FE_PERIOD_NS - 0.001 || beat3_taken_ns > write_ns - FE_PERIOD_NS + 0.001) begin
      $display("TRIAL offset=%0d outcome=ERROR detail=beat3_taken_at_%0.3f_not_%0.3f", offset_ps, beat3_taken_ns,
               write_ns - FE_PERIOD_NS);
      return;
    end

    // three REs after the release, each with sos
    source_stop = 1'b0;
    wait_ready(ok);
    if (!ok) begin
      $display("TRIAL offset=%0d outcome=ERROR detail=no_fe_tready_after_release", offset_ps);
      return;
    end
    for (int r = 1; r <= POST_RES; r++)
      push_re(target + r);
    next_re = target + POST_RES + 1;
    wait_heads(PRE_RES + POST_RES + 1, ok);
    repeat (40) @(posedge clk_core);
    monitor_on = 1'b0;
    read_status(status, status_ok);
    if (!status_ok) begin
      $display("TRIAL offset=%0d outcome=ERROR detail=status_frame_not_returned", offset_ps);
      return;
    end

    // classify
    heads_seen = "";
    mixed = 1'b0;
    mixed_beat3 = -1;
    unflagged = 1'b0;
    after_flush = 1'b0;
    foreach (head_list[h]) begin
      head = head_list[h];
      heads_seen = {heads_seen, h == 0 ? "" : ",", head_text(head)};
      if (!head_intact(head)) begin
        mixed = 1'b1;
        mixed_beat3 = head_re(head, 3);
      end
      if (!after_flush && head_re(head, 0) > target) begin
        after_flush = 1'b1;
        unflagged = !head[138];
      end
    end
    kept = heads_seen == $sformatf("%0df,%0d,%0d,%0df,%0d,%0d", first, first + 1, target, target + 1, target + 2,
                                 target + 3);
    dropped = heads_seen == $sformatf("%0df,%0d,%0df,%0d,%0d", first, first + 1, target + 1, target + 2, target + 3);

    reason = "";
    if (status[1])
      reason = {reason, " misframe"};
    if (mixed)
      reason = {reason, $sformatf(" beat3_of_%0d", mixed_beat3)};
    if (unflagged)
      reason = {reason, " unflagged"};
    if (mixed)
      outcome = "BAD-mixed";
    else if (status[1])
      outcome = "BAD-misframe";
    else if (unflagged)
      outcome = "BAD-unflagged";
    else if (kept)
      outcome = "OK-kept";
    else if (dropped)
      outcome = "OK-dropped";
    else
      outcome = "BAD-other";
    $display("TRIAL offset=%0d fe_lead=%0.1f outcome=%s status=%04h target=%0d heads=%s%s", offset_ps, lead_ps,
             outcome, status[15:0], target, heads_seen, reason);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Main

  string sdf_file;
  string offsets_file;
  real fe_lead_ps;
  real lead_tolerance_ps;
  int handle;
  int offset_ps;
  int trials;

  initial begin
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ring_n = 1'b0;
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fe_tdata = '0;
    fe_tvalid = 1'b0;
    fe_tlast = 1'b0;
    fe_tuser = '0;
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
    chain_in_valid = 1'b0;
    chain_in_kind = '0;
    chain_in_slot = '0;
    chain_in_decided = '0;
    chain_in_next = '0;
    chain_in_symbol = '0;
    chain_in_sum_i = '0;
    chain_in_sum_q = '0;
    source_stop = 1'b1;
    monitor_on = 1'b0;
    settle = 0;
    next_re = 1;
    beat3_taken_ns = -1.0;
    head_delay_ps = -1.0;
    ready_delay_ps = -1.0;
    last_core_edge_ns = 0.0;
    last_fe_edge_ns = 0.0;

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("BENCH ERROR no +sdf given");
      $finish;
    end
    if (!$value$plusargs("offsets=%s", offsets_file)) begin
      $display("BENCH ERROR no +offsets given");
      $finish;
    end
    if (!$value$plusargs("fe_lead_ps=%f", fe_lead_ps))
      fe_lead_ps = 40.0;
    if (!$value$plusargs("lead_tolerance_ps=%f", lead_tolerance_ps))
      lead_tolerance_ps = 15.0;
    $sdf_annotate(sdf_file, dut);

    #50.0;
    rst_ring_n = 1'b1;

    handle = $fopen(offsets_file, "r");
    if (handle == 0) begin
      $display("BENCH ERROR cannot open %s", offsets_file);
      $finish;
    end
    trials = 0;
    while ($fscanf(handle, "%d", offset_ps) == 1) begin
      trial(offset_ps, fe_lead_ps, lead_tolerance_ps);
      trials++;
      if (trials == 1)
        $display("ANNOTATION head_valid=%0.1f fe_tready=%0.1f", head_delay_ps, ready_delay_ps);
    end
    $fclose(handle);
    $display("BENCH DONE trials=%0d", trials);
    $finish;
  end

  // watchdog
  initial begin
    #2000000.0;
    $display("BENCH ERROR watchdog at 2 ms");
    $finish;
  end

endmodule
