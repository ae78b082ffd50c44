// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage1_q;
  logic stage2_qn;
  logic stage2_q;

  // Clear both flops asynchronously. The flops only have QN, so the low state
  // (QN high) is inverted between and after the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  INVx1_ASAP7_75t_R u_stage1_inv (
    .A (stage1_qn),
    .Y (stage1_q)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  INVx1_ASAP7_75t_R u_stage2_inv (
    .A (stage2_qn),
    .Y (stage2_q)
  );

  // Hold the reset released in scan mode
  OR2x2_ASAP7_75t_R u_scan_or (
    .A (stage2_q),
    .B (scan_mode),
    .Y (rst_n)
  );

endmodule
