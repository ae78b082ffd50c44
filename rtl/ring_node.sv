// Configuration ring node
module ring_node #(
  parameter logic [15:0] ID       = 16'h0000,
  parameter logic [15:0] RW_RESET = 16'h0000,
  parameter logic [15:0] RW_MASK  = 16'hffff
) (
  // ring side
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] status_core,
  output logic [15:0] cfg_value,
  output logic        cfg_valid
);

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_RW = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;

  localparam logic [4:0] HOP_BITS = 5'd3;
  localparam logic [4:0] WRITE_BIT = 5'd3;
  localparam logic [4:0] ADDRESS_LAST_BIT = 5'd7;
  localparam logic [4:0] DATA_FIRST_BIT = 5'd8;
  localparam logic [4:0] DATA_LAST_BIT = 5'd23;
  localparam logic [4:0] FRAME_BITS = 5'd24;

  localparam int REQUEST_DELAY_W = 5;

  logic                       ring_rst_n;
  logic                       request_ring;
  logic [15:0]                status_ring;
  logic                       toggle_core;
  logic                       ring_ready_core;

  logic [4:0]                 bit_q;
  logic                       borrow_q;
  logic                       write_q;
  logic [3:0]                 address_q;
  logic [15:0]                shift_q;
  logic [15:0]                rw_q;
  logic                       toggle_q;
  logic                       request_seen_q;
  logic                       request_pending_q;
  logic                       data_out_q;
  logic                       frame_out_q;

  logic                       borrow;
  logic                       hop_bit;
  logic                       read_bit;
  logic                       write_done;
  logic                       answer;
  logic [15:0]                read_word;
  logic                       data_next;

  logic                       toggle_seen_q;
  logic                       ring_ready_seen_q;
  logic                       copy;
  logic [15:0]                cfg_value_q;
  logic                       cfg_valid_q;
  logic [REQUEST_DELAY_W-1:0] request_delay_q;
  logic                       request_core_q;
  logic                       unused_scan_en;

  // Leave scan_en unused because no bank here is wide enough to clock gate
  assign unused_scan_en = scan_en;

  // Synchronise the ring reset
  reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_rst_n)
  );

  // Bring the core request and status into the ring domain
  sync_cell u_request_sync (
    .clk (clk_ring),
    .d   (request_core_q),
    .q   (request_ring)
  );

  sync_cell #(
    .WIDTH (16)
  ) u_status_sync (
    .clk (clk_ring),
    .d   (status_core),
    .q   (status_ring)
  );

  // Count the bits of the frame
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n || !ring_in_frame) begin
      bit_q <= '0;
    end else if (bit_q != FRAME_BITS) begin
      bit_q <= bit_q + 5'd1;
    end
  end

  // Decrement the hop address serially. The borrow out of bit 2 marks hop address 0.
  assign borrow = (bit_q == '0) | borrow_q;
  assign hop_bit = ring_in_frame & (bit_q < HOP_BITS);

  always_ff @(posedge clk_ring) begin
    if (hop_bit) begin
      borrow_q <= borrow & ~ring_in_data;
    end
  end

  // Capture the command fields
  always_ff @(posedge clk_ring) begin
    if (ring_in_frame && bit_q == WRITE_BIT) begin
      write_q <= ring_in_data;
    end
    if (ring_in_frame && bit_q > WRITE_BIT && bit_q <= ADDRESS_LAST_BIT) begin
      address_q <= {ring_in_data, address_q[3:1]};
    end
  end

  // Select the register to read
  always_comb begin
    case (address_q)
      REG_ID:     read_word = ID;
      REG_RW:     read_word = rw_q;
      REG_STATUS: read_word = status_ring;
      default:    read_word = '0;
    endcase
  end

  // Shift the read word out and the write data in
  always_ff @(posedge clk_ring) begin
    if (bit_q == DATA_FIRST_BIT) begin
      shift_q <= {ring_in_data, read_word[15:1]};
    end else begin
      shift_q <= {ring_in_data, shift_q[15:1]};
    end
  end

  // Replace the data bits of an addressed read
  assign read_bit = ring_in_frame & borrow_q & ~write_q & (bit_q >= DATA_FIRST_BIT) & (bit_q <= DATA_LAST_BIT);

  always_comb begin
    data_next = ring_in_data;
    if (hop_bit) begin
      data_next = ring_in_data ^ borrow;
    end else if (read_bit) begin
      data_next = (bit_q == DATA_FIRST_BIT) ? read_word[0] : shift_q[0];
    end
  end

  // Write the register when bit 23 of an addressed write arrives
  assign write_done = ring_in_frame & borrow_q & write_q & (bit_q == DATA_LAST_BIT) & (address_q == REG_RW);

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      rw_q <= RW_RESET & RW_MASK;
    end else if (write_done) begin
      rw_q <= {ring_in_data, shift_q[15:1]} & RW_MASK;
    end
  end

  // Hold every change of the core request until a gap between frames. Two changes
  // inside one frame must still give an answer after the later one.
  assign answer = request_pending_q & ~ring_in_frame;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      request_seen_q <= 1'b0;
      request_pending_q <= 1'b0;
    end else begin
      request_seen_q <= request_ring;
      if (request_ring != request_seen_q) begin
        request_pending_q <= 1'b1;
      end else if (answer) begin
        request_pending_q <= 1'b0;
      end
    end
  end

  // Toggle after a write and in answer to a request. The register then stays
  // stable for at least one frame, long enough for the core to copy it.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      toggle_q <= 1'b0;
    end else if (write_done || answer) begin
      toggle_q <= ~toggle_q;
    end
  end

  // Register the ring outputs
  always_ff @(posedge clk_ring) begin
    data_out_q <= data_next;
    frame_out_q <= ring_in_frame;
  end

  assign ring_out_data = data_out_q;
  assign ring_out_frame = frame_out_q & ring_rst_n;

  // Bring the toggle and the ring reset status into the core domain
  sync_cell u_toggle_sync (
    .clk (clk_core),
    .d   (toggle_q),
    .q   (toggle_core)
  );

  sync_cell u_ring_ready_sync (
    .clk (clk_core),
    .d   (ring_rst_n),
    .q   (ring_ready_core)
  );

  // Keep the edge detectors out of the core reset so that a core reset alone
  // never looks like a toggle or a ring reset release.
  always_ff @(posedge clk_core) begin
    toggle_seen_q <= toggle_core;
    ring_ready_seen_q <= ring_ready_core;
  end

  assign copy = rst_core_n & ((toggle_core ^ toggle_seen_q) | (ring_ready_core & ~ring_ready_seen_q));

  // Copy the register. It is quasi-static in the ring domain while the toggle crosses.
  always_ff @(posedge clk_core) begin
    if (copy) begin
      cfg_value_q <= rw_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_valid_q <= 1'b0;
    end else if (copy) begin
      cfg_valid_q <= 1'b1;
    end
  end

  assign cfg_value = cfg_value_q & RW_MASK;
  assign cfg_valid = cfg_valid_q & rst_core_n;

  // Request a copy after each core reset. The request is held low for 32 core
  // cycles first so that the ring sees the change even after a short reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_delay_q <= '0;
      request_core_q <= 1'b0;
    end else if (!request_core_q) begin
      request_delay_q <= request_delay_q + 1'b1;
      request_core_q <= &request_delay_q;
    end
  end

endmodule
