// Launch unit slot testbench
`timescale 1ns/1ps

module top_launch_tb;
  import sic_pkg::*;

  localparam int HOLD_CYCLES = 224;
  localparam int RUN_CYCLES = 1200;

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

  // Every node always shows a whole RE of group 3, so the unit launches at its full rate
  assign head_valid = 4'hF;
  assign head_tuser = {4{10'h023}};
  assign head_flushed = 4'h0;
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

  initial begin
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
      $display("BENCH FAIL: the unit launched %0d times", launches);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
