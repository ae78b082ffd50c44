// Node estimate port
module node_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,

  // estimate port
  input  logic         est_valid,
  input  logic [7:0]   est_addr,
  input  logic [127:0] est_data,
  output logic         est_ready,

  // channel-store write
  output logic         store_valid,
  output logic [7:0]   store_addr,
  output logic [127:0] store_data,
  input  logic         store_ready
);

  logic         beat_valid_q;
  logic [7:0]   beat_addr_q;
  logic [127:0] beat_data_q;
  logic         held_q;
  logic         held_next;
  logic         hold_clk;
  logic         ready_q;

  // register the estimate port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= est_valid;
    end
    beat_addr_q <= est_addr;
    beat_data_q <= est_data;
  end

  // hold the beat until the channel store is free
  assign held_next = beat_valid_q | (held_q & !store_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_next;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_valid_q | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    store_addr <= beat_addr_q;
    store_data <= beat_data_q;
  end

  assign store_valid = held_q;

  // offer the port only when nothing is held or arriving
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid & !est_valid & !held_next;
    end
  end

  assign est_ready = ready_q & rst_n;

  // check the one-beat protocol
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (beat_valid_q) begin
        hold_not_overrun : assert (!held_q || store_ready);
      end
    end
  end

endmodule
