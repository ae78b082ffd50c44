// Scan test block
module scan_demo (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        load,
  input  logic [7:0]  data_in,
  output logic [15:0] data_out,
  output logic [5:0]  ring_out,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_clk;
  logic        ring_clk;
  logic        bank_clk;
  logic [31:0] bank_q;
  logic [15:0] sum_q;
  logic [11:0] ring_q;

  // select the scan clock on both roots in test mode
  clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_func (clk_ring),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (ring_clk)
  );

  // gate the bank on load
  clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (bank_clk)
  );

  // shift data into the bank
  always_ff @(posedge bank_clk) begin
    bank_q <= {bank_q[23:0], data_in};
  end

  // add the bank's halves
  always_ff @(posedge core_clk) begin
    sum_q <= bank_q[31:16] + bank_q[15:0];
  end

  // count on the ring clock
  always_ff @(posedge ring_clk) begin
    ring_q <= ring_q + {4'd0, data_in};
  end

  assign data_out = sum_q;
  assign ring_out = ring_q[11:6];
  assign scan_out = '0;

endmodule
