// Configuration ring master
`timescale 1ns/1ps

module ring_master (
  input  logic clk,
  input  logic rst_n,
  output logic in_data,
  output logic in_frame,
  input  logic out_data,
  input  logic out_frame
);

  int cycle;
  int sent_start [$];
  logic [31:0] received_bits [$];
  int received_length [$];
  int received_start [$];

  logic reset_seen;
  logic [31:0] capture_bits;
  int capture_length;
  int capture_start;

  initial begin
    in_data = 1'b0;
    in_frame = 1'b0;
    cycle = 0;
    reset_seen = 1'b0;
    capture_bits = '0;
    capture_length = 0;
    capture_start = 0;
  end

  // collect returning frames
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
    if (!rst_n) begin
      capture_length <= 0;
    end else if (out_frame) begin
      if (capture_length == 0)
        capture_start <= cycle;
      if (capture_length < 32)
        capture_bits[capture_length] <= out_data;
      capture_length <= capture_length + 1;
    end else if (capture_length != 0) begin
      received_bits.push_back(capture_bits);
      received_length.push_back(capture_length);
      received_start.push_back(capture_start);
      capture_bits <= '0;
      capture_length <= 0;
    end
  end

  function automatic void forget();
    sent_start.delete();
    received_bits.delete();
    received_length.delete();
    received_start.delete();
  endfunction

  // Drive each bit at the falling edge so it is stable at the rising edge. A ring reset cuts the frame
  // once a rising edge has seen it, so the bit in flight is still offered at that edge.
  task automatic send(input logic [31:0] bits, input int length, output bit cut);
    cut = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      if (reset_seen) begin
        in_frame = 1'b0;
        in_data = 1'b0;
        cut = 1'b1;
        return;
      end
      if (i == 0)
        sent_start.push_back(cycle);
      in_frame = 1'b1;
      in_data = bits[i];
    end
    @(negedge clk);
    in_frame = 1'b0;
    in_data = 1'b0;
  endtask

  task automatic receive(input int limit, output logic [31:0] bits, output int length, output int latency, output bit found);
    int waited;
    waited = 0;
    found = 1'b0;
    while (received_bits.size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received_bits.size() == 0)
      return;
    found = 1'b1;
    bits = received_bits.pop_front();
    length = received_length.pop_front();
    latency = received_start.pop_front() - (sent_start.size() > 0 ? sent_start.pop_front() : 0);
  endtask

endmodule
