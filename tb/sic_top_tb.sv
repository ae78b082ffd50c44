// Sandhill-SIC top-level testbench
`timescale 1ns/1ps

module sic_top_tb;
  import sic_pkg::*;

  // Minimum reset lengths. The core and front-end resets each last five clk_fe cycles (10.17 ns,
  // rounded up), since each FIFO half must see the other's restarted pointer before it leaves reset.
  // The ring reset lasts four clk_ring cycles, after which the ring stays idle for four clk_ring
  // cycles before its first frame.
  localparam real CORE_RESET_NS = 10.2;
  localparam real FE_RESET_NS = 10.2;
  localparam real RING_RESET_NS = 40.0;
  localparam int RING_IDLE_CYCLES = 4;

  // Some runs hold the core reset for exactly its minimum. fe<n>_tready must rise within
  // FE_READY_EDGES clk_fe edges of a release.
  localparam real CORE_RESET_MIN_NS = 10.2;
  localparam int FE_READY_EDGES = 8;

  // clocks
  localparam real FE_HIGH_NS = 1.017;
  localparam real FE_LOW_NS = 1.0175;
  localparam real FE_PERIOD_NS = 2.0345;
  localparam real RING_HALF_NS = 5.0;

  // register map
  localparam int TOP_ID = 'h5C12;
  localparam int NODE_ID = 'h5C02;
  localparam int NOISE_RESET = 'h0010;
  localparam int AMPLITUDE_RESET = 'h100;
  localparam int REG_ID = 0;
  localparam int REG_CONFIG = 1;
  localparam int REG_STATUS = 2;

  // case storage
  localparam int MAX_RES = 512;
  localparam int MAX_UPDATES = 64;
  localparam int MAX_STREAM = 1024;
  localparam int NEVER = 1 << 30;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         clk_scan;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         clk_fe [4];
  logic         rst_fe_n [4];
  logic [31:0]  fe_tdata [4];
  logic         fe_tvalid [4];
  logic         fe_tready [4];
  logic         fe_tlast [4];
  logic [9:0]   fe_tuser [4];
  logic [127:0] est_tdata;
  logic         est_tvalid;
  logic         est_tready;
  logic         est_tlast;
  logic [4:0]   est_tuser;
  logic [31:0]  soft_tdata;
  logic         soft_tvalid;
  logic         soft_tready;
  logic         soft_tlast;
  logic [5:0]   soft_tuser;
  logic         ring_in_data;
  logic         ring_in_frame;
  logic         ring_out_data;
  logic         ring_out_frame;

  sic_top dut (
    .clk_fe0(clk_fe[0]), .rst_fe0_n(rst_fe_n[0]), .fe0_tdata(fe_tdata[0]), .fe0_tvalid(fe_tvalid[0]),
    .fe0_tready(fe_tready[0]), .fe0_tlast(fe_tlast[0]), .fe0_tuser(fe_tuser[0]),
    .clk_fe1(clk_fe[1]), .rst_fe1_n(rst_fe_n[1]), .fe1_tdata(fe_tdata[1]), .fe1_tvalid(fe_tvalid[1]),
    .fe1_tready(fe_tready[1]), .fe1_tlast(fe_tlast[1]), .fe1_tuser(fe_tuser[1]),
    .clk_fe2(clk_fe[2]), .rst_fe2_n(rst_fe_n[2]), .fe2_tdata(fe_tdata[2]), .fe2_tvalid(fe_tvalid[2]),
    .fe2_tready(fe_tready[2]), .fe2_tlast(fe_tlast[2]), .fe2_tuser(fe_tuser[2]),
    .clk_fe3(clk_fe[3]), .rst_fe3_n(rst_fe_n[3]), .fe3_tdata(fe_tdata[3]), .fe3_tvalid(fe_tvalid[3]),
    .fe3_tready(fe_tready[3]), .fe3_tlast(fe_tlast[3]), .fe3_tuser(fe_tuser[3]),
    .est_tdata(est_tdata), .est_tvalid(est_tvalid), .est_tready(est_tready), .est_tlast(est_tlast),
    .est_tuser(est_tuser),
    .soft_tdata(soft_tdata), .soft_tvalid(soft_tvalid), .soft_tready(soft_tready), .soft_tlast(soft_tlast),
    .soft_tuser(soft_tuser),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n), .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .clk_scan(clk_scan), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run selection
  string test_name;
  string test_names [$];
  real test_started_ns;
  string cases_root;
  int seed;
  bit finished;
  bit keep_going;
  int read_errors;

  // case contents
  logic [31:0]  params [4];
  logic [43:0]  re_mem [MAX_RES * 16];
  logic [135:0] est_mem [MAX_UPDATES * 32];
  logic [39:0]  soft_mem [MAX_RES * 8];
  logic [39:0]  soft_new_mem [MAX_RES * 8];
  int case_amplitude;
  int case_noise;
  int case_updates;
  int case_res;

  // stream and scoreboard
  int stream_re [MAX_STREAM];
  bit may_skip [MAX_STREAM];
  int stream_length;
  int match_pos;
  int outputs;
  int epoch_first_output;
  int epoch_first_match;
  int epoch;
  bit update_check;
  int update_group;
  bit switched;
  int old_count;
  int new_count;
  int output_cycle [$];
  string stream_note;

  // stimulus controls
  int gap_percent [4];
  int stop_at [4];
  real pace_ns;
  int ready_percent;
  int est_gap_percent;
  bit est_offer_now;
  int loaders;
  int core_cycle;
  bit checking_outputs;
  bit armed;
  int ring_latency;
  int ring_noise;
  int ring_amplitude [4];
  real core_hold_ns;
  real fe_hold_ns;

  // monitor outputs
  logic         re_valid;
  logic [319:0] re_data;
  int           soft_beats;
  int           soft_errors;

  //--------------------------------------------------------------------------------------------------
  // Clocks

  real core_period_ns;
  real core_high_ns;
  real core_low_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    #0.25;
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // scan clock held low except in the shift run
  initial begin
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // scan_in carries no data outside shift: it toggles through every functional run, so that any
  // dependence of the functional results on it shows as a mismatch. The setup false paths from
  // scan_in in both levels' functional constraints rest on this.
  logic [7:0] scan_noise = 8'h5a;
  always @(negedge clk_core)
    if (!scan_mode && !scan_en) begin
      scan_noise <= {scan_noise[6:0], scan_noise[7] ^ scan_noise[5] ^ scan_noise[4] ^ scan_noise[3]};
      scan_in <= scan_noise;
    end

  //--------------------------------------------------------------------------------------------------
  // Sample ports, one source per node, each on its own clock phase

  for (genvar n = 0; n < 4; n++) begin : g_port
    initial begin
      clk_fe[n] = 1'b0;
      #(0.13 + 0.5087 * n);
      forever begin
        clk_fe[n] = 1'b1;
        #(FE_HIGH_NS);
        clk_fe[n] = 1'b0;
        #(FE_LOW_NS);
      end
    end

    fe_source u_source (
      .clk(clk_fe[n]),
      .tdata(fe_tdata[n]),
      .tvalid(fe_tvalid[n]),
      .tready(fe_tready[n]),
      .tlast(fe_tlast[n]),
      .tuser(fe_tuser[n]),
      .gap_percent(gap_percent[n]),
      .stop_at(stop_at[n]),
      .pace_ns(pace_ns)
    );

    // check ready low at every edge in reset
    always @(posedge clk_fe[n]) begin
      if (armed && (!rst_fe_n[n] || !rst_core_n) && fe_tready[n])
        fail($sformatf("fe%0d_tready high at a clk_fe%0d edge while its front end is in reset", n, n));
      if (armed && rst_fe_n[n] && rst_core_n && $isunknown(fe_tready[n]))
        fail($sformatf("fe%0d_tready unknown", n));
    end
  end

  function automatic int source_pending(input int n);
    case (n)
      0: return g_port[0].u_source.pending();
      1: return g_port[1].u_source.pending();
      2: return g_port[2].u_source.pending();
      default: return g_port[3].u_source.pending();
    endcase
  endfunction

  function automatic int source_next_sos(input int n);
    case (n)
      0: return g_port[0].u_source.next_sos(stream_length);
      1: return g_port[1].u_source.next_sos(stream_length);
      2: return g_port[2].u_source.next_sos(stream_length);
      default: return g_port[3].u_source.next_sos(stream_length);
    endcase
  endfunction

  function automatic int source_front(input int n);
    case (n)
      0: return g_port[0].u_source.front_index();
      1: return g_port[1].u_source.front_index();
      2: return g_port[2].u_source.front_index();
      default: return g_port[3].u_source.front_index();
    endcase
  endfunction

  function automatic int source_accepted(input int n);
    case (n)
      0: return g_port[0].u_source.accepted;
      1: return g_port[1].u_source.accepted;
      2: return g_port[2].u_source.accepted;
      default: return g_port[3].u_source.accepted;
    endcase
  endfunction

  task automatic source_clear(input int n);
    case (n)
      0: g_port[0].u_source.clear();
      1: g_port[1].u_source.clear();
      2: g_port[2].u_source.clear();
      default: g_port[3].u_source.clear();
    endcase
  endtask

  task automatic push_beat(input int n, input int position, input int beat, input logic last, input logic [43:0] word);
    case (n)
      0: g_port[0].u_source.push(position, beat, last, word[41:32], word[31:0]);
      1: g_port[1].u_source.push(position, beat, last, word[41:32], word[31:0]);
      2: g_port[2].u_source.push(position, beat, last, word[41:32], word[31:0]);
      default: g_port[3].u_source.push(position, beat, last, word[41:32], word[31:0]);
    endcase
  endtask

  function automatic bit sources_empty();
    for (int n = 0; n < 4; n++) begin
      if (source_pending(n) != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  //--------------------------------------------------------------------------------------------------
  // Estimate source, ring master and soft-bit monitor

  est_source u_est (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .tdata(est_tdata),
    .tvalid(est_tvalid),
    .tready(est_tready),
    .tlast(est_tlast),
    .tuser(est_tuser),
    .gap_percent(est_gap_percent)
  );

  ring_master u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame)
  );

  soft_monitor u_monitor (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .armed(armed),
    .tdata(soft_tdata),
    .tvalid(soft_tvalid),
    .tready(soft_tready),
    .tlast(soft_tlast),
    .tuser(soft_tuser),
    .re_valid(re_valid),
    .re_data(re_data),
    .beats(soft_beats),
    .errors(soft_errors)
  );

  // catch a stream that stops while REs are owed
  int idle_cycles;
  always @(posedge clk_core) begin
    if (re_valid || match_pos >= stream_length || !checking_outputs)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles > 20000)
      fail($sformatf("no soft-bit RE for 20000 core cycles with stream position %0d owed", match_pos));
  end

  always @(posedge clk_core) begin
    if (soft_errors != 0)
      fail("soft-bit stream protocol");
    if (re_valid)
      check_output(re_data);
  end

  // Every LLR saturates symmetrically, so no field may read -32 (LLR0) or -16 (LLR1, LLR2).
  // Fields at -31 (-15) are counted for the runs that aim at the negative ends.
  localparam int FIELD_LOW [6] = '{0, 6, 12, 17, 22, 27};
  localparam string FIELD_NAME [6] = '{"LLR0 of I", "LLR0 of Q", "LLR1 of I", "LLR1 of Q", "LLR2 of I", "LLR2 of Q"};
  int floor_fields [6];

  function automatic int field_width(input int f);
    return f < 2 ? 6 : 5;
  endfunction

  function automatic int soft_field(input logic [31:0] word, input int f);
    int value;
    value = int'((word >> FIELD_LOW[f]) & ((32'd1 << field_width(f)) - 32'd1));
    return value >= (1 << (field_width(f) - 1)) ? value - (1 << field_width(f)) : value;
  endfunction

  always @(posedge clk_core) begin
    if (armed && rst_core_n && soft_tvalid && !$isunknown(soft_tdata)) begin
      for (int f = 0; f < 6; f++) begin
        if (soft_field(soft_tdata, f) == -(1 << (field_width(f) - 1)))
          fail($sformatf("soft word %08h: %s reads %0d, outside the symmetric range", soft_tdata, FIELD_NAME[f],
                         soft_field(soft_tdata, f)));
        if (soft_tready && soft_field(soft_tdata, f) == 1 - (1 << (field_width(f) - 1)))
          floor_fields[f] <= floor_fields[f] + 1;
      end
    end
  end

  // drive the decoder's ready
  always @(posedge clk_core)
    soft_tready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;

  // check the core ports at every edge in reset
  always @(posedge clk_core) begin
    if (armed && !rst_core_n && est_tready)
      fail("est_tready high at a clk_core edge in core reset");
    if (armed && rst_core_n && $isunknown({est_tready, scan_out}))
      fail("est_tready or scan_out unknown");
  end

  // watch est_tready until the last ring node can have answered a core's copy request
  bit copy_window;
  always @(posedge clk_core)
    if (copy_window && est_tready)
      fail("est_tready high before node 3 saw the end of the frame in progress at the core release");

  // no soft-bit beat while a run holds the output
  bit hold_output;
  string hold_reason;
  always @(posedge clk_core)
    if (hold_output && soft_tvalid)
      fail($sformatf("soft-bit beat of group %0d %s", soft_tuser[4:0], hold_reason));

  // note the core cycle of each bit that leaves on ring_out
  int ring_out_cycle;
  always @(posedge clk_ring)
    if (ring_out_frame)
      ring_out_cycle <= core_cycle;

  always @(posedge clk_ring) begin
    if (armed && !rst_ring_n && ring_out_frame)
      fail("ring_out_frame high at a clk_ring edge in ring reset");
    if (armed && rst_ring_n && $isunknown({ring_out_frame, ring_out_data}))
      fail("ring output unknown");
  end

  //--------------------------------------------------------------------------------------------------
  // Verdict

  task automatic fail(input string message);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    $display("BENCH FAIL test=%s: %s", test_name, message);
    $finish;
  endtask

  task automatic pass();
    if (read_errors != 0)
      fail($sformatf("%0d register reads differed", read_errors));
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  //--------------------------------------------------------------------------------------------------
  // Case files

  task automatic load_case(input string name, input bit with_new);
    string folder;
    folder = {cases_root, "/", name};
    foreach (params[i])
      params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    case_amplitude = int'(params[0]);
    case_noise = int'(params[1]);
    case_updates = int'(params[2]);
    case_res = int'(params[3]);
    if (case_res < 1 || case_res > MAX_RES || case_updates < 1 || case_updates > MAX_UPDATES) begin
      fail($sformatf("case %s: params.hex missing or out of range (U %0d, E %0d)", folder, case_updates, case_res));
      return;
    end
    $readmemh({folder, "/est.hex"}, est_mem);
    $readmemh({folder, "/re.hex"}, re_mem);
    $readmemh({folder, "/soft.hex"}, soft_mem);
    if (with_new)
      $readmemh({folder, "/soft_new.hex"}, soft_new_mem);
    $display("case %s: A 0x%03h, N 0x%04h, %0d updates, %0d REs, %0d symbols", name, case_amplitude, case_noise,
             case_updates, case_res, count_symbols(0, case_res));
  endtask

  function automatic bit sos_of(input int e);
    return re_mem[16 * e][37];
  endfunction

  function automatic int group_of(input int e);
    return int'(re_mem[16 * e][36:32]);
  endfunction

  function automatic int count_symbols(input int first, input int last);
    int count;
    count = 0;
    for (int e = first; e < last; e++)
      count += int'(sos_of(e));
    return count;
  endfunction

  // case index of the k-th start of symbol at or after first, or NEVER
  function automatic int symbol_start(input int first, input int k);
    int seen;
    seen = 0;
    for (int e = first; e < case_res; e++) begin
      if (sos_of(e)) begin
        if (seen == k)
          return e;
        seen++;
      end
    end
    return NEVER;
  endfunction

  //--------------------------------------------------------------------------------------------------
  // Scoreboard

  function automatic bit re_equal(input int e, input logic [319:0] data, input bit use_new);
    logic [39:0] want;
    for (int l = 0; l < 8; l++) begin
      want = use_new ? soft_new_mem[8 * e + l] : soft_mem[8 * e + l];
      if (data[40 * l +: 38] != want[37:0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit re_fits(input int e, input logic [319:0] data);
    if (update_check && group_of(e) == update_group)
      return re_equal(e, data, 1'b0) || re_equal(e, data, 1'b1);
    return re_equal(e, data, 1'b0);
  endfunction

  task automatic show_mismatch(input int e, input logic [319:0] data);
    logic [39:0] want;
    for (int l = 0; l < 8; l++) begin
      want = soft_mem[8 * e + l];
      $display("  layer %0d: got tuser %02h soft %08h, expected tuser %02h soft %08h%s", l, data[40 * l + 32 +: 6],
               data[40 * l +: 32], want[37:32], want[31:0], data[40 * l +: 38] == want[37:0] ? "" : "  <-");
      if (update_check && group_of(e) == update_group)
        $display("           or after the update soft %08h%s", soft_new_mem[8 * e + l][31:0],
                 data[40 * l +: 38] == soft_new_mem[8 * e + l][37:0] ? "" : "  <-");
    end
  endtask

  // Outputs stay in stream order. A position may be passed over only where a disturbance allows it.
  task automatic check_output(input logic [319:0] data);
    int found;
    int e;
    bit is_old;
    bit is_new;
    found = -1;
    outputs++;
    output_cycle.push_back(core_cycle);
    if (!checking_outputs) begin
      fail("soft-bit output while none is expected");
      return;
    end
    for (int q = match_pos; q < stream_length; q++) begin
      if (re_fits(stream_re[q], data)) begin
        found = q;
        break;
      end
      if (!may_skip[q])
        break;
    end
    if (found < 0) begin
      if (match_pos < stream_length) begin
        $display("output RE %0d of epoch %0d does not match stream position %0d (case RE %0d) or any later one it may skip to",
                 outputs, epoch, match_pos, stream_re[match_pos]);
        show_mismatch(stream_re[match_pos], data);
      end
      fail($sformatf("soft-bit RE mismatch at stream position %0d%s", match_pos, stream_note));
      return;
    end
    e = stream_re[found];
    if (epoch_first_match < 0)
      epoch_first_match = found;
    if (update_check && group_of(e) == update_group) begin
      is_old = re_equal(e, data, 1'b0);
      is_new = re_equal(e, data, 1'b1);
      if (is_old && !is_new) begin
        if (switched)
          fail($sformatf("RE at position %0d of group %0d uses the old estimates after the switch", found, update_group));
        old_count++;
      end else if (is_new && !is_old) begin
        switched = 1'b1;
        new_count++;
      end
    end
    match_pos = found + 1;
  endtask

  task automatic new_stream(input int first, input int count);
    epoch++;
    stream_length = count;
    for (int p = 0; p < count; p++) begin
      stream_re[p] = first + p;
      may_skip[p] = 1'b0;
    end
    match_pos = 0;
    epoch_first_output = outputs;
    epoch_first_match = -1;
    update_check = 1'b0;
    switched = 1'b0;
    old_count = 0;
    new_count = 0;
    output_cycle.delete();
    stream_note = "";
    checking_outputs = 1'b1;
  endtask

  // Stream only the REs of some groups, so a reload after a core reset needs few updates
  task automatic new_group_stream(input logic [31:0] groups, input int limit);
    int count;
    new_stream(0, 0);
    count = 0;
    for (int e = 0; e < case_res && count < limit; e++) begin
      if (groups[group_of(e)]) begin
        stream_re[count] = e;
        may_skip[count] = 1'b0;
        count++;
      end
    end
    stream_length = count;
  endtask

  function automatic int update_of_group(input int group);
    for (int u = 0; u < case_updates; u++) begin
      if (int'(est_mem[32 * u][132:128]) == group)
        return u;
    end
    return -1;
  endfunction

  task automatic load_groups_now(input logic [31:0] groups, input bit may_abort);
    bit aborted;
    loaders++;
    aborted = 1'b0;
    for (int u = 0; u < case_updates && !aborted; u++) begin
      if (groups[est_mem[32 * u][132:128]]) begin
        load_updates(u, u, aborted);
        if (aborted && !may_abort)
          fail("estimate load cut by a core reset");
      end
    end
    loaders--;
  endtask

  // send the stream's REs again, in the same order
  task automatic repeat_stream(input int times);
    int count;
    count = stream_length;
    for (int p = count; p < count * times && p < MAX_STREAM; p++) begin
      stream_re[p] = stream_re[p % count];
      may_skip[p] = 1'b0;
    end
    stream_length = count * times < MAX_STREAM ? count * times : MAX_STREAM;
  endtask

  // stream position of the k-th start of symbol, or NEVER
  function automatic int stream_symbol(input int k);
    int seen;
    seen = 0;
    for (int p = 0; p < stream_length; p++) begin
      if (sos_of(stream_re[p])) begin
        if (seen == k)
          return p;
        seen++;
      end
    end
    return NEVER;
  endfunction

  // Push the four beats of one position. Kind 1 ends the RE with tlast on beat 2, kind 2 sends beat 3 without tlast.
  task automatic push_position(input int n, input int p, input int kind);
    int e;
    logic [43:0] word;
    e = stream_re[p];
    for (int b = 0; b < 4; b++) begin
      word = re_mem[16 * e + 4 * n + b];
      if (kind == 1 && b == 3)
        continue;
      push_beat(n, p, b, kind == 1 ? b == 2 : kind == 2 ? 1'b0 : b == 3, word);
    end
  endtask

  function automatic int first_sos_position(input int from);
    for (int p = from; p < stream_length; p++) begin
      if (sos_of(stream_re[p]))
        return p;
    end
    return stream_length;
  endfunction

  task automatic allow_skip(input int from, input int to);
    for (int p = from; p < to && p < stream_length; p++)
      may_skip[p] = 1'b1;
  endtask

  // Wait until every position is output, or fail when nothing comes for idle_limit ready cycles.
  task automatic drain_now(input int idle_limit, input int min_after);
    int last_outputs;
    int idle;
    last_outputs = outputs;
    idle = 0;
    forever begin
      @(posedge clk_core);
      if (match_pos >= stream_length && sources_empty())
        break;
      if (outputs != last_outputs) begin
        last_outputs = outputs;
        idle = 0;
      end else if (soft_tready) begin
        idle++;
      end
      if (idle > idle_limit) begin
        if (sources_empty() && no_position_required(match_pos))
          break;
        fail($sformatf("stream position %0d (case RE %0d) never output; %0d REs out, %0d beats still queued",
                       match_pos, stream_re[match_pos], outputs, source_pending(0) + source_pending(1)
                       + source_pending(2) + source_pending(3)));
      end
    end
    $display("%0.1f ns: epoch %0d done, %0d of %0d REs out, %0d required after the last disturbance", $realtime, epoch,
             outputs - epoch_first_output, stream_length, stream_length - last_skip_end());
    if (stream_length - last_skip_end() < min_after)
      fail($sformatf("only %0d REs after recovery, %0d needed", stream_length - last_skip_end(), min_after));
  endtask

  function automatic bit no_position_required(input int from);
    for (int p = from; p < stream_length; p++) begin
      if (!may_skip[p])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int last_skip_end();
    for (int p = stream_length - 1; p >= 0; p--) begin
      if (may_skip[p])
        return p + 1;
    end
    return 0;
  endfunction

  task automatic wait_position(input int position, input int limit);
    int waited;
    waited = 0;
    while (match_pos < position) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("stream position %0d not output within %0d cycles", position - 1, limit));
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // Estimates

  task automatic send_update_now(input int u, input int tlast_beat, output bit aborted);
    logic [135:0] word;
    int target;
    int flushes;
    int waited;
    target = u_est.accepted + 32;
    flushes = u_est.flushes;
    for (int b = 0; b < 32; b++) begin
      word = est_mem[32 * u + b];
      u_est.push(b == tlast_beat, word[132:128], word[127:0]);
    end
    if (est_offer_now)
      u_est.offer_now();
    est_offer_now = 1'b0;
    waited = 0;
    aborted = 1'b0;
    while (u_est.accepted < target) begin
      @(posedge clk_core);
      waited++;
      if (u_est.flushes != flushes) begin
        aborted = 1'b1;
        return;
      end
      if (waited > 60000)
        fail($sformatf("update %0d not taken within 60000 cycles, %0d beats left", u, u_est.pending()));
    end
  endtask

  task automatic load_updates(input int first, input int last, output bit aborted);
    loaders++;
    aborted = 1'b0;
    for (int u = first; u <= last && !aborted; u++)
      send_update(u, 31, aborted);
    loaders--;
  endtask

  // queue the 32 beats of update u behind those the source holds, without waiting
  task automatic queue_update(input int u);
    logic [135:0] word;
    for (int b = 0; b < 32; b++) begin
      word = est_mem[32 * u + b];
      u_est.push(b == 31, word[132:128], word[127:0]);
    end
  endtask

  task automatic wait_estimates(input int count, input string what);
    int waited;
    waited = 0;
    while (u_est.accepted < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("%s not taken within 20000 cycles", what));
    end
  endtask

  task automatic load_all();
    bit aborted;
    load_updates(0, case_updates - 1, aborted);
    if (aborted)
      fail("estimate load cut by a core reset");
  endtask

  //--------------------------------------------------------------------------------------------------
  // Ring access

  task automatic ring_transfer_now(input int hop, input bit write, input int register, input int data, input int length,
                                   output int read_data);
    logic [31:0] bits;
    logic [31:0] back;
    int back_length;
    int latency;
    bit cut;
    bit found;
    bits = {8'h00, data[15:0], register[3:0], write, hop[2:0]};
    u_ring.send(bits, length, cut);
    if (cut)
      fail("ring frame cut by a ring reset");
    u_ring.receive(200, back, back_length, latency, found);
    if (!found)
      fail($sformatf("no frame on ring_out within 200 cycles (hop %0d, register %0d)", hop, register));
    if (back_length != length)
      fail($sformatf("frame of %0d bits returned with %0d", length, back_length));
    if (back[2:0] != 3'(hop - 5))
      fail($sformatf("hop address %0d returned as %0d, expected %0d after five ring nodes", hop, back[2:0], 3'(hop - 5)));
    if (back[7:3] != bits[7:3])
      fail($sformatf("write bit or register address changed in the ring: sent %h, got %h", bits[7:3], back[7:3]));
    if ((write || hop > 4) && back[23:8] != bits[23:8])
      fail($sformatf("frame data changed in the ring: sent %04h, got %04h", bits[23:8], back[23:8]));
    for (int i = 24; i < length; i++) begin
      if (back[i] != bits[i])
        fail($sformatf("bit %0d past the frame's 24 changed in the ring", i));
    end
    if (ring_latency == 0) begin
      ring_latency = latency;
      $display("ring latency ring_in to ring_out: %0d clk_ring cycles", latency);
    end else if (latency != ring_latency) begin
      fail($sformatf("ring latency changed from %0d to %0d cycles", ring_latency, latency));
    end
    read_data = int'(back[23:8]);
  endtask

  task automatic ring_write(input int hop, input int register, input int data);
    int ignored;
    ring_transfer(hop, 1'b1, register, data, 24, ignored);
    if (register == REG_CONFIG && hop == 0)
      ring_noise = data & 'hffff;
    if (register == REG_CONFIG && hop >= 1 && hop <= 4)
      ring_amplitude[hop - 1] = data & 'hfff;
  endtask

  function automatic void ring_defaults();
    ring_noise = NOISE_RESET;
    ring_amplitude = '{AMPLITUDE_RESET, AMPLITUDE_RESET, AMPLITUDE_RESET, AMPLITUDE_RESET};
  endfunction

  // With +keep_going a register read that differs is listed and the run goes on, failing at its end.
  task automatic ring_expect_now(input int hop, input int register, input int mask, input int want, input string what);
    int value;
    string message;
    ring_transfer(hop, 1'b0, register, 'hdead, 24, value);
    if ((value & mask) == (want & mask))
      return;
    message = $sformatf("%s: ring read of hop %0d register %0d gave %04h, expected %04h (mask %04h)", what, hop,
                        register, value, want, mask);
    if (!keep_going) begin
      fail(message);
      return;
    end
    read_errors++;
    $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  // The core copies a written register a few clk_core cycles after the frame has passed.
  task automatic configure_now();
    int hops [$];
    logic [31:0] bits;
    logic [31:0] back;
    int length;
    int latency;
    bit cut;
    bit found;
    if (case_noise != ring_noise)
      hops.push_back(0);
    for (int hop = 1; hop <= 4; hop++) begin
      if (case_amplitude != ring_amplitude[hop - 1])
        hops.push_back(hop);
    end

    // send the writes back to back, then check each returned frame
    foreach (hops[i]) begin
      bits = {8'h00, 16'(hops[i] == 0 ? case_noise : case_amplitude), 4'(REG_CONFIG), 1'b1, 3'(hops[i])};
      u_ring.send(bits, 24, cut);
      if (cut)
        fail("ring frame cut by a ring reset");
    end
    foreach (hops[i]) begin
      bits = {8'h00, 16'(hops[i] == 0 ? case_noise : case_amplitude), 4'(REG_CONFIG), 1'b1, 3'(hops[i])};
      u_ring.receive(200, back, length, latency, found);
      if (!found || length != 24 || back[23:3] != bits[23:3] || back[2:0] != 3'(hops[i] - 5))
        fail($sformatf("configuration write to hop %0d came back as %06h (%0d bits)", hops[i], back[23:0], length));
      if (hops[i] == 0)
        ring_noise = case_noise;
      else
        ring_amplitude[hops[i] - 1] = case_amplitude;
    end
    repeat (3) @(posedge clk_ring);
  endtask

  task automatic wait_ring_idle();
    repeat (RING_IDLE_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
  endtask

  // LANE_LATE must never be set, and MISFRAME only where a run misframed a stream
  task automatic check_node_status(input logic [3:0] misframed);
    for (int n = 0; n < 4; n++)
      ring_expect(n + 1, REG_STATUS, 'h3, misframed[n] ? 'h2 : 'h0, $sformatf("node %0d STATUS", n));
  endtask

  //--------------------------------------------------------------------------------------------------
  // Resets

  // Sample what was offered at the first edge after a reset asserts, in clocked processes so the sample
  // is the value the design saw.
  bit offered_core;
  bit offered_fe [4];
  bit offered_ring;
  bit watch_core;
  bit watch_fe [4];
  bit watch_ring;
  real last_core_rise;
  real last_fe_rise [4];

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
    if (watch_core) begin
      offered_core <= est_tvalid;
      watch_core <= 1'b0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_watch
    always @(posedge clk_fe[n]) begin
      last_fe_rise[n] = $realtime;
      if (watch_fe[n]) begin
        offered_fe[n] <= fe_tvalid[n];
        watch_fe[n] <= 1'b0;
      end
    end
  end

  always @(posedge clk_ring) begin
    if (watch_ring) begin
      offered_ring <= ring_in_frame;
      watch_ring <= 1'b0;
    end
  end

  // An asynchronous reset landing on a clock edge makes the edge's outcome a race, so keep a few ps away.
  function automatic bit near_edge();
    real now;
    now = $realtime;
    if (now - last_core_rise < 0.004 || last_core_rise + core_period_ns - now < 0.004)
      return 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (now - last_fe_rise[n] < 0.004 || last_fe_rise[n] + FE_PERIOD_NS - now < 0.004)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Release front end n, and check that its ready rises soon once the core is out of reset too
  task automatic release_fe(input int n);
    #(fe_hold_ns - 0.01);
    rst_fe_n[n] = 1'b1;
    wait (rst_core_n);
    fork
      watch_ready_rise(n);
    join_none
  endtask

  // Assert the chosen resets together, each for its minimum length. Positions not yet output may be
  // lost, up to the start of symbol at which the last flushed node resumes.
  task automatic strike_now(input bit core, input logic [3:0] fe, input bit ring, input bit need_offer);
    int resume;
    bit samples;
    samples = core || fe != 4'b0000;
    while (near_edge())
      #0.005;
    if (samples)
      allow_skip(match_pos, stream_length);
    if (core)
      rst_core_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (fe[n])
        rst_fe_n[n] = 1'b0;
    end
    if (ring)
      rst_ring_n = 1'b0;
    $display("%0.3f ns: reset core %0b front end %04b ring %0b", $realtime, core, fe, ring);

    // check gated ready and valid fall at once
    #0.01;
    if (core && est_tready)
      fail("est_tready still high after rst_core_n fell");
    if (core && soft_tvalid)
      fail("soft_tvalid still high after rst_core_n fell");
    for (int n = 0; n < 4; n++) begin
      if ((core || fe[n]) && fe_tready[n])
        fail($sformatf("fe%0d_tready still high after its reset asserted", n));
    end

    // release each after its minimum length, noting what was offered at the asserting edge
    offered_core = 1'b1;
    offered_ring = 1'b1;
    foreach (offered_fe[n])
      offered_fe[n] = 1'b1;
    watch_core = core;
    watch_ring = ring;
    foreach (watch_fe[n])
      watch_fe[n] = core || fe[n];
    fork
      begin
        fork
          if (core) begin
            #(core_hold_ns - 0.01);
            rst_core_n = 1'b1;
            fork
              if (!fe[0])
                watch_ready_rise(0);
              if (!fe[1])
                watch_ready_rise(1);
              if (!fe[2])
                watch_ready_rise(2);
              if (!fe[3])
                watch_ready_rise(3);
            join_none
          end
          if (fe[0])
            release_fe(0);
          if (fe[1])
            release_fe(1);
          if (fe[2])
            release_fe(2);
          if (fe[3])
            release_fe(3);
        join

        // find where the flushed nodes resume, before any beat is taken
        if (samples) begin
          resume = 0;
          for (int n = 0; n < 4; n++) begin
            if (core || fe[n])
              resume = source_next_sos(n) > resume ? source_next_sos(n) : resume;
          end
          for (int p = resume; p < stream_length; p++)
            may_skip[p] = 1'b0;
          $display("%0.3f ns: resets released, output must resume by stream position %0d of %0d (fronts %0d %0d %0d %0d)",
                   $realtime, resume, stream_length, source_front(0), source_front(1), source_front(2), source_front(3));
        end
      end
      if (ring) begin
        #(RING_RESET_NS - 0.01);
        rst_ring_n = 1'b1;
      end
    join
    if (ring) begin
      u_ring.forget();
      ring_defaults();
    end
    if (need_offer) begin
      if (!offered_core)
        fail("test setup: no estimate beat offered at the edge where rst_core_n asserted");
      for (int n = 0; n < 4; n++) begin
        if (!offered_fe[n])
          fail($sformatf("test setup: no sample beat offered on fe%0d at the edge where its reset asserted", n));
      end
      if (!offered_ring)
        fail("test setup: no ring frame in progress at the edge where rst_ring_n asserted");
    end
  endtask

  // fe<n>_tready must rise within FE_READY_EDGES clk_fe edges
  task automatic watch_ready_rise(input int n);
    int edges;
    edges = 0;
    do begin
      @(posedge clk_fe[n]);
      edges++;
    end while (!fe_tready[n] && edges <= FE_READY_EDGES);
    if (!fe_tready[n])
      fail($sformatf("fe%0d_tready still low %0d clk_fe%0d edges after its reset ended", n, edges, n));
    $display("%0.3f ns: fe%0d_tready rose at clk_fe%0d edge %0d after the release", $realtime, n, n, edges);
  endtask

  // wait until source n offers a middle beat of an RE inside stream positions [from, to)
  task automatic wait_mid_re(input int n, input int from, input int to, input int limit);
    int front;
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_fe[n]);
      front = source_front(n);
      if (front >= 4 * from && front < 4 * to && front % 4 == 2 && fe_tvalid[n])
        break;
      waited++;
      if (waited > limit)
        fail($sformatf("test setup: fe%0d never reached the middle of positions %0d to %0d", n, from, to - 1));
    end
  endtask

  // wait until every source has sent all it may before its stop index
  task automatic wait_stopped(input int limit);
    int waited;
    waited = 0;
    for (int n = 0; n < 4; n++) begin
      while (source_front(n) != stop_at[n] || fe_tvalid[n]) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit)
          fail($sformatf("test setup: fe%0d did not reach beat %0d of its stream", n, stop_at[n]));
      end
    end
  endtask

  // wait until source n has sent all it may before its stop index
  task automatic wait_source_stopped(input int n, input int limit);
    int waited;
    waited = 0;
    while (source_front(n) != stop_at[n] || fe_tvalid[n]) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("test setup: fe%0d did not reach beat %0d of its stream", n, stop_at[n]));
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b1;
    ring_defaults();
    wait_ring_idle();
    armed = 1'b1;
  endtask

  // Power on with the core held in reset while the ring writes NOISE and AMPLITUDE, then release it
  task automatic power_on_configured();
    int ignored;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b0;
    #50.0;
    rst_ring_n = 1'b1;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b1;
    ring_defaults();
    wait_ring_idle();
    armed = 1'b1;
    configure();

    // Release the core during a 32-bit frame. The ring answers the core's copy request only after
    // the frame, about 350 core cycles later, when a node that took estimates at once would
    // already have formed its Gram rows with an amplitude it never copied.
    fork
      ring_transfer(6, 1'b0, REG_ID, 'h0, 32, ignored);
    join_none
    repeat (2) @(posedge clk_ring);
    while (near_edge())
      #0.005;
    rst_core_n = 1'b1;
    $display("%0.3f ns: core released after NOISE and AMPLITUDE were written", $realtime);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Runs

  // Strict runs: every RE of the case, in order, against the model
  task automatic run_strict(input string name, input int gaps, input int ready, input bit stall_pattern);
    load_case(name, 1'b0);
    power_on();
    configure();
    gap_percent = '{gaps, gaps / 2, gaps * 2, gaps / 3};
    est_gap_percent = gaps;
    load_all();
    $display("%0.1f ns: estimates loaded, streaming %0d REs", $realtime, case_res);
    new_stream(0, case_res);
    push_all();
    ready_percent = ready;
    if (stall_pattern)
      decoder_stalls();
    if (gaps > 0)
      source_pauses();
    ready_percent = 100;
    drain(3000, case_res);
    check_node_status(4'b0000);
  endtask

  // Alternate long stalls, random ready and free running while the stream lasts.
  task automatic decoder_stalls();
    int choice;
    int length;
    while (match_pos < stream_length * 3 / 4) begin
      choice = $urandom_range(9);
      length = $urandom_range(100, 400);
      if (choice < 3) begin
        ready_percent = 0;
        length = $urandom_range(300, 900);
      end else if (choice < 7) begin
        ready_percent = $urandom_range(20, 80);
      end else begin
        ready_percent = 100;
      end
      repeat (length) @(posedge clk_core);
    end
    $display("%0.1f ns: decoder stalls released at position %0d", $realtime, match_pos);
    ready_percent = 100;
  endtask

  // Hold one front end idle now and then.
  task automatic source_pauses();
    int n;
    int keep;
    while (match_pos < stream_length * 3 / 4) begin
      repeat ($urandom_range(200, 800)) @(posedge clk_core);
      n = $urandom_range(3);
      keep = gap_percent[n];
      gap_percent[n] = 100;
      repeat ($urandom_range(50, 300)) @(posedge clk_core);
      gap_percent[n] = keep;
    end
  endtask

  // Extreme samples and channels, then channel estimates far below full scale and the soft fields'
  // negative ends, on the same power-on
  task automatic run_fullscale();
    run_strict("fullscale", 10, 80, 1'b0);
    load_case("weak", 1'b0);
    configure();
    load_all();
    $display("%0.1f ns: weak estimates loaded, streaming %0d REs", $realtime, case_res);
    new_stream(0, case_res);
    push_all();
    ready_percent = 80;
    drain(3000, case_res);
    check_node_status(4'b0000);
    run_soft_floor();
  endtask

  // Every LLR field of I and Q at its negative end, exactly and far beyond, then the top's ID
  task automatic run_soft_floor();
    load_case("soft_floor", 1'b0);
    configure();
    load_all();
    $display("%0.1f ns: soft_floor estimates loaded, streaming %0d REs", $realtime, case_res);
    foreach (floor_fields[f])
      floor_fields[f] = 0;
    new_stream(0, case_res);
    push_all();
    ready_percent = 100;
    drain(3000, case_res);
    for (int f = 0; f < 6; f++) begin
      $display("soft_floor: %s read %0d in %0d words", FIELD_NAME[f], 1 - (1 << (field_width(f) - 1)), floor_fields[f]);
      if (floor_fields[f] == 0)
        fail($sformatf("case soft_floor never brought %s to its negative end", FIELD_NAME[f]));
    end
    ring_expect(0, REG_ID, 'hffff, TOP_ID, "top ID");
    check_node_status(4'b0000);
  endtask

  task automatic run_workload();
    int count;
    int first;
    int last;
    real cycles;
    run_strict("workload", 0, 100, 1'b0);
    count = output_cycle.size();
    first = count / 4;
    last = 3 * count / 4;
    if (last - first < 16)
      fail("too few REs to measure the RE interval");
    cycles = real'(output_cycle[last] - output_cycle[first]) / real'(last - first);
    $display("steady state: %0d REs in %0d core cycles", last - first, output_cycle[last] - output_cycle[first]);
    if ((output_cycle[last] - output_cycle[first]) % (last - first) == 0)
      $display("FIGURE re_cycles %0d", (output_cycle[last] - output_cycle[first]) / (last - first));
    else
      $display("FIGURE re_cycles %0.2f", cycles);
    $display("FIGURE macs %0d", MACS);
  endtask

  // Update a group while its REs are queued and in flight.
  task automatic run_update();
    bit aborted;
    int waited;
    int old_at_send;
    load_case("update", 1'b1);
    power_on();
    configure();
    load_updates(0, case_updates - 2, aborted);
    update_group = int'(est_mem[32 * (case_updates - 1)][132:128]);
    new_stream(0, case_res);
    update_check = 1'b1;
    push_all();
    ready_percent = 100;
    waited = 0;
    while (old_count < 4) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("fewer than four REs of group %0d out before the update", update_group));
    end
    old_at_send = old_count;
    $display("%0.1f ns: %0d REs of group %0d out, position %0d, sending its new estimates", $realtime, old_count,
             update_group, match_pos - 1);
    send_update(case_updates - 1, 31, aborted);
    drain(3000, case_res);
    $display("group %0d: %0d REs on the old estimates (%0d of them in flight at the update), then %0d on the new",
             update_group, old_count, old_count - old_at_send, new_count);
    if (old_count == old_at_send || new_count == 0 || !switched)
      fail($sformatf("the update of group %0d did not switch once from old to new behind REs in flight (%0d old, %0d in flight, %0d new)",
                     update_group, old_count, old_count - old_at_send, new_count));
    check_node_status(4'b0000);
  endtask

  // Phases of the RE's arrival, in core cycles after the last beat of the group 25 update, spread
  // over the time that update takes to form its Gram terms and order
  localparam int WAIT_DELAYS [5] = '{90, 400, 710, 1020, 1330};

  // An update of group 11 waits on est_tvalid from the cycle after the last beat of an update of
  // group 25, and an RE of group 11 (sos set) then one of group 25 reach the sample ports while
  // group 25's order is computed. Nothing may be output until group 11's update has been taken,
  // and its RE must run on the waiting update's estimates. Even phases wait with group 11's new
  // estimates, odd phases with the old ones again.
  task automatic run_update_waiting();
    bit aborted;
    int held;
    int other;
    int waiting;
    int est_count;
    int ended;
    int first_taken;
    int last_taken;
    int taken [4];
    int wanted;
    int stale;
    load_case("update_waiting", 1'b1);
    power_on();
    configure();
    load_updates(0, 1, aborted);
    held = group_of(0);
    other = group_of(1);
    update_group = held;
    ready_percent = 100;
    foreach (WAIT_DELAYS[k]) begin
      waiting = k % 2 == 0 ? 2 : 0;
      new_stream(2 * k, 2);
      update_check = 1'b1;

      // queue both updates back to back, then send the REs during the first one's order
      est_count = u_est.accepted;
      queue_update(1);
      queue_update(waiting);
      wait_estimates(est_count + 32, $sformatf("update of group %0d", other));
      ended = core_cycle;
      hold_reason = $sformatf("out before the update of group %0d, waiting from core cycle %0d, was taken", held, ended);
      hold_output = 1'b1;
      repeat (WAIT_DELAYS[k]) @(posedge clk_core);
      for (int n = 0; n < 4; n++)
        taken[n] = source_accepted(n);
      push_all();

      // the RE must be in at every port before the waiting update starts
      wait_estimates(est_count + 33, $sformatf("first beat of the update of group %0d", held));
      first_taken = core_cycle - ended;
      for (int n = 0; n < 4; n++) begin
        if (source_accepted(n) < taken[n] + 8)
          fail($sformatf("test setup: fe%0d had not taken the two REs when group %0d's update started", n, held));
      end
      wait_estimates(est_count + 64, $sformatf("update of group %0d", held));
      last_taken = core_cycle - ended;
      hold_output = 1'b0;
      drain(3000, 2);

      // the RE of group 11 ran on the waiting update's estimates only
      wanted = waiting == 2 ? new_count : old_count;
      stale = waiting == 2 ? old_count : new_count;
      if (wanted != 1 || stale != 0)
        fail($sformatf("RE of group %0d ran on the estimates from before the update that waited when it arrived", held));
      $display("phase %0d: REs sent %0d cycles after group %0d's last beat, group %0d's update taken from cycle %0d to %0d, its RE on the waiting update's estimates",
               k, WAIT_DELAYS[k], other, held, first_taken, last_taken);
    end
    check_node_status(4'b0000);
  endtask

  // Core cycles from the update's first beat to the start of the NOISE write. The frame leaves
  // ring_out about 360 cycles after it starts, so the first write lands during the estimate beats
  // and the others from 1,300 to 1,650 cycles, while the order unit works through the layers. The
  // last iterations reset the ring in that time instead, which returns NOISE to 0x0010.
  localparam int NOISE_DELAYS [12] = '{30, 950, 990, 1030, 1070, 1110, 1150, 1190, 1230, 1270, 1360, 1480};
  localparam int NOISE_RESETS_FROM = 10;
  localparam int NOISE_WRITTEN = 64;

  // NOISE written or reset while group 11's order is computed. Every RE of the update must match
  // the model at the old N or at the new one, the same for all.
  task automatic run_noise_write();
    bit aborted;
    bit ring_reset;
    int est_count;
    int first_beat;
    int landed;
    int used [2];
    string event_name;
    load_case("noise_write", 1'b1);
    power_on();
    update_group = group_of(0);
    ready_percent = 100;
    used = '{0, 0};
    foreach (NOISE_DELAYS[k]) begin
      ring_reset = k >= NOISE_RESETS_FROM;
      if (k == NOISE_RESETS_FROM)
        $readmemh({cases_root, "/noise_write/soft_reset.hex"}, soft_new_mem);
      configure();
      new_stream(3 * k, 3);
      update_check = 1'b1;
      stream_note = $sformatf(", which matches the model at neither N 0x%04h nor N 0x%04h", case_noise,
                              ring_reset ? NOISE_RESET : NOISE_WRITTEN);

      // the REs wait at the heads from the update's first beat until its order is written
      est_count = u_est.accepted;
      fork
        load_updates(0, 0, aborted);
      join_none
      wait_estimates(est_count + 1, $sformatf("first beat of the update of group %0d", update_group));
      first_beat = core_cycle;
      push_all();
      repeat (NOISE_DELAYS[k]) @(posedge clk_core);
      if (ring_reset) begin
        landed = core_cycle - first_beat;
        strike(1'b0, 4'b0000, 1'b1, 1'b0);
        wait_ring_idle();
      end else begin
        ring_write(0, REG_CONFIG, NOISE_WRITTEN);
        landed = ring_out_cycle - first_beat;
      end
      event_name = ring_reset ? "ring reset" : "NOISE write left ring_out";
      $display("iteration %0d: %s %0d cycles after the first beat of the update", k, event_name, landed);
      wait (loaders == 0);
      drain(3000, 3);

      // one N for the whole update
      if (old_count == 3 && new_count == 0)
        used[0]++;
      else if (new_count == 3 && old_count == 0)
        used[1]++;
      else
        fail($sformatf("REs of one update of group %0d used both N values (%0d the old, %0d the new)",
                       update_group, old_count, new_count));
      $display("iteration %0d: REs on N %0d", k, old_count == 3 ? case_noise : ring_reset ? NOISE_RESET : NOISE_WRITTEN);
    end
    $display("%0d updates used the old N, %0d the new", used[0], used[1]);
    check_node_status(4'b0000);
  endtask

  // Samples queue at the heads before any estimate exists, after power-on and after a core reset.
  task automatic wait_no_output(input int cycles);
    int beats;
    beats = soft_beats;
    repeat (cycles) begin
      @(posedge clk_core);
      if (soft_tvalid)
        fail("soft_tvalid high before any estimate was loaded");
    end
    if (soft_beats != beats)
      fail("soft-bit output before any estimate was loaded");
  endtask

  task automatic run_cold_start();
    load_case("small", 1'b0);
    power_on();
    configure();
    ready_percent = 100;
    new_stream(0, case_res);
    push_all();
    wait_no_output(2000);

    // the estimates must still be taken while the REs wait at the heads
    load_all();
    drain(3000, case_res);
    expect_realign(0, "after the first launch, the samples having come first");

    // strike in mid-traffic, then start over with samples first
    new_stream(0, case_res);
    push_all();
    wait_position(case_res / 3, 20000);
    fork
      strike(1'b1, 4'b0000, 1'b0, 1'b0);
      begin
        #1.0;
        for (int n = 0; n < 4; n++)
          source_clear(n);
      end
    join
    new_stream(0, case_res);
    push_all();
    wait_no_output(2000);
    load_all();
    drain(3000, case_res);
    expect_realign(0, "after a core reset in mid-traffic and the first launch that followed");
  endtask

  // Each reset alone in mid-traffic, with a transfer offered as it asserts and an access right after it ends.
  // Groups 0 and 1 of case correlated give symbols of six REs.
  task automatic run_reset_alone();
    int s1;
    bit cut;
    bit aborted;
    int gram_delays [2] = '{40, 600};
    load_case("correlated", 1'b0);

    // Estimates offered in the first cycle after the power-on reset, whose configuration was
    // written during it. The Gram formers must scale by the written AMPLITUDE, not the reset value.
    power_on_configured();
    est_offer_now = 1'b1;
    fork
      load_groups(32'h3, 1'b0);
    join_none
    #0.001;
    if (!est_tvalid)
      fail("test setup: no estimate beat offered in the first cycle after the power-on reset");
    wait (loaders == 0);
    ready_percent = 100;

    // core reset while an update is offered and REs are in flight
    new_group_stream(32'h3, 48);
    push_all();
    wait_position(2, 20000);
    fork
      load_updates(update_of_group(1), update_of_group(1), aborted);
    join_none
    repeat (20) @(posedge clk_core);
    #(core_period_ns * 0.4);
    strike(1'b1, 4'b0000, 1'b0, 1'b1);
    wait (loaders == 0);
    est_offer_now = 1'b1;
    fork
      load_groups(32'h3, 1'b0);
    join_none
    #0.001;
    if (!est_tvalid)
      fail("test setup: no estimate beat offered in the first cycle after the core reset");
    wait (loaders == 0);
    drain(3000, 12);
    check_node_status(4'b0000);
    expect_realign(0, "after a core reset with an update offered and REs in flight");

    // Core reset while every source holds the third beat of a start-of-symbol RE. The front ends
    // must drop the rest of that RE rather than take it as a new one, so no node may see a misframe.
    new_group_stream(32'h3, 24);
    s1 = stream_symbol(1);
    stop_at = '{4 * s1 + 2, 4 * s1 + 2, 4 * s1 + 2, 4 * s1 + 2};
    push_all();
    wait_stopped(20000);
    repeat (40) @(posedge clk_core);
    strike(1'b1, 4'b0000, 1'b0, 1'b0);
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    load_groups(32'h3, 1'b0);
    drain(3000, 12);
    check_node_status(4'b0000);
    expect_realign(0, "after a core reset with every source inside a start-of-symbol RE");

    // each front-end reset in the middle of an RE of the first symbol
    for (int n = 0; n < 4; n++) begin
      new_group_stream(32'h3, 24);
      s1 = stream_symbol(1);
      push_all();
      wait_mid_re(n, 1, s1, 20000);
      #(FE_PERIOD_NS * 0.45);
      strike(1'b0, 4'b0001 << n, 1'b0, 1'b1);
      drain(3000, 12);
    end
    expect_realign(1, "after front-end resets in traffic");

    // ring reset in mid-frame, which must leave the traffic alone
    new_group_stream(32'h3, 24);
    push_all();
    wait_position(2, 20000);
    fork
      u_ring.send({8'h00, 16'h1234, 4'(REG_CONFIG), 1'b1, 3'd0}, 24, cut);
      begin
        repeat (10) @(posedge clk_ring);
        #(RING_HALF_NS * 0.6);
        strike(1'b0, 4'b0000, 1'b1, 1'b1);
      end
    join
    if (!cut)
      fail("test setup: the ring frame was not cut by the reset");
    wait_ring_idle();
    ring_expect(0, REG_CONFIG, 'hffff, NOISE_RESET, "NOISE after ring reset");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_CONFIG, 'hffff, AMPLITUDE_RESET, "AMPLITUDE after ring reset");
    drain(3000, stream_length);
    configure();
    check_node_status(4'b0000);
    expect_realign(1, "after a ring reset alone");

    // Each front end reset alone while its source holds beat 1, 2 or 3 of a start-of-symbol RE,
    // where the source resumes. The node takes the rest of that RE as a new one and drops it at its
    // tlast. MISFRAME must stay clear, because a source may resume at any beat after a reset.
    for (int beat = 1; beat < 4; beat++) begin
      for (int n = 0; n < 4; n++) begin
        new_group_stream(32'h3, 18);
        s1 = stream_symbol(1);
        stop_at[n] = 4 * s1 + beat;
        push_all();
        wait_source_stopped(n, 20000);
        repeat (40) @(posedge clk_core);
        strike(1'b0, 4'b0001 << n, 1'b0, 1'b0);
        stop_at[n] = NEVER;
        drain(3000, 6);
        ring_expect(n + 1, REG_STATUS, 'h3, 'h0,
                    $sformatf("node %0d STATUS after its source resumed at beat %0d of a start-of-symbol RE", n, beat));
      end
    end

    // Reset node 3's front end alone, early and late, while the Gram rows of group 2 or 3 form under
    // traffic of groups 0 and 1, then use the new group
    foreach (gram_delays[i]) begin
      new_group_stream(32'h3, 48);
      repeat_stream(3);
      push_all();
      wait_position(2, 20000);
      load_groups(32'h4 << (i % 2), 1'b0);
      repeat (gram_delays[i]) @(posedge clk_core);
      strike(1'b0, 4'b1000, 1'b0, 1'b0);
      drain(3000, 6);
      new_group_stream(32'h4 << (i % 2), 12);
      push_all();
      drain(3000, stream_length);
      check_node_status(4'b0000);
    end
  endtask

  // All resets together at their minimum lengths, swept over the phases of a front-end beat crossing.
  // Even iterations stream group 0 of case correlated (symbols of three REs) while its estimates load,
  // so the strike finds the block loading and queueing. Odd iterations stream groups 0 and 1 (symbols
  // of six) on loaded estimates and strike once soft bits are being sent.
  task automatic run_reset_all();
    logic [31:0] groups;
    int beats;
    real phase;
    load_case("correlated", 1'b0);
    power_on();
    configure();
    for (int i = 0; i < 8; i++) begin
      groups = i % 2 == 1 ? 32'h3 : 32'h1;
      for (int n = 0; n < 4; n++)
        gap_percent[n] = $urandom_range(30);
      ready_percent = $urandom_range(60, 100);
      if (i % 2 == 1)
        load_groups(groups, 1'b0);
      new_group_stream(groups, 48);
      push_all();
      if (i % 2 == 1) begin
        wait_position(1, 20000);
        beats = source_accepted(0) + $urandom_range(1, 12);
      end else begin
        fork
          load_groups(groups, 1'b1);
        join_none
        beats = source_accepted(0) + $urandom_range(2, 28);
      end

      // strike after the chosen beat, at a swept delay from its edge
      phase = 0.05 + 0.7 * i;
      do
        @(posedge clk_fe[0]);
      while (!(fe_tvalid[0] && fe_tready[0] && source_accepted(0) + 1 >= beats));
      #(phase);
      $display("iteration %0d: strike %0.2f ns after fe0 took beat %0d, %0d REs out", i, phase, beats,
               outputs - epoch_first_output);
      strike(1'b1, 4'b1111, 1'b1, 1'b0);
      wait (loaders == 0);
      wait_ring_idle();
      configure();
      load_groups(groups, 1'b0);
      ready_percent = 100;
      drain(3000, 9);

      // the RE cut by the strike is the first after a flush, so MISFRAME stays clear
      check_node_status(4'b0000);
      ring_expect(0, REG_STATUS, 'h3, 'h0, "top STATUS after the first alignment that followed the resets");
    end
  endtask

  // Ring registers, and configuration after a reset of either side
  task automatic run_ring();
    logic [31:0] bits;
    bit cut;
    int value;
    load_case("small", 1'b0);
    power_on();

    // identity, reset values and status
    ring_expect(0, REG_ID, 'hffff, TOP_ID, "top ID");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_ID, 'hffff, NODE_ID, "node ID");
    ring_expect(0, REG_CONFIG, 'hffff, NOISE_RESET, "NOISE reset value");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_CONFIG, 'hffff, AMPLITUDE_RESET, "AMPLITUDE reset value");
    ring_expect(0, REG_STATUS, 'hffff, 0, "top STATUS after reset");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_STATUS, 'hffff, 0, "node STATUS after reset");
    ring_expect(0, 7, 'hffff, 0, "unused top register");
    ring_expect(3, 9, 'hffff, 0, "unused node register");

    // read-only registers and unaddressed frames
    ring_write(0, REG_ID, 'h1234);
    ring_expect(0, REG_ID, 'hffff, TOP_ID, "top ID after a write");
    ring_write(0, REG_ID, 'hffff);
    ring_expect(0, REG_ID, 'hffff, TOP_ID, "top ID after writing ffff");
    ring_write(2, REG_STATUS, 'hffff);
    ring_expect(2, REG_STATUS, 'hffff, 0, "node STATUS after a write");
    ring_transfer(6, 1'b0, REG_ID, 'ha5c3, 24, value);

    // a frame cut short writes nothing, and bits past 24 pass
    u_ring.send({8'h00, 16'h0abc, 4'(REG_CONFIG), 1'b1, 3'd1}, 20, cut);
    u_ring.receive(200, bits, value, value, cut);
    if (!cut)
      fail("short frame not returned");
    ring_expect(1, REG_CONFIG, 'hffff, AMPLITUDE_RESET, "AMPLITUDE after a 20-bit frame");
    ring_transfer(2, 1'b1, REG_CONFIG, 'h0155, 28, value);
    ring_expect(2, REG_CONFIG, 'hffff, 'h0155, "AMPLITUDE after a 28-bit frame");

    // write and read back
    ring_write(0, REG_CONFIG, case_noise);
    for (int hop = 1; hop <= 4; hop++)
      ring_write(hop, REG_CONFIG, case_amplitude);
    ring_expect(0, REG_CONFIG, 'hffff, case_noise, "NOISE");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_CONFIG, 'hffff, case_amplitude, "AMPLITUDE");
    repeat (3) @(posedge clk_ring);

    // core reset alone keeps the ring values and the core runs on them
    ready_percent = 100;
    new_stream(0, case_res);
    strike(1'b1, 4'b0000, 1'b0, 1'b0);
    ring_expect(0, REG_CONFIG, 'hffff, case_noise, "NOISE after core reset");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_CONFIG, 'hffff, case_amplitude, "AMPLITUDE after core reset");
    ring_expect(0, REG_STATUS, 'h3, 0, "top STATUS after core reset");
    check_ids("after a core reset");
    new_stream(0, case_res);
    push_all();
    load_all();
    drain(3000, case_res);
    expect_realign(0, "after the first alignment that followed a core reset");

    // ring reset alone returns the reset values, and writes work again right after the idle time
    new_stream(0, case_res);
    push_all();
    wait_position(2, 20000);
    strike(1'b0, 4'b0000, 1'b1, 1'b0);
    wait_ring_idle();
    ring_expect(0, REG_CONFIG, 'hffff, NOISE_RESET, "NOISE after ring reset");
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_CONFIG, 'hffff, AMPLITUDE_RESET, "AMPLITUDE after ring reset");
    check_ids("after a ring reset");
    drain(3000, case_res);
    ring_write(0, REG_CONFIG, case_noise);
    for (int hop = 1; hop <= 4; hop++)
      ring_write(hop, REG_CONFIG, case_amplitude);
    repeat (3) @(posedge clk_ring);
    load_all();
    new_stream(0, case_res);
    push_all();
    drain(3000, case_res);

    // Registers rewritten while the core is held in reset reach every core, which takes estimates
    // only with its fresh copy, even when they are offered in the first cycle after the reset.
    ring_write(0, REG_CONFIG, case_noise + 1);
    for (int hop = 1; hop <= 4; hop++)
      ring_write(hop, REG_CONFIG, case_amplitude + 1);
    repeat (3) @(posedge clk_ring);
    while (near_edge())
      #0.005;
    rst_core_n = 1'b0;
    $display("%0.3f ns: core held in reset while NOISE and AMPLITUDE are written", $realtime);
    configure();
    while (near_edge())
      #0.005;
    rst_core_n = 1'b1;
    est_offer_now = 1'b1;
    load_all();
    new_stream(0, case_res);
    push_all();
    drain(3000, case_res);

    // Release the core inside a long read of node 3's AMPLITUDE, at several points after the frame has
    // reached node 3, with an estimate offered from the first cycle
    for (int offset = 0; offset < 15; offset += 7) begin
      release_inside_frame(offset);
      new_stream(0, case_res);
      push_all();
      drain(3000, case_res);
    end
    check_node_status(4'b0000);
  endtask

  task automatic check_ids(input string when);
    int errors;
    errors = read_errors;
    ring_expect(0, REG_ID, 'hffff, TOP_ID, {"top ID ", when});
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, REG_ID, 'hffff, NODE_ID, {"node ID ", when});
    if (read_errors == errors)
      $display("%0.1f ns: IDs read %04h at the top and %04h at every node %s", $realtime, TOP_ID, NODE_ID, when);
  endtask

  // Every ring node answers the copy request after a core reset in its first ring cycle with no frame.
  // Node 3 is the last ring node and sees a frame's last bit six clk_ring edges after ring_in did, so
  // est_tready must stay low until that edge, however soon the other copies arrive.
  task automatic release_inside_frame(input int offset);
    int value;
    while (near_edge())
      #0.005;
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    fork
      begin
        ring_transfer(4, 1'b0, REG_CONFIG, 'h0, 32, value);
        if (value != case_amplitude)
          fail($sformatf("node 3 AMPLITUDE read across the core release gave %04h, expected %04h", value,
                         case_amplitude));
      end
      begin
        @(posedge ring_in_frame);
        repeat (6 + offset) @(posedge clk_ring);
        #(RING_HALF_NS * 0.5);
        while (near_edge())
          #0.005;
        rst_core_n = 1'b1;
        est_offer_now = 1'b1;
        copy_window = 1'b1;
        $display("%0.3f ns: core released %0d clk_ring cycles after the frame reached node 3", $realtime, offset);
        load_all();
      end
      begin
        @(negedge ring_in_frame);
        repeat (6) @(posedge clk_ring);
        copy_window = 1'b0;
      end
    join
  endtask

  // Misframed and misaligned streams, a front-end reset in mid-symbol and the two-node symbol skew.
  // Groups of case workload are picked so that symbols hold three REs.
  task automatic run_realign();
    int s [16];
    int skew;
    int p_early;
    int p_nolast;
    int count;
    bit aborted;
    load_case("workload", 1'b0);
    power_on();
    configure();
    load_groups(32'h1, 1'b0);
    ready_percent = 100;

    // Skew: node 0 has taken the first RE of a symbol and nodes 1 to 3 have not when the core resets.
    // Every symbol of the group 0 stream starts with group 0, so only the symbol number tells them apart.
    new_group_stream(32'h1, 15);
    skew = stream_symbol(1);
    if (stream_symbol(2) == NEVER)
      fail("case workload has too few symbols for the skew test");
    stop_at = '{4 * skew + 4, 4 * skew, 4 * skew, 4 * skew};
    push_all();
    wait_position(skew, 20000);
    while (source_front(0) != 4 * skew + 4 || fe_tvalid[0])
      @(posedge clk_fe[0]);
    repeat (8) @(posedge clk_core);
    #(core_period_ns * 0.3);
    strike(1'b1, 4'b0000, 1'b0, 1'b0);
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    load_groups(32'h1, 1'b0);
    drain(3000, 6);
    expect_realign(0, "after the first alignment, which dropped node 0's symbol");

    // Misframes in nodes 1 and 3, node 2 a symbol ahead, node 0 a symbol behind, then a reset of node 2,
    // three symbols apart so each realignment ends before the next starts
    load_groups(32'h10, 1'b0);
    new_group_stream(32'h11, MAX_STREAM);
    for (int k = 0; k < 16; k++)
      s[k] = stream_symbol(k);
    if (s[15] == NEVER)
      fail("case workload needs sixteen symbols in groups 0 and 4");
    count = s[15];
    stream_length = count;
    p_early = s[0] + 1;
    p_nolast = s[3] + 1;
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < count; p++) begin
        if (n == 2 && p >= s[6] && p < s[7])
          continue;
        push_position(n, p, n == 1 && p == p_early ? 1 : n == 3 && p == p_nolast ? 2 : 0);
        if (n == 0 && p == s[10] - 1) begin
          for (int q = s[9]; q < s[10]; q++)
            push_position(n, q, 0);
        end
      end
    end
    allow_skip(p_early, s[1]);
    allow_skip(p_nolast, s[4]);
    allow_skip(s[6], s[7]);
    $display("node 1 tlast early at %0d, node 3 no tlast at %0d, node 2 skips %0d to %0d, node 0 repeats %0d to %0d",
             p_early, p_nolast, s[6], s[7] - 1, s[9], s[10] - 1);
    wait_mid_re(2, s[12] + 1, s[13], 40000);
    #(FE_PERIOD_NS * 0.4);
    strike(1'b0, 4'b0100, 1'b0, 1'b1);

    // an update with est_tlast on the wrong beat still counts 32 beats
    send_update(update_of_group(0), 29, aborted);
    drain(3000, 6);
    ring_expect(0, REG_STATUS, 'h3, 'h3, "top STATUS (REALIGN, EST_FRAME)");
    check_node_status(4'b1010);
  endtask

  localparam int ROUND_TRIP_CYCLES = 25;

  // change the sources' RE interval at random while the stream lasts
  task automatic wander_pace(input int shortest, input int longest);
    while (match_pos < stream_length) begin
      pace_ns = $urandom_range(shortest, longest) * core_period_ns;
      repeat ($urandom_range(100, 400)) @(posedge clk_core);
    end
  endtask

  // Estimates loaded while REs of other groups run, so estimate beats meet matched-filter reads and
  // Gram tokens share the chain and the Gram stores with the REs' tokens and lanes. The REs arrive one
  // per R = 25 cycles, so each RE's tokens follow the previous RE's closely and the lane jobs bunch.
  // Groups 2 and 3 of case correlated, whose Gram terms are large and whose soft bits mostly stay
  // below saturation, are loaded under traffic of groups 0 and 1 and then used.
  task automatic run_busy();
    load_case("correlated", 1'b0);
    power_on();
    configure();
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    repeat_stream(3);
    pace_ns = ROUND_TRIP_CYCLES * core_period_ns;
    push_all();
    ready_percent = 100;
    wait_position(2, 20000);
    $display("%0.1f ns: loading groups 2 and 3 under traffic, one RE per %0.2f ns", $realtime, pace_ns);
    load_groups(32'hc, 1'b0);
    $display("%0.1f ns: groups 2 and 3 loaded at stream position %0d of %0d", $realtime, match_pos, stream_length);
    if (match_pos >= stream_length)
      fail("test setup: the traffic ended before the loads");
    drain(3000, stream_length);
    pace_ns = 0.0;

    // use the new groups with the RE rate wandering between full rate and R, so the slots fill and
    // empty and the lanes fall idle now and then
    new_group_stream(32'hc, 48);
    repeat_stream(3);
    push_all();
    fork
      wander_pace(16, ROUND_TRIP_CYCLES + 1);
    join_none
    drain(3000, stream_length);
    pace_ns = 0.0;

    // Reload groups 2 and 3 while only node 3's front end sends, so that its FIFO and head fill alone
    // while the estimates load and the Gram rows form, then let the other front ends catch up
    new_group_stream(32'hc, 24);
    gap_percent = '{100, 100, 100, 0};
    push_all();
    load_groups(32'hc, 1'b0);
    repeat (1500) @(posedge clk_core);
    gap_percent = '{0, 0, 0, 0};
    drain(3000, stream_length);
    check_node_status(4'b0000);
  endtask

  //--------------------------------------------------------------------------------------------------
  // REALIGN after the first launch

  task automatic expect_realign(input int want, input string when);
    int errors;
    errors = read_errors;
    ring_expect(0, REG_STATUS, 'h1, want, $sformatf("REALIGN %s", when));
    if (read_errors == errors)
      $display("%0.1f ns: REALIGN reads %0d %s", $realtime, want, when);
  endtask

  task automatic expect_misframe(input int n, input int want, input string when);
    int errors;
    errors = read_errors;
    ring_expect(n + 1, REG_STATUS, 'h2, want << 1, $sformatf("node %0d MISFRAME %s", n, when));
    if (read_errors == errors)
      $display("%0.1f ns: node %0d MISFRAME reads %0d %s", $realtime, n, want, when);
  endtask

  // Reset the core with the sources emptied while it is held, so that no output is expected until
  // the next stream is set up
  task automatic restart_core();
    checking_outputs = 1'b0;
    fork
      strike(1'b1, 4'b0000, 1'b0, 1'b0);
      begin
        #1.0;
        for (int n = 0; n < 4; n++)
          source_clear(n);
      end
    join
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    gap_percent = '{0, 0, 0, 0};
  endtask

  // Push case RE e to node n under another tag
  task automatic push_retagged(input int n, input int p, input int e, input logic [9:0] tag);
    logic [43:0] word;
    for (int b = 0; b < 4; b++) begin
      word = re_mem[16 * e + 4 * n + b];
      word[41:32] = tag;
      push_beat(n, p, b, b == 3, word);
    end
  endtask

  // Push the stream to every node, starting node n at position first[n], with one misframe at
  // position bad_position in node bad_node (kind as for push_position)
  task automatic push_from_now(input int first [4], input int bad_node, input int bad_position, input int kind);
    for (int n = 0; n < 4; n++) begin
      for (int p = first[n]; p < stream_length; p++)
        push_position(n, p, n == bad_node && p == bad_position ? kind : 0);
    end
  endtask

  task automatic check_first_output(input int position, input string what);
    if (epoch_first_match != position)
      fail($sformatf("%s: output began at stream position %0d, expected %0d", what, epoch_first_match, position));
    $display("%0.1f ns: output began at stream position %0d %s", $realtime, position, what);
  endtask

  // First alignment after the power-on and after a core reset in mid-traffic. Case workload changes
  // group on every RE, and the sources pause at different rates, so the heads change on different
  // cycles after every launch. A front-end reset then sets REALIGN, and a read sent as the core
  // reset ends must show it clear, with an estimate offered in the same first cycle.
  task automatic run_first_launch();
    load_case("workload", 1'b0);
    power_on();
    configure();
    load_all();
    expect_realign(0, "with estimates loaded and no sample yet");

    // aligned traffic from the power-on reset
    new_stream(0, 200);
    gap_percent = '{0, 15, 5, 25};
    push_all();
    wait_position(1, 20000);
    expect_realign(0, "after the first RE out");
    wait_position(100, 40000);
    expect_realign(0, "after 100 REs, a new group on every RE");
    drain(3000, stream_length);
    gap_percent = '{0, 0, 0, 0};
    expect_realign(0, "after 200 aligned REs");

    // a front-end reset after the first launch sets REALIGN
    new_stream(0, 160);
    push_all();
    wait_mid_re(1, 10, 20, 20000);
    #(FE_PERIOD_NS * 0.3);
    strike(1'b0, 4'b0010, 1'b0, 1'b0);
    wait_position(50, 20000);
    expect_realign(1, "after a front-end reset of node 1 in traffic");
    check_node_status(4'b0000);
    drain(3000, 24);

    // core reset of the minimum length in mid-traffic, with a read and an estimate at its end
    new_stream(0, 160);
    push_all();
    wait_position(30, 20000);
    core_hold_ns = CORE_RESET_MIN_NS;
    fork
      begin
        strike(1'b1, 4'b0000, 1'b0, 1'b0);
        est_offer_now = 1'b1;
        load_all();
      end
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        expect_realign(0, "in a read sent as the core reset ended");
      end
    join
    core_hold_ns = CORE_RESET_NS;
    drain(3000, 24);
    expect_realign(0, "after the first alignment that followed a core reset in mid-traffic");
    check_node_status(4'b0000);
    ring_expect(0, REG_STATUS, 'h3, 'h0, "top STATUS after the first alignment");
  endtask

  // Core reset swept over the cycles around the first launch after the previous core reset, each
  // followed by a first alignment that must leave REALIGN clear. The sweep starts SWEEP_FIRST core
  // cycles after the last node took the last beat of the stream's first RE. The first launch comes
  // 13 cycles after that beat in RTL simulation, so the sweep runs from 4 cycles before it to 3 after.
  localparam int SWEEP_FIRST = 9;
  localparam int SWEEP_STEPS = 8;

  // time for the Gram rows and the order of a group whose last estimate beat was just taken
  localparam int GROUP_READY_CYCLES = 2200;

  task automatic run_launch_sweep();
    int taken [4];
    load_case("workload", 1'b0);
    power_on();
    configure();
    for (int k = 0; k < SWEEP_STEPS; k++) begin
      load_groups(32'h1, 1'b0);
      repeat (GROUP_READY_CYCLES) @(posedge clk_core);
      new_group_stream(32'h1, 9);
      for (int n = 0; n < 4; n++)
        taken[n] = source_accepted(n);
      push_all();
      for (int n = 0; n < 4; n++) begin
        while (source_accepted(n) < taken[n] + 4)
          @(posedge clk_core);
      end
      repeat (SWEEP_FIRST + k) @(posedge clk_core);
      #(core_period_ns * 0.4);
      $display("sweep step %0d: core reset %0d core cycles after the first RE was in", k, SWEEP_FIRST + k);
      strike(1'b1, 4'b0000, 1'b0, 1'b0);
      load_groups(32'h1, 1'b0);
      drain(3000, 3);
      expect_realign(0, $sformatf("after a core reset %0d cycles after the first RE was in", SWEEP_FIRST + k));
      restart_core();
    end
  endtask

  // Node 3 one symbol behind after a core reset, then a front-end reset of node 2 after 20 REs, then
  // a front-end reset between symbols, with every source resuming in the first clk_fe cycle after
  // it ends. Groups 0 and 1 of case correlated give symbols of six REs.
  task automatic run_realign_skew();
    int s1;
    int s3;
    load_case("correlated", 1'b0);
    power_on();
    configure();
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 12);
    push_all();
    drain(3000, 12);

    // the first alignment drops node 3's older symbol
    restart_core();
    ring_expect(0, REG_STATUS, 'h3, 'h0, "top STATUS after a core reset");
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    repeat_stream(3);
    s1 = stream_symbol(1);
    push_from('{s1, s1, s1, 0}, -1, -1, 0);
    allow_skip(0, s1);
    $display("%0.1f ns: node 3 starts at symbol 0, the others at symbol 1 (stream position %0d)", $realtime, s1);
    wait_position(s1 + 20, 20000);
    check_first_output(s1, "after the first alignment with node 3 a symbol behind");
    expect_realign(0, "after the first alignment with node 3 a symbol behind");

    // then a front-end reset of node 2 sets it
    wait_mid_re(2, s1 + 20, stream_length, 20000);
    #(FE_PERIOD_NS * 0.3);
    strike(1'b0, 4'b0100, 1'b0, 1'b0);
    drain(3000, 6);
    expect_realign(1, "after a front-end reset of node 2, 20 REs after the first launch");
    check_node_status(4'b0000);

    // A front-end reset while every source waits at the start of symbol 3, released with the sources
    // resuming at once. The flushed head agrees with the others, so nothing is lost, but REALIGN is set.
    restart_core();
    expect_realign(0, "after a core reset");
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    s3 = stream_symbol(3);
    stop_at = '{4 * s3, 4 * s3, 4 * s3, 4 * s3};
    push_all();
    wait_position(s3, 20000);
    wait_stopped(20000);
    repeat (40) @(posedge clk_core);
    expect_realign(0, "with every source waiting at the start of symbol 3");
    fork
      strike(1'b0, 4'b0010, 1'b0, 1'b0);
      begin
        wait (!rst_fe_n[1]);
        wait (rst_fe_n[1]);
        stop_at = '{NEVER, NEVER, NEVER, NEVER};
      end
    join
    drain(3000, stream_length - s3);
    if (outputs - epoch_first_output != stream_length)
      fail($sformatf("%0d of %0d REs out after a front-end reset between symbols, none may be lost",
                     outputs - epoch_first_output, stream_length));
    expect_realign(1, "after a front-end reset that resumed in step on a start of symbol");
    check_node_status(4'b0000);
  endtask

  // Disturbances after the first launch: a misframe, a slipped symbol, a flushed head right behind
  // the first launch with the decoder stalled, a front-end reset whose source then stays idle, a
  // misframe while launches wait on an update, and core resets inside a realignment
  task automatic run_realign_late();
    int s1;
    int s2;
    int s3;
    int s4;
    int beats;
    int hold_update;
    int est_before;
    bit hold_aborted;
    load_case("correlated", 1'b0);
    power_on();
    configure();
    load_groups(32'h3, 1'b0);

    // misframe of node 1 in symbol 2
    new_group_stream(32'h3, 48);
    s2 = stream_symbol(2);
    s3 = stream_symbol(3);
    push_from('{0, 0, 0, 0}, 1, s2 + 2, 1);
    allow_skip(s2 + 2, s3);
    drain(3000, stream_length - s3);
    expect_misframe(1, 1, $sformatf("after its RE at position %0d misframed", s2 + 2));
    expect_realign(1, "after a misframe in node 1 after the first launch");

    // node 2 slips symbol 3
    restart_core();
    ring_expect(0, REG_STATUS, 'h3, 'h0, "top STATUS after a core reset");
    check_node_status(4'b0000);
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    s3 = stream_symbol(3);
    s4 = stream_symbol(4);
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < stream_length; p++) begin
        if (n != 2 || p < s3 || p >= s4)
          push_position(n, p, 0);
      end
    end
    allow_skip(s3, s4);
    drain(3000, stream_length - s4);
    expect_realign(1, "after node 2 slipped symbol 3");
    check_node_status(4'b0000);

    // Node 0's second RE misframes, so its next head is flushed right behind the first launch. The
    // decoder is stalled from the start, so REALIGN must be seen with no soft-bit beat sent.
    restart_core();
    load_groups(32'h3, 1'b0);
    ready_percent = 0;
    repeat (4) @(posedge clk_core);
    beats = soft_beats;
    new_group_stream(32'h3, 24);
    s1 = stream_symbol(1);
    push_from('{0, 0, 0, 0}, 0, 1, 1);
    allow_skip(1, s1);
    repeat (800) @(posedge clk_core);
    expect_realign(1, "with a flushed head right behind the first launch and soft_tready low");
    if (soft_beats != beats)
      fail("test setup: soft-bit beats sent while soft_tready was low");
    ready_percent = 100;
    drain(3000, stream_length - s1);
    check_first_output(0, "with the decoder stalled");
    expect_misframe(0, 1, "after its second RE misframed");

    // front-end reset of node 1 with its source then idle: no realignment until node 1 has a head
    restart_core();
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    push_all();
    wait_position(8, 20000);
    gap_percent[1] = 100;
    strike(1'b0, 4'b0010, 1'b0, 1'b0);
    repeat (1500) @(posedge clk_core);
    expect_realign(0, "while node 1, reset after the first launch, has no head");
    gap_percent[1] = 0;
    drain(3000, 6);
    expect_realign(1, "once node 1's source resumed");
    check_node_status(4'b0000);

    // Node 3 starts a symbol ahead and node 1 misframes its third RE during the first realignment,
    // which absorbs the flushed head
    restart_core();
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    s1 = stream_symbol(1);
    push_from('{0, 0, 0, s1}, 1, 2, 1);
    allow_skip(0, s1);
    drain(3000, stream_length - s1);
    check_first_output(s1, "with node 3 a symbol ahead");
    expect_misframe(1, 1, "after its third RE misframed during the first realignment");
    expect_realign(0, "after a misframe absorbed by the first realignment");

    // Launches wait on an update of group 1 that stops after its first beats, while node 2's third
    // RE, the one behind its head, misframes. Its flushed head waits behind the group 1 head, so REALIGN stays clear until the
    // update ends and the launches resume.
    hold_update = update_of_group(1);
    est_before = u_est.accepted;
    fork
      load_updates(hold_update, hold_update, hold_aborted);
    join_none
    wait (u_est.accepted > est_before);
    est_gap_percent = 100;
    new_group_stream(32'h3, 24);
    s1 = stream_symbol(1);
    push_from('{0, 0, 0, 0}, 2, 2, 2);
    allow_skip(2, s1);
    wait_position(1, 20000);
    repeat (1000) @(posedge clk_core);
    if (match_pos != 1)
      fail($sformatf("test setup: %0d REs out while group 1 was being updated, expected 1", match_pos));
    expect_misframe(2, 1, "while launches wait on an update");
    expect_realign(0, "while node 2's flushed head waits behind a group 1 head");
    est_gap_percent = 0;
    wait (loaders == 0);
    drain(3000, stream_length - s1);
    expect_realign(1, "once the update ended and the launches resumed");

    // core reset inside a realignment after the first launch
    restart_core();
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    s3 = stream_symbol(3);
    s4 = stream_symbol(4);
    stop_at = '{4 * (s3 + 2), 4 * (s3 + 2), NEVER, 4 * (s3 + 2)};
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < stream_length; p++) begin
        if (n != 2 || p < s3 || p >= s4)
          push_position(n, p, 0);
      end
    end
    wait_position(s3, 20000);
    repeat (1000) @(posedge clk_core);
    expect_realign(1, "inside a realignment that waits for nodes 0, 1 and 3");
    restart_core();
    expect_realign(0, "after a core reset inside a realignment");
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 24);
    push_all();
    drain(3000, stream_length);
    expect_realign(0, "through the first alignment after a core reset inside a realignment");

    // core reset inside the first realignment
    restart_core();
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    s1 = stream_symbol(1);
    stop_at = '{8, 8, 8, NEVER};
    push_from('{0, 0, 0, s1}, -1, -1, 0);
    repeat (1500) @(posedge clk_core);
    if (outputs != epoch_first_output)
      fail("test setup: output during a first realignment that waits for nodes 0 to 2");
    expect_realign(0, "inside the first realignment, which waits for nodes 0 to 2");
    restart_core();
    expect_realign(0, "after a core reset inside the first realignment");
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 24);
    push_all();
    drain(3000, stream_length);
    expect_realign(0, "through the next first alignment");
    check_node_status(4'b0000);
  endtask

  // Disturbances before the first launch, and resets of the core with other domains
  task automatic run_realign_early();
    int s1;
    int waited;
    load_case("correlated", 1'b0);
    power_on();
    configure();

    // Node 3's groups never match the others' for 1000 REs with the estimates loaded. The heads are
    // dropped as fast as they come, nothing is launched and REALIGN stays clear.
    load_groups(32'h3, 1'b0);
    new_group_stream(32'h3, 48);
    repeat_stream(21);
    checking_outputs = 1'b0;
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < stream_length; p++) begin
        if (n == 3)
          push_retagged(n, p, stream_re[p], re_mem[16 * stream_re[p]][41:32] ^ 10'h001);
        else
          push_position(n, p, 0);
      end
    end
    $display("%0.1f ns: %0d REs with node 3's groups swapped", $realtime, stream_length);
    waited = 0;
    while (!sources_empty()) begin
      @(posedge clk_core);
      if (soft_tvalid)
        fail("soft_tvalid high while node 3's groups never match");
      waited++;
      if (waited > 100000)
        fail("heads that never match are not dropped: the sources stopped");
    end
    expect_realign(0, "after 1008 REs whose groups never matched in node 3");

    // A misframe, a front-end reset and a slip while the first realignment waits, with no estimates
    restart_core();
    ring_expect(0, REG_STATUS, 'h3, 'h0, "top STATUS after a core reset");
    new_group_stream(32'h3, 48);
    s1 = stream_symbol(1);
    stop_at = '{12, 12, 12, NEVER};
    push_position(0, 0, 0);
    push_position(0, 1, 0);
    push_position(0, 2, 0);
    for (int p = s1; p < stream_length; p++)
      push_position(0, p, 0);
    push_from('{NEVER, 0, 0, s1}, 2, 1, 2);
    allow_skip(0, s1);
    repeat (1000) @(posedge clk_core);
    expect_realign(0, "inside the first realignment, with no estimates and heads that disagree");
    strike(1'b0, 4'b0010, 1'b0, 1'b0);
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    wait_no_output(1500);
    expect_realign(0, "after the first realignment absorbed a misframe, a front-end reset and a slip");
    load_groups(32'h3, 1'b0);
    drain(3000, stream_length - s1);
    check_first_output(s1, "after disturbances in the first realignment");
    expect_realign(0, "after the first launch that followed");
    expect_misframe(2, 1, "after its second RE misframed");

    // front-end reset after the first realignment, while the heads wait for estimates
    restart_core();
    new_group_stream(32'h3, 48);
    push_all();
    wait_no_output(1500);
    expect_realign(0, "with aligned heads waiting for estimates");
    strike(1'b0, 4'b0100, 1'b0, 1'b0);
    load_groups(32'h3, 1'b0);
    drain(3000, 6);
    expect_realign(1, "after a front-end reset between the first realignment and the first launch");

    // Ten symbols whose four sos heads share a number and differ in group, then aligned traffic,
    // then the estimates. Every such symbol is dropped in all four nodes at once.
    restart_core();
    for (int i = 0; i < 10; i++) begin
      for (int n = 0; n < 4; n++)
        push_retagged(n, 0, 0, {4'((6 + i) % 16), 1'b1, 5'(8 + 4 * i + n)});
    end
    new_group_stream(32'h3, 48);
    repeat_stream(2);
    push_all();
    wait_no_output(1500);
    load_groups(32'h3, 1'b0);
    drain(3000, stream_length);
    check_first_output(0, "after ten symbols of disagreeing groups");
    expect_realign(0, "after ten symbols of disagreeing groups, then 96 aligned REs");

    // core and front-end reset together, the core released first, then the front end first
    for (int order = 0; order < 2; order++) begin
      new_group_stream(32'h3, 48);
      repeat_stream(3);
      push_all();
      wait_mid_re(0, 3, 5, 20000);
      strike(1'b0, 4'b0001, 1'b0, 1'b0);
      wait_position(16, 20000);
      expect_realign(1, "after a front-end reset of node 0");
      if (order == 0)
        fe_hold_ns = 300.0;
      else
        core_hold_ns = 300.0;
      strike(1'b1, 4'b0010, 1'b0, 1'b0);
      fe_hold_ns = FE_RESET_NS;
      core_hold_ns = CORE_RESET_NS;
      load_groups(32'h3, 1'b0);
      drain(3000, 12);
      expect_realign(0, order == 0 ? "after a core and node 1 reset, the core released 292 ns first"
                                   : "after a core and node 1 reset, node 1 released 292 ns first");
    end

    // core and ring reset together
    new_group_stream(32'h3, 48);
    repeat_stream(3);
    push_all();
    wait_mid_re(3, 3, 5, 20000);
    strike(1'b0, 4'b1000, 1'b0, 1'b0);
    wait_position(16, 20000);
    expect_realign(1, "after a front-end reset of node 3");
    strike(1'b1, 4'b0000, 1'b1, 1'b0);
    wait_ring_idle();
    wait_no_output(1000);
    configure();
    load_groups(32'h3, 1'b0);
    drain(3000, 12);
    expect_realign(0, "after a core and ring reset together");
    check_node_status(4'b0000);
  endtask

  // STATUS across ring resets, a read in the first ring cycle allowed after one, and core resets at
  // twelve points of a STATUS read in progress. Case small holds two symbols of twelve REs, and its
  // group 3 alone two symbols of six.
  task automatic run_status_reads();
    int value;
    int shown [12];
    int s1;
    bit seen_old;
    load_case("small", 1'b0);
    power_on();
    configure();
    load_all();
    s1 = symbol_start(0, 1);

    // REALIGN kept through a ring reset alone
    new_stream(0, case_res);
    push_from('{0, 0, 0, 0}, 0, 2, 1);
    allow_skip(2, s1);
    drain(3000, case_res - s1);
    expect_realign(1, "after a misframe in node 0");
    new_stream(0, case_res);
    push_all();
    wait_position(3, 20000);
    strike(1'b0, 4'b0000, 1'b1, 1'b0);
    repeat (RING_IDLE_CYCLES) @(posedge clk_ring);
    expect_realign(1, "in the first frame allowed after a ring reset");
    ring_expect(0, REG_ID, 'hffff, TOP_ID, "top ID after a ring reset");
    drain(3000, case_res);
    configure();

    // the launched flag kept through a ring reset: REALIGN clear, then set by a front-end reset
    restart_core();
    load_all();
    new_stream(0, case_res);
    stop_at = '{24, 24, 24, 24};
    push_from('{0, 0, 0, 0}, 3, 8, 1);
    allow_skip(8, s1);
    wait_position(2, 20000);
    strike(1'b0, 4'b0000, 1'b1, 1'b0);
    repeat (RING_IDLE_CYCLES) @(posedge clk_ring);
    expect_realign(0, "in the first frame allowed after a ring reset that followed the first launch");
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    drain(3000, case_res - s1);
    expect_realign(1, "after a misframe in node 3 that followed a ring reset");
    configure();

    // ring reset before the first launch
    restart_core();
    strike(1'b0, 4'b0000, 1'b1, 1'b0);
    wait_ring_idle();
    configure();
    load_all();
    new_stream(0, case_res);
    push_all();
    drain(3000, case_res);
    expect_realign(0, "after a ring reset before the first launch");

    // Set REALIGN, then reset the core at one of twelve points of a STATUS read. The read in progress
    // may show either value, the next one must show 0.
    for (int phase = 0; phase < 12; phase++) begin
      restart_core();
      load_groups(32'h8, 1'b0);
      new_group_stream(32'h8, case_res);
      push_from('{0, 0, 0, 0}, 0, 2, 1);
      allow_skip(2, stream_symbol(1));
      drain(3000, stream_length - stream_symbol(1));
      expect_realign(1, "after a misframe in node 0");
      fork
        begin
          ring_transfer(0, 1'b0, REG_STATUS, 'hdead, 24, value);
          shown[phase] = value;
        end
        begin
          @(posedge ring_in_frame);
          #(RING_HALF_NS * 2.0 * (2 + phase) + 1.3);
          restart_core();
        end
      join
      if ((value & 'hfffe) != 0)
        fail($sformatf("STATUS read across a core reset gave %04h", value));
      ring_expect(0, REG_STATUS, 'h3, 'h0, $sformatf("top STATUS after a core reset %0d ring cycles into a read", 2 + phase));
    end
    seen_old = 1'b0;
    for (int phase = 0; phase < 12; phase++) begin
      $display("core reset %2d ring cycles after a STATUS frame started: that read showed REALIGN %0d, the next 0",
               2 + phase, shown[phase]);
      if (seen_old && shown[phase] == 0)
        fail("a later core reset cleared REALIGN in a read that an earlier one did not");
      seen_old = seen_old || shown[phase] == 1;
    end
    if (shown[0] != 0 || shown[11] != 1)
      fail("test setup: the core resets do not straddle the point where the read takes STATUS");
    check_node_status(4'b0000);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Shift mode

  localparam real SCAN_HALF_NS = 5.0;
  localparam real SCAN_HOLD_NS = 100.0;
  localparam int SCAN_SHIFTS = 24;

  // functional outputs, which move only at clk_scan edges in shift mode
  wire [46:0] functional_outputs = {fe_tready[0], fe_tready[1], fe_tready[2], fe_tready[3], est_tready, soft_tvalid,
                                    soft_tlast, soft_tuser, soft_tdata, ring_out_data, ring_out_frame};
  logic [46:0] scan_expected;
  bit scan_watch;

  always @(functional_outputs) begin
    if (scan_watch && functional_outputs !== scan_expected)
      fail($sformatf("functional outputs changed in shift mode between clk_scan edges: %h, held %h",
                     functional_outputs, scan_expected));
  end

  // In shift mode every root runs on clk_scan and the reset synchronisers are held inactive. Entered with
  // every reset asserted, the outputs keep their reset values while clk_scan is still, whatever the
  // functional clocks do, and then move only at clk_scan edges while a pattern is shifted.
  task automatic run_scan();
    load_case("small", 1'b0);
    power_on();

    // reset every domain, then enter shift mode with clk_scan low
    while (near_edge())
      #0.005;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b0;
    #(RING_RESET_NS);
    armed = 1'b0;

    // Turn the design's protocol assertions off in test mode, since shifting fills the
    // registers with arbitrary states and scan_mode holds the reset synchronisers released.
    // They are turned on again after the functional reset that follows.
    $assertoff(0, dut);
    scan_mode = 1'b1;
    #0.1;
    scan_expected = functional_outputs;
    scan_watch = 1'b1;
    $display("%0.3f ns: shift mode, clk_scan stopped, outputs %h", $realtime, scan_expected);
    #(SCAN_HOLD_NS);

    // shift a pattern through the chains
    scan_en = 1'b1;
    for (int i = 0; i < SCAN_SHIFTS; i++) begin
      scan_in = 8'($urandom);
      #(SCAN_HALF_NS);
      scan_watch = 1'b0;
      copy_window = 1'b0;
      clk_scan = 1'b1;
      #0.1;
      scan_expected = functional_outputs;
      scan_watch = 1'b1;
      #(SCAN_HALF_NS - 0.1);
      clk_scan = 1'b0;
    end
    scan_en = 1'b0;
    #(SCAN_HALF_NS);
    scan_watch = 1'b0;
    scan_mode = 1'b0;
    $display("%0.3f ns: %0d shift cycles done, back to functional mode", $realtime, SCAN_SHIFTS);

    // The resets are still asserted. Release the core after its minimum length, which must clear
    // every control register that shifting left at random, then the other domains.
    #(CORE_RESET_MIN_NS);
    rst_core_n = 1'b1;
    #(50.0 - CORE_RESET_MIN_NS);
    rst_ring_n = 1'b1;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b1;
    ring_defaults();
    wait_ring_idle();
    armed = 1'b1;
    $display("%0.3f ns: core released %0.1f ns after shift mode ended, the other domains later", $realtime,
             CORE_RESET_MIN_NS);

    // run the case three times
    $asserton(0, dut);
    configure();
    load_all();
    new_stream(0, case_res);
    repeat_stream(3);
    push_all();
    ready_percent = 100;
    drain(3000, stream_length);
    check_node_status(4'b0000);
    expect_realign(0, "after 72 REs that followed the shift and a core reset");
  endtask

  //--------------------------------------------------------------------------------------------------
  // Services

  // A task is inlined into every caller when the bench is compiled, and the tests call the ring, reset,
  // drain, estimate and push tasks from some hundred places in one process. Each of these runs in a
  // process of its own, and the task that a test calls only hands over its arguments and waits, so
  // the bench builds in minutes rather than in an hour. No two calls of one task overlap.
  int ring_state = 0;
  int ring_args [5];
  int ring_result;

  task automatic ring_transfer(input int hop, input bit write, input int register, input int data, input int length,
                               output int read_data);
    wait (ring_state == 0);
    ring_args = '{hop, int'(write), register, data, length};
    ring_state = 1;
    wait (ring_state == 2);
    read_data = ring_result;
    ring_state = 0;
  endtask

  initial forever begin
    wait (ring_state == 1);
    ring_transfer_now(ring_args[0], ring_args[1][0], ring_args[2], ring_args[3], ring_args[4], ring_result);
    ring_state = 2;
  end

  int strike_state = 0;
  logic [6:0] strike_args;

  task automatic strike(input bit core, input logic [3:0] fe, input bit ring, input bit need_offer);
    wait (strike_state == 0);
    strike_args = {core, fe, ring, need_offer};
    strike_state = 1;
    wait (strike_state == 2);
    strike_state = 0;
  endtask

  initial forever begin
    wait (strike_state == 1);
    strike_now(strike_args[6], strike_args[5:2], strike_args[1], strike_args[0]);
    strike_state = 2;
  end

  int drain_state = 0;
  int drain_args [2];

  task automatic drain(input int idle_limit, input int min_after);
    wait (drain_state == 0);
    drain_args = '{idle_limit, min_after};
    drain_state = 1;
    wait (drain_state == 2);
    drain_state = 0;
  endtask

  initial forever begin
    wait (drain_state == 1);
    drain_now(drain_args[0], drain_args[1]);
    drain_state = 2;
  end

  int update_state = 0;
  int update_args [2];
  bit update_aborted;

  task automatic send_update(input int u, input int tlast_beat, output bit aborted);
    wait (update_state == 0);
    update_args = '{u, tlast_beat};
    update_state = 1;
    wait (update_state == 2);
    aborted = update_aborted;
    update_state = 0;
  endtask

  initial forever begin
    wait (update_state == 1);
    send_update_now(update_args[0], update_args[1], update_aborted);
    update_state = 2;
  end

  int expect_state = 0;
  int expect_args [4];
  string expect_what;

  task automatic ring_expect(input int hop, input int register, input int mask, input int want, input string what);
    wait (expect_state == 0);
    expect_args = '{hop, register, mask, want};
    expect_what = what;
    expect_state = 1;
    wait (expect_state == 2);
    expect_state = 0;
  endtask

  initial forever begin
    wait (expect_state == 1);
    ring_expect_now(expect_args[0], expect_args[1], expect_args[2], expect_args[3], expect_what);
    expect_state = 2;
  end

  int push_state = 0;
  int push_first [4];
  int push_args [3];

  task automatic push_from(input int first [4], input int bad_node, input int bad_position, input int kind);
    wait (push_state == 0);
    push_first = first;
    push_args = '{bad_node, bad_position, kind};
    push_state = 1;
    wait (push_state == 2);
    push_state = 0;
  endtask

  task automatic push_all();
    push_from('{0, 0, 0, 0}, -1, -1, 0);
  endtask

  initial forever begin
    wait (push_state == 1);
    push_from_now(push_first, push_args[0], push_args[1], push_args[2]);
    push_state = 2;
  end

  int load_state = 0;
  logic [32:0] load_args;

  task automatic load_groups(input logic [31:0] groups, input bit may_abort);
    wait (load_state == 0);
    load_args = {groups, may_abort};
    load_state = 1;
    wait (load_state == 2);
    load_state = 0;
  endtask

  initial forever begin
    wait (load_state == 1);
    load_groups_now(load_args[32:1], load_args[0]);
    load_state = 2;
  end

  int configure_state = 0;

  task automatic configure();
    wait (configure_state == 0);
    configure_state = 1;
    wait (configure_state == 2);
    configure_state = 0;
  endtask

  initial forever begin
    wait (configure_state == 1);
    configure_now();
    configure_state = 2;
  end

  //--------------------------------------------------------------------------------------------------
  // Main

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b0;
    soft_tready = 1'b0;
    gap_percent = '{0, 0, 0, 0};
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    pace_ns = 0.0;
    ready_percent = 100;
    est_gap_percent = 0;
    est_offer_now = 1'b0;
    watch_core = 1'b0;
    watch_ring = 1'b0;
    scan_watch = 1'b0;
    watch_fe = '{1'b0, 1'b0, 1'b0, 1'b0};
    last_core_rise = 0.0;
    last_fe_rise = '{0.0, 0.0, 0.0, 0.0};
    loaders = 0;
    core_cycle = 0;
    idle_cycles = 0;
    checking_outputs = 1'b0;
    armed = 1'b0;
    ring_latency = 0;
    core_hold_ns = CORE_RESET_NS;
    fe_hold_ns = FE_RESET_NS;
    ring_defaults();
    finished = 1'b0;
    stream_length = 0;
    match_pos = 0;
    outputs = 0;
    epoch = 0;
    update_check = 1'b0;
    update_group = 0;
    hold_output = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    read_errors = 0;
    void'($urandom(seed));
    $display("test %s, clk_core period %0.4f ns", test_name, core_period_ns);

    // A run may name several tests, separated by commas, each started from a fresh power-on.
    split_names(test_name, test_names);
    foreach (test_names[i]) begin
      if (i > 0)
        start_over();
      test_started_ns = $realtime;
      $display("%0.1f ns: starting test %s", $realtime, test_names[i]);
      run_test(test_names[i]);
    end
    pass();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "stalls": run_strict("correlated", 0, 100, 1'b1);
      "gaps": run_strict("ordering", 30, 90, 1'b0);
      "fullscale": run_fullscale();
      "soft_floor": begin
        power_on();
        run_soft_floor();
      end
      "update": run_update();
      "update_waiting": run_update_waiting();
      "noise_write": run_noise_write();
      "cold_start": run_cold_start();
      "reset_alone": run_reset_alone();
      "reset_all": run_reset_all();
      "ring": run_ring();
      "realign": run_realign();
      "busy": run_busy();
      "scan": run_scan();
      "first_launch": run_first_launch();
      "launch_sweep": run_launch_sweep();
      "realign_skew": run_realign_skew();
      "realign_late": run_realign_late();
      "realign_early": run_realign_early();
      "status_reads": run_status_reads();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_names(input string list, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Hold every reset and empty the sources, then put the bench controls back to their defaults
  task automatic start_over();
    while (near_edge())
      #0.005;
    checking_outputs = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    foreach (rst_fe_n[n])
      rst_fe_n[n] = 1'b0;
    #1.0;
    for (int n = 0; n < 4; n++)
      source_clear(n);
    gap_percent = '{0, 0, 0, 0};
    stop_at = '{NEVER, NEVER, NEVER, NEVER};
    pace_ns = 0.0;
    ready_percent = 100;
    est_gap_percent = 0;
    est_offer_now = 1'b0;
    update_check = 1'b0;
    hold_output = 1'b0;
    core_hold_ns = CORE_RESET_NS;
    fe_hold_ns = FE_RESET_NS;
    u_ring.forget();
    repeat (RING_IDLE_CYCLES) @(posedge clk_ring);
  endtask

  // each test of a run must end within 400 us
  initial begin
    test_started_ns = 0.0;
    forever begin
      #1000.0;
      if ($realtime - test_started_ns > 400000.0)
        fail("watchdog: test did not finish within 400 us");
    end
  end

endmodule
