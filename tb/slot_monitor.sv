// Residual slot monitor
`timescale 1ns/1ps

module slot_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       launch_valid,
  input  logic       launch_drop,
  input  logic [3:0] launch_slot,
  input  logic       chain_in_valid,
  input  logic [1:0] chain_in_kind,
  input  logic [3:0] chain_in_slot,
  input  logic       chain_out_valid,
  input  logic [1:0] chain_out_kind,
  input  logic [3:0] chain_out_slot
);

  localparam int SLOTS = 16;
  localparam int FREE = -1;

  // tokens of the slot's RE that have left this node, FREE when no RE holds the slot
  int passed [SLOTS];

  initial begin
    foreach (passed[s])
      passed[s] = FREE;
  end

  // A slot is held from its launch until token 7 of its RE has left node3 for the top. Token 7 leaves
  // this node no later than it leaves node3, so a launch into a slot whose eight tokens have not all
  // left this node reuses a held slot.
  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (passed[s])
        passed[s] = FREE;
    end else begin
      if (launch_valid && !launch_drop && passed[launch_slot] != FREE)
        $error("launch into slot %0d while it is held, %0d of its RE's tokens past this node", launch_slot,
               passed[launch_slot]);

      // check tokens belong to held slots, first token first
      if (chain_in_valid && chain_in_kind < 2'd2 && passed[chain_in_slot] == FREE)
        $error("token of kind %0d for slot %0d, which holds no RE", chain_in_kind, chain_in_slot);
      if (chain_out_valid && chain_out_kind < 2'd2 && passed[chain_out_slot] != FREE) begin
        if ((chain_out_kind == 2'd0) != (passed[chain_out_slot] == 0))
          $error("token of kind %0d leaves for slot %0d after %0d of its tokens", chain_out_kind, chain_out_slot,
                 passed[chain_out_slot]);
        passed[chain_out_slot] = passed[chain_out_slot] == 7 ? FREE : passed[chain_out_slot] + 1;
      end

      if (launch_valid && !launch_drop)
        passed[launch_slot] = 0;
    end
  end

endmodule

bind sic_node slot_monitor u_slot_monitor (
  .clk(clk_core),
  .rst_n(rst_core_n),
  .launch_valid(launch_valid),
  .launch_drop(launch_drop),
  .launch_slot(launch_slot),
  .chain_in_valid(chain_in_valid),
  .chain_in_kind(chain_in_kind),
  .chain_in_slot(chain_in_slot),
  .chain_out_valid(chain_out_valid),
  .chain_out_kind(chain_out_kind),
  .chain_out_slot(chain_out_slot)
);
