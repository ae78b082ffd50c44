// Estimate intake and distribution
module top_est
  import sic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // estimate stream
  input  logic [127:0] est_tdata,
  input  logic         est_tvalid,
  output logic         est_tready,
  input  logic         est_tlast,
  input  logic [4:0]   est_tuser,

  // configuration
  input  logic         cfg_valid,

  // node estimate ports
  input  logic [3:0]   node_est_ready,
  output logic [3:0]   node_est_valid,
  output logic [7:0]   node_est_addr,
  output logic [127:0] node_est_data,

  // Gram formers
  output logic         gram_start,
  output logic [4:0]   gram_group,
  input  logic [3:0]   node_gram_done,

  // group handling
  output logic         invalidate_valid,
  output logic [4:0]   invalidate_group,
  output logic [4:0]   query_group,
  input  logic         group_in_flight,
  output logic         order_start,
  output logic [4:0]   order_group,
  input  logic         order_done,

  // status
  output logic         status_est_frame
);

  localparam int BEAT_SPACING = 5;
  localparam int DRAIN_DELAY = 4;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    OFFER,
    CHECK,
    SEND,
    SETTLE,
    GRAM,
    ORDER
  } state_t;

  state_t       state;
  logic [4:0]   group;
  logic [4:0]   beat;
  logic [2:0]   drain_count;
  logic [2:0]   spacing_count;
  logic [3:0]   done_seen;
  logic [3:0]   est_valid_q;
  logic         gram_start_q;

  // pin registers
  logic         waiting_valid;
  logic [4:0]   waiting_group;
  logic         ready_q;
  logic         beat_taken;
  logic         beat_last;
  logic [3:0]   node_ready;
  logic [3:0]   node_done;
  logic         beat_enable;
  logic         beat_clock;

  // Register the stream and the node flags at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      beat_taken <= 1'b0;
      node_ready <= 4'd0;
      node_done <= 4'd0;
    end else begin
      waiting_valid <= est_tvalid;
      beat_taken <= est_tvalid && est_tready;
      node_ready <= node_est_ready;
      node_done <= node_gram_done;
    end
  end

  always_ff @(posedge clk) begin
    waiting_group <= est_tuser;
    if (est_tready) begin
      beat_last <= est_tlast;
    end
  end

  // Hold the beat in a clock-gated bank that drives all four nodes
  assign beat_enable = ready_q || !rst_n;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .clk_gated   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    node_est_data <= est_tdata;
  end

  assign est_tready = ready_q && rst_n;
  assign node_est_valid = est_valid_q & {4{rst_n}};
  assign gram_start = gram_start_q && rst_n;
  assign query_group = group;

  // Step through the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 5'd0;
      beat <= 5'd0;
      drain_count <= 3'd0;
      spacing_count <= 3'd0;
      done_seen <= 4'd0;
      ready_q <= 1'b0;
      est_valid_q <= 4'd0;
      node_est_addr <= 8'd0;
      gram_start_q <= 1'b0;
      gram_group <= 5'd0;
      invalidate_valid <= 1'b0;
      invalidate_group <= 5'd0;
      order_start <= 1'b0;
      order_group <= 5'd0;
      status_est_frame <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      est_valid_q <= 4'd0;
      gram_start_q <= 1'b0;
      invalidate_valid <= 1'b0;
      order_start <= 1'b0;
      if (spacing_count != 3'd0) begin
        spacing_count <= spacing_count - 3'd1;
      end

      // Block another group's launches as soon as its update waits behind this one, whose last
      // beat is taken once SEND holds beat 31. A waiting update of this group leaves it valid
      // until its own first beat is taken.
      if ((state == SEND && beat == 5'd31 || state == SETTLE || state == GRAM || state == ORDER)
          && waiting_valid && waiting_group != group) begin
        invalidate_valid <= 1'b1;
        invalidate_group <= waiting_group;
      end

      case (state)
        IDLE: begin
          if (waiting_valid) begin
            group <= waiting_group;
            invalidate_valid <= 1'b1;
            invalidate_group <= waiting_group;
            drain_count <= 3'(DRAIN_DELAY);
            beat <= 5'd0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count != 3'd0) begin
            drain_count <= drain_count - 3'd1;
          end else if (!group_in_flight && cfg_valid && node_ready == 4'hF) begin
            ready_q <= 1'b1;
            state <= OFFER;
          end
        end

        // The beat, if any, is taken at the end of this cycle
        OFFER: begin
          state <= CHECK;
        end

        CHECK: begin
          if (beat_taken) begin
            state <= SEND;
          end else begin
            ready_q <= 1'b1;
            state <= OFFER;
          end
        end

        SEND: begin
          if (spacing_count == 3'd0 && node_ready[beat[4:3]]) begin
            est_valid_q[beat[4:3]] <= 1'b1;
            node_est_addr <= {group, beat[2:0]};
            spacing_count <= 3'(BEAT_SPACING - 1);
            beat <= beat + 5'd1;
            if (beat_last != (beat == 5'd31)) begin
              status_est_frame <= 1'b1;
            end
            if (beat == 5'd31) begin
              state <= SETTLE;
            end else begin
              ready_q <= 1'b1;
              state <= OFFER;
            end
          end
        end

        SETTLE: begin
          if (spacing_count == 3'd0 && node_ready == 4'hF) begin
            gram_start_q <= 1'b1;
            gram_group <= group;
            done_seen <= 4'd0;
            state <= GRAM;
          end
        end

        GRAM: begin
          done_seen <= done_seen | node_done;
          if ((done_seen | node_done) == 4'hF) begin
            order_start <= 1'b1;
            order_group <= group;
            state <= ORDER;
          end
        end

        ORDER: begin
          if (order_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
