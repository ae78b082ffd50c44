// Front-end sample source
`timescale 1ns/1ps

module fe_source (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic [9:0]  tuser,
  input  int          gap_percent,
  input  int          stop_at,
  input  real         pace_ns
);

  // Queue entry: [63:48] stream position, [47:46] beat, [42] tlast, [41:32] tuser, [31:0] tdata
  logic [63:0] beats [$];
  int accepted;
  real re_offered_ns;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = '0;
    accepted = 0;
    re_offered_ns = -1.0e9;
  end

  task automatic push(input int position, input int beat, input logic last, input logic [9:0] user, input logic [31:0] data);
    beats.push_back({position[15:0], beat[1:0], 3'b000, last, user, data});
  endtask

  // drop everything, used only while the port is in reset
  task automatic clear();
    beats.delete();
    tvalid <= 1'b0;
  endtask

  function automatic int pending();
    return beats.size();
  endfunction

  // position of the first queued RE that starts with a start-of-symbol beat
  function automatic int next_sos(input int none);
    foreach (beats[i]) begin
      if (beats[i][47:46] == 2'd0 && beats[i][37])
        return int'(beats[i][63:48]);
    end
    return none;
  endfunction

  function automatic int front_index();
    if (beats.size() == 0)
      return -1;
    return int'(beats[0][63:48]) * 4 + int'(beats[0][47:46]);
  endfunction

  function automatic bit may_offer();
    if (beats.size() == 0)
      return 1'b0;
    if (int'(beats[0][63:48]) * 4 + int'(beats[0][47:46]) >= stop_at)
      return 1'b0;
    if (beats[0][47:46] == 2'd0 && $realtime < re_offered_ns + pace_ns)
      return 1'b0;
    return $urandom_range(99) >= gap_percent;
  endfunction

  // hold every offered beat until it is taken
  always @(posedge clk) begin
    logic taken;
    taken = tvalid && tready;
    if (taken && beats.size() > 0) begin
      void'(beats.pop_front());
      accepted <= accepted + 1;
    end
    if (!tvalid || taken) begin
      if (may_offer()) begin
        if (beats[0][47:46] == 2'd0)
          re_offered_ns = $realtime;
        tvalid <= 1'b1;
        tdata <= beats[0][31:0];
        tuser <= beats[0][41:32];
        tlast <= beats[0][42];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
