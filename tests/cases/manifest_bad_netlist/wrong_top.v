/* Trimmed sic_node netlist */
module sic_node_tie (y);
 output y;

 TIELOx1_ASAP7_75t_R tie (.L(y));
endmodule

module sic_node_core (clk_core,
    rst_core_n,
    ring_in_data,
    ring_out_data,
    scan_out);
 input clk_core;
 input rst_core_n;
 input ring_in_data;
 output ring_out_data;
 output [1:0] scan_out;

 wire _000_;
 wire net1;
 wire \u_ring_node.toggle_q ;
 wire \u_ring_node.odd;name ;

 // capture flop
 DFFHQNx1_ASAP7_75t_R \u_ring_node.toggle_q$_DFF_P_  (.CLK(clk_core),
    .D(_000_),
    .QN(\u_ring_node.toggle_q ));
 INVx1_ASAP7_75t_L _36181_ (.A(\u_ring_node.toggle_q ),
    .Y(net1));
 AND2x2_ASAP7_75t_R _36182_ (.A(ring_in_data),
    .B(rst_core_n),
    .Y(_000_));
 BUFx2_ASAP7_75t_L output1 (.A(net1),
    .Y(\u_ring_node.odd;name ));
 BUFx2_ASAP7_75t_L output2 (.A(\u_ring_node.odd;name ),
    .Y(ring_out_data));
 sic_node_tie spare_tie (.y(scan_out[0]));
 assign scan_out[1] = 1'b0;
endmodule
