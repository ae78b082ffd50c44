// Launch unit slot testbench
`timescale 1ns/1ps

module top_launch_tb;
  import sic_pkg::*;

  localparam int HOLD_CYCLES = 224;
  localparam int RUN_CYCLES = 1200;
  localparam int POSITIONS = 60;
  localparam int BEHIND = 6;
  localparam int FLUSHED_AT = 48;
  localparam int REALIGN_CYCLES = 64;

  logic             clk;
  logic             rst_n;
  logic [3:0]       head_valid;
  logic [3:0][9:0]  head_tuser;
  logic [3:0]       head_flushed;
  logic [3:0]       launch_valid;
  logic [3:0]       launch_drop;
  logic [3:0]       launch_slot;
  logic [4:0]       launch_group;
  logic [23:0]      launch_order;
  logic [31:0]      group_valid;
  logic             table_read;
  logic [7:0]       table_address;
  logic             table_grant;
  logic [23:0]      table_order;
  logic             slot_free_valid;
  logic [3:0]       slot_free_index;
  logic             soft_room;
  logic             first_room;
  logic             event_valid;
  logic             event_sos;
  logic             status_realign;

  top_launch dut (.*);

  int cycle;
  int free_at [$];
  int free_slot [$];
  int launches;
  bit [15:0] used;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // In the slot run every node always shows a whole RE of group 3, so the unit launches at its full
  // rate. The realignment run uses the node model below.
  int part;
  logic [3:0]      model_valid;
  logic [3:0][9:0] model_tuser;
  logic [3:0]      model_flushed;
  assign head_valid = part == 1 ? 4'hF : model_valid;
  assign head_tuser = part == 1 ? {4{10'h023}} : model_tuser;
  assign head_flushed = part == 1 ? 4'h0 : model_flushed;
  assign group_valid = '1;
  assign table_grant = 1'b1;
  assign table_order = 24'hfac688;
  assign soft_room = 1'b1;
  assign first_room = 1'b1;

  // free each launched slot when its last token would reach the top
  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_free_valid <= 1'b0;
    if (launch_valid[0] && !launch_drop[0]) begin
      free_at.push_back(cycle + HOLD_CYCLES);
      free_slot.push_back(int'(launch_slot));
      used[launch_slot] <= 1'b1;
      launches <= launches + 1;
    end
    if (free_at.size() != 0 && free_at[0] <= cycle) begin
      slot_free_valid <= 1'b1;
      slot_free_index <= 4'(free_slot[0]);
      void'(free_at.pop_front());
      void'(free_slot.pop_front());
    end
  end

  // Node model: a queue of REs per node, {flushed, tag, position}. After a launch or drop in cycle L a
  // node keeps showing the old head until it switches after cycle L + LAG[n], the latest being L + 2,
  // so that in L + 1 and L + 2 the heads can be stale, flushed and different from one another.
  localparam int LAG [4] = '{2, 0, 1, 2};
  logic [26:0] queue [4][$];
  int pop_at [4];
  int last_taken [4];
  int drops [4];
  int launched_positions;
  int realign_rose;
  int flushed_shown;
  bit failed;

  function automatic logic [9:0] tag_of(input int position);
    int symbol;
    symbol = position < 0 ? 15 : (position / 6) % 16;
    return {4'(symbol), position % 6 == 0 ? 1'b1 : 1'b0, 5'(position < 0 ? 9 : position % 4)};
  endfunction

  task automatic complain(input string message);
    if (!failed)
      $display("BENCH FAIL: %s", message);
    failed = 1'b1;
  endtask

  always @(posedge clk) begin
    logic [3:0] taken;
    taken = launch_valid;
    if (part == 3 && rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (taken[n]) begin
          if (queue[n].size() == 0 || !model_valid[n])
            complain($sformatf("cycle %0d: launch or drop to node %0d, which shows no head", cycle, n));
          else if (cycle < last_taken[n] + 3)
            complain($sformatf("cycle %0d: node %0d's head used %0d cycles after its last launch or drop", cycle, n,
                               cycle - last_taken[n]));
          last_taken[n] = cycle;
          pop_at[n] = cycle + LAG[n];
          if (launch_drop[n])
            drops[n]++;
        end
      end

      // a launch takes the same RE from all four nodes, in stream order
      if (taken != 4'h0 && launch_drop == 4'h0) begin
        if (taken != 4'hF)
          complain($sformatf("cycle %0d: launch to nodes %b only", cycle, taken));
        for (int n = 0; n < 4; n++) begin
          if (queue[n].size() != 0 && int'($signed(queue[n][0][15:0])) != launched_positions)
            complain($sformatf("cycle %0d: node %0d launched position %0d, expected %0d", cycle, n,
                               int'($signed(queue[n][0][15:0])), launched_positions));
        end
        if (launched_positions == FLUSHED_AT && realign_rose < 0 && flushed_shown < 0)
          complain("test setup: the flushed head was never shown");
        launched_positions++;
      end

      for (int n = 0; n < 4; n++) begin
        if (pop_at[n] == cycle) begin
          void'(queue[n].pop_front());
          pop_at[n] = -1;
        end
      end

      // REALIGN may rise only once node 2 has shown its flushed head behind the first launch
      if (status_realign && realign_rose < 0) begin
        realign_rose = cycle;
        if (flushed_shown < 0)
          complain($sformatf("cycle %0d: status_realign set after %0d launches, before any disturbance", cycle,
                             launched_positions));
        else
          $display("status_realign set in cycle %0d, %0d cycles after node 2 showed its flushed head", cycle,
                   cycle - flushed_shown);
      end
      if (!status_realign && realign_rose >= 0)
        complain($sformatf("cycle %0d: status_realign fell without a reset", cycle));
      if (flushed_shown < 0 && model_valid[2] && model_flushed[2] && queue[2].size() != 0
          && int'($signed(queue[2][0][15:0])) == FLUSHED_AT)
        flushed_shown = cycle;
      if (flushed_shown >= 0 && realign_rose < 0 && cycle > flushed_shown + REALIGN_CYCLES)
        complain($sformatf("status_realign still clear %0d cycles after node 2 showed its flushed head", REALIGN_CYCLES));
    end
    for (int n = 0; n < 4; n++) begin
      model_valid[n] <= part == 3 && queue[n].size() != 0;
      model_tuser[n] <= queue[n].size() != 0 ? queue[n][0][25:16] : 10'h0;
      model_flushed[n] <= queue[n].size() != 0 ? queue[n][0][26] : 1'b0;
    end
  end

  initial begin
    part = 1;
    failed = 1'b0;
    cycle = 0;
    launches = 0;
    used = '0;
    slot_free_valid = 1'b0;
    slot_free_index = '0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $display("%0d launches into %0d slots in %0d cycles", launches, $countones(used), RUN_CYCLES);
    if (launches < RUN_CYCLES / RE_INTERVAL - 4)
      complain($sformatf("the unit launched %0d times", launches));

    // stop the heads and let every slot free before the reset
    part = 2;
    while (free_at.size() != 0)
      @(posedge clk);
    repeat (8) @(posedge clk);
    rst_n = 1'b0;

    // After the reset every node's first RE follows a flush. Node 3 starts a symbol behind, and node 2's
    // start of symbol at FLUSHED_AT follows a flush, in step with the other nodes.
    $display("realignment run: %0d REs, node 3 a symbol behind, node 2 flushed at %0d, heads switching %0d to %0d cycles after a launch",
             POSITIONS, FLUSHED_AT, 1 + LAG[1], 1 + LAG[0]);
    for (int n = 0; n < 4; n++) begin
      queue[n].delete();
      for (int position = n == 3 ? -BEHIND : 0; position < POSITIONS; position++)
        queue[n].push_back({position == (n == 3 ? -BEHIND : 0) || n == 2 && position == FLUSHED_AT ? 1'b1 : 1'b0,
                            tag_of(position), 16'(position)});
      pop_at[n] = -1;
      last_taken[n] = -10;
      drops[n] = 0;
    end
    launched_positions = 0;
    realign_rose = -1;
    flushed_shown = -1;
    repeat (4) @(posedge clk);
    part = 3;
    #0.2;
    rst_n = 1'b1;
    for (int waited = 0; waited < 4000 && launched_positions < POSITIONS; waited++)
      @(posedge clk);
    repeat (10) @(posedge clk);
    $display("realignment run: %0d REs launched, drops per node %0d %0d %0d %0d, status_realign %0b", launched_positions,
             drops[0], drops[1], drops[2], drops[3], status_realign);
    if (launched_positions != POSITIONS)
      complain($sformatf("%0d of %0d REs launched", launched_positions, POSITIONS));
    if (drops[0] != 0 || drops[1] != 0 || drops[2] != 0 || drops[3] != BEHIND)
      complain("the first realignment must drop node 3's older symbol and nothing else");
    if (realign_rose < 0)
      complain("status_realign never set by node 2's flushed head after the first launch");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
