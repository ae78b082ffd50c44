// Resource element launch control
module top_launch
  import sic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // node heads
  input  logic [3:0]       head_valid,
  input  logic [3:0][9:0]  head_tuser,
  input  logic [3:0]       head_flushed,

  // node launch ports
  output logic [3:0]       launch_valid,
  output logic [3:0]       launch_drop,
  output logic [3:0]       launch_slot,
  output logic [4:0]       launch_group,
  output logic [23:0]      launch_order,

  // group state
  input  logic [31:0]      group_valid,

  // order table read
  output logic             table_read,
  output logic [7:0]       table_address,
  input  logic             table_grant,
  input  logic [23:0]      table_order,

  // resources
  input  logic             slot_free_valid,
  input  logic [3:0]       slot_free_index,
  input  logic             soft_room,
  input  logic             first_room,

  // launch event, in the cycle the nodes see the launch
  output logic             event_valid,
  output logic             event_sos,

  // status
  output logic             status_realign
);

  localparam int SETTLE_CYCLES = 4;
  localparam int CREDIT_FULL = RE_INTERVAL - 1;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ARMED
  } state_t;

  state_t          state;

  // head view
  logic [3:0]      view_valid;
  logic [3:0][9:0] view_tuser;
  logic [39:0]     view_tuser_flat;
  logic [3:0]      view_flushed;
  logic [3:0][2:0] settle;
  logic [3:0]      usable;

  // alignment
  logic            realign;
  logic            launched;
  logic [3:0]      flush_ignore;
  logic            all_usable;
  logic            tags_equal;
  logic            groups_equal;
  logic            any_flushed;
  logic [3:0]      candidate;
  logic [3:0]      newest;
  logic [3:0]      target_symbol;
  logic [3:0]      drop;
  logic [4:0]      group;

  // resources
  logic            soft_room_q;
  logic            first_room_q;
  logic [15:0]     slot_free;
  logic [3:0]      lowest_free;
  logic [3:0]      credit;
  logic            launch_ready;
  logic            fire;

  // launch registers
  logic [3:0]      launch_valid_q;
  logic [23:0]     armed_order;

  // Register the heads next to the node ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_valid <= 4'd0;
    end else begin
      view_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    view_tuser <= head_tuser;
    view_flushed <= head_flushed;
  end

  assign view_tuser_flat = view_tuser;

  // Register the room flags of the far units. A launch shows in them three cycles after it
  // fires and the next one comes 16 cycles later at the earliest, so the added cycle is safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_room_q <= 1'b1;
      first_room_q <= 1'b1;
    end else begin
      soft_room_q <= soft_room;
      first_room_q <= first_room;
    end
  end

  // Compare the four heads
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      usable[n] = view_valid[n] && settle[n] == 3'd0;
    end
    all_usable = usable == 4'hF;
    tags_equal = view_tuser[0] == view_tuser[1]
              && view_tuser[0] == view_tuser[2]
              && view_tuser[0] == view_tuser[3];
    groups_equal = view_tuser[0][4:0] == view_tuser[1][4:0]
                && view_tuser[0][4:0] == view_tuser[2][4:0]
                && view_tuser[0][4:0] == view_tuser[3][4:0];
    any_flushed = |(view_flushed & ~flush_ignore);
    group = view_tuser[0][4:0];
  end

  // Pick the newest start-of-symbol head as the realignment target
  always_comb begin
    for (int i = 0; i < NODES; i++) begin
      candidate[i] = usable[i] && view_tuser_flat[10*i+5];
    end
    for (int i = 0; i < NODES; i++) begin
      newest[i] = candidate[i];
      for (int j = 0; j < NODES; j++) begin
        if (candidate[j] && ((view_tuser_flat[10*i+6 +: 4] - view_tuser_flat[10*j+6 +: 4]) >= 4'd8)) begin
          newest[i] = 1'b0;
        end
      end
    end
    // With no head 0..7 ahead of all others, the lowest node's symbol is kept and the rest catch up
    target_symbol = 4'd0;
    for (int i = NODES - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        target_symbol = view_tuser_flat[10*i+6 +: 4];
      end
    end
    for (int i = NODES - 1; i >= 0; i--) begin
      if (newest[i]) begin
        target_symbol = view_tuser_flat[10*i+6 +: 4];
      end
    end
    for (int n = 0; n < NODES; n++) begin
      drop[n] = usable[n] && (!view_tuser_flat[10*n+5] || view_tuser_flat[10*n+6 +: 4] != target_symbol);
    end
  end

  // Find the lowest free residual slot
  always_comb begin
    lowest_free = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        lowest_free = 4'(s);
      end
    end
  end

  // Check everything but the matched-filter credit
  assign launch_ready = !realign
                     && all_usable
                     && tags_equal
                     && !any_flushed
                     && group_valid[group]
                     && slot_free != 16'd0
                     && soft_room_q
                     && first_room_q;

  // Read the group's order ahead of the launch and hold it until the credit is full.
  // The slicer's reads take the table first, so the read may need several tries.
  assign table_read = state == IDLE && launch_ready;
  assign table_address = {group, 3'd0};
  assign fire = state == ARMED && launch_ready && credit == 4'(CREDIT_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      realign <= 1'b0;
      flush_ignore <= 4'd0;
      status_realign <= 1'b0;
      settle <= '0;
      slot_free <= 16'hFFFF;
      credit <= 4'(CREDIT_FULL);
      launch_valid_q <= 4'd0;
      launch_drop <= 4'd0;
      event_valid <= 1'b0;
    end else begin
      launch_valid_q <= 4'd0;
      event_valid <= 1'b0;
      for (int n = 0; n < NODES; n++) begin
        if (settle[n] != 3'd0) begin
          settle[n] <= settle[n] - 3'd1;
        end
      end
      if (credit != 4'(CREDIT_FULL)) begin
        credit <= credit + 4'd1;
      end
      if (slot_free_valid) begin
        slot_free[slot_free_index] <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (realign) begin
            if (drop == 4'd0 && all_usable) begin
              if (groups_equal) begin
                realign <= 1'b0;
                flush_ignore <= 4'hF;
              end else begin
                launch_valid_q <= 4'hF;
                launch_drop <= 4'hF;
                settle <= {NODES{3'(SETTLE_CYCLES)}};
              end
            end else begin
              launch_valid_q <= drop;
              launch_drop <= 4'hF;
              for (int n = 0; n < NODES; n++) begin
                if (drop[n]) begin
                  settle[n] <= 3'(SETTLE_CYCLES);
                end
              end
            end
          end else if (all_usable && (!tags_equal || any_flushed)) begin
            realign <= 1'b1;
            if (launched) begin
              status_realign <= 1'b1;
            end
          end else if (table_read && table_grant) begin
            state <= READ;
          end
        end

        READ: begin
          if (launch_ready) begin
            state <= ARMED;
          end else begin
            state <= IDLE;
          end
        end

        ARMED: begin
          if (!launch_ready) begin
            state <= IDLE;
          end else if (fire) begin
            state <= IDLE;
            launch_valid_q <= 4'hF;
            launch_drop <= 4'd0;
            event_valid <= 1'b1;
            settle <= {NODES{3'(SETTLE_CYCLES)}};
            slot_free[lowest_free] <= 1'b0;
            credit <= 4'd0;
            flush_ignore <= 4'd0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Note the first launch after a core reset, because the realignment that leads to it is
  // expected and does not set REALIGN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
    end else if (fire) begin
      launched <= 1'b1;
    end
  end

  // Launch fields, shared by the four nodes
  always_ff @(posedge clk) begin
    if (state == READ) begin
      armed_order <= table_order;
    end
    if (fire) begin
      launch_slot <= lowest_free;
      launch_group <= group;
      launch_order <= armed_order;
      event_sos <= view_tuser[0][5];
    end
  end

  assign launch_valid = launch_valid_q & {4{rst_n}};

  // Check slot occupancy here, because no slot number reaches a port of the block (design
  // review, item S2). The check stays out of synthesis: the top's read keeps the logic of an
  // assertion's condition even after chformal -remove, which changed the mapped unit.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (fire) begin
        launch_into_free_slot : assert (slot_free[lowest_free]);
      end
      if (slot_free_valid) begin
        free_a_busy_slot : assert (!slot_free[slot_free_index]);
      end
    end
  end
`endif

endmodule
