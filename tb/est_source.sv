// Channel-estimate source
`timescale 1ns/1ps

module est_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic [4:0]   tuser,
  input  int           gap_percent
);

  // Queue entry: [133] tlast, [132:128] group, [127:0] data
  logic [133:0] beats [$];
  int accepted;
  int flushes;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
    accepted = 0;
    flushes = 0;
  end

  task automatic push(input logic last, input logic [4:0] group, input logic [127:0] data);
    beats.push_back({last, group, data});
  endtask

  // Present the first queued beat at once. Call it only between clock edges.
  task automatic offer_now();
    if (!tvalid && beats.size() > 0) begin
      tvalid = 1'b1;
      tdata = beats[0][127:0];
      tuser = beats[0][132:128];
      tlast = beats[0][133];
    end
  endtask

  function automatic int pending();
    return beats.size();
  endfunction

  // A core reset drops the stream; the test sends it again.
  always @(posedge clk) begin
    logic taken;
    if (!rst_n) begin
      if (beats.size() > 0)
        flushes <= flushes + 1;
      beats.delete();
      tvalid <= 1'b0;
    end else begin
      taken = tvalid && tready;
      if (taken && beats.size() > 0) begin
        void'(beats.pop_front());
        accepted <= accepted + 1;
      end
      if (!tvalid || taken) begin
        if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
          tvalid <= 1'b1;
          tdata <= beats[0][127:0];
          tuser <= beats[0][132:128];
          tlast <= beats[0][133];
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
