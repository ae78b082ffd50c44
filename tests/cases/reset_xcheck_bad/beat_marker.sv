// Beat marker
module beat_marker (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic in_valid,
  output logic out_valid
);

  logic [1:0] count_q;

  // mark every fourth beat
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_q <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        count_q <= count_q + 2'd1;
      end
      out_valid <= in_valid && count_q == 2'd3;
    end
  end

endmodule
