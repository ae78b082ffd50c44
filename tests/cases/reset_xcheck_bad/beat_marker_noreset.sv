// Beat marker with an unreset valid
module beat_marker_noreset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic in_valid,
  output logic out_valid
);

  logic [1:0] count_q;

  // reset the count only
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_q <= 2'd0;
    end else if (in_valid) begin
      count_q <= count_q + 2'd1;
    end
  end

  // the valid keeps its power-up value until the first beat
  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      out_valid <= count_q == 2'd3;
    end
  end

endmodule
