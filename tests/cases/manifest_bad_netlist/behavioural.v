module sic_node (clk_core, ring_in_data, ring_out_data);
 input clk_core;
 input ring_in_data;
 output ring_out_data;
 reg ring_out_data;

 always @(posedge clk_core)
   ring_out_data <= ring_in_data;
endmodule
