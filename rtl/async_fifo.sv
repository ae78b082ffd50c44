// Asynchronous FIFO with Gray pointers
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                         scan_en,

  // write side
  input  logic                         wr_clk,
  input  logic                         wr_rst_n,
  input  logic                         wr_valid,
  input  logic [WIDTH-1:0]             wr_data,
  output logic                         wr_full,
  output logic [$clog2(DEPTH):0]       wr_level,

  // read side
  input  logic                         rd_clk,
  input  logic                         rd_rst_n,
  input  logic                         rd_ready,
  output logic                         rd_valid,
  output logic [WIDTH-1:0]             rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [PTR_W-1:0] write_bin_q;
  logic [PTR_W-1:0] write_gray_q;
  logic [PTR_W-1:0] read_bin_q;
  logic [PTR_W-1:0] read_gray_q;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] read_bin_synced;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] read_bin_next;
  logic             write_enable;
  logic             read_enable;
  logic [WIDTH-1:0] storage [DEPTH];

  // check the geometry
  if (DEPTH != (1 << ADDR_W) || DEPTH < 4) begin : g_depth_check
    $error("async_fifo DEPTH must be a power of two of at least 4");
  end

  // advance the write pointer
  assign write_enable = wr_valid & wr_rst_n;
  assign write_bin_next = write_bin_q + PTR_W'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // store the entries behind per-entry clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (write_enable && write_bin_q[ADDR_W-1:0] == ADDR_W'(entry)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_data;
    end

    assign storage[entry] = entry_q;
  end

  // bring the read pointer over
  sync_cell #(.WIDTH(PTR_W)) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray_q),
    .q   (read_gray_synced)
  );

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_read_binary
    assign read_bin_synced[bit_index] = ^read_gray_synced[PTR_W-1:bit_index];
  end

  // report fill on the write side
  assign wr_full = !wr_rst_n
                 || write_gray_q == {~read_gray_synced[PTR_W-1:PTR_W-2], read_gray_synced[PTR_W-3:0]};
  assign wr_level = wr_rst_n ? write_bin_q - read_bin_synced : PTR_W'(DEPTH);

  // bring the write pointer over
  sync_cell #(.WIDTH(PTR_W)) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray_q),
    .q   (write_gray_synced)
  );

  // advance the read pointer
  assign rd_valid = rd_rst_n && read_gray_q != write_gray_synced;
  assign read_enable = rd_valid & rd_ready;
  assign read_bin_next = read_bin_q + PTR_W'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else if (read_enable) begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign rd_data = storage[read_bin_q[ADDR_W-1:0]];

  // catch overflow
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_valid) begin
        write_not_full : assert (!wr_full);
      end
    end
  end

endmodule
