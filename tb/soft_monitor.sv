// Soft-bit stream monitor
`timescale 1ns/1ps

module soft_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic [31:0]  tdata,
  input  logic         tvalid,
  input  logic         tready,
  input  logic         tlast,
  input  logic [5:0]   tuser,
  output logic         re_valid,
  output logic [319:0] re_data,
  output int           beats,
  output int           errors
);

  logic waiting;
  logic [38:0] held;
  logic [319:0] collected;
  int count;

  initial begin
    re_valid = 1'b0;
    re_data = '0;
    beats = 0;
    errors = 0;
    waiting = 1'b0;
    held = '0;
    collected = '0;
    count = 0;
  end

  task automatic complain(input string message);
    $display("ERROR %0.3f ns soft output: %s", $realtime, message);
    errors <= errors + 1;
  endtask

  // A reset drops the stream, so an RE cut by it is forgotten.
  always @(posedge clk) begin
    re_valid <= 1'b0;
    if (!armed) begin
      waiting <= 1'b0;
      count <= 0;
    end else if (!rst_n) begin
      waiting <= 1'b0;
      count <= 0;
      if (tvalid)
        complain("soft_tvalid high in core reset");
    end else begin
      if ($isunknown({tvalid, tdata, tlast, tuser}))
        complain("unknown value on soft_tvalid, soft_tdata, soft_tlast or soft_tuser");

      // check stability while stalled
      if (waiting && (!tvalid || {tlast, tuser, tdata} != held))
        complain($sformatf("beat changed while stalled: held %h, now valid %b %h", held, tvalid, {tlast, tuser, tdata}));
      waiting <= tvalid && !tready;
      held <= {tlast, tuser, tdata};

      // collect eight beats
      if (tvalid && tready) begin
        beats <= beats + 1;
        if (tlast != (count == 7))
          complain($sformatf("soft_tlast %b on beat %0d of an RE", tlast, count));
        collected[40*count +: 40] = {2'b00, tuser, tdata};
        if (count == 7) begin
          re_valid <= 1'b1;
          re_data <= collected;
          count <= 0;
        end else begin
          count <= count + 1;
        end
      end
    end
  end

endmodule
