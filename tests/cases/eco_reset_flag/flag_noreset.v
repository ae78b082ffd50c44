// Flag register on a spare flip-flop that no reset reaches
module eco_flag (clk_core, rst_core_n, in_valid, out_valid);
 input clk_core;
 input rst_core_n;
 input in_valid;
 output out_valid;
 wire valid_d;
 wire valid_qn;
 wire spare_i00_tie;
 wire spare_i01_tie;
 wire flag_d;
 wire flag_qn;
 AND2x2_ASAP7_75t_R u_valid_gate (.A(in_valid), .B(rst_core_n), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R u_valid_reg (.CLK(clk_core), .D(valid_d), .QN(valid_qn));
 INVx1_ASAP7_75t_R u_valid_out (.A(valid_qn), .Y(out_valid));
 TIELOx1_ASAP7_75t_R spare_i00_tielo (.L(spare_i00_tie));
 INVx2_ASAP7_75t_R spare_i00_inv (.A(flag_qn), .Y(flag_d));
 SDFHx1_ASAP7_75t_R spare_i00_sdff (.CLK(clk_core), .D(flag_d), .SE(spare_i00_tie), .SI(spare_i00_tie), .QN(flag_qn));
 TIELOx1_ASAP7_75t_R spare_i01_tielo (.L(spare_i01_tie));
 SDFHx1_ASAP7_75t_R spare_i01_sdff (.CLK(spare_i01_tie), .D(spare_i01_tie), .SE(spare_i01_tie), .SI(spare_i01_tie));
endmodule
