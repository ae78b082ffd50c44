// Odd multiples of a Gram term
module node_multiples (
  input  logic [11:0]      term,
  output logic [7:0][14:0] multiples
);

  logic [14:0] single;
  logic [14:0] double;
  logic [14:0] quad;
  logic [14:0] octo;

  // scale the term
  assign single = {{3{term[11]}}, term};
  assign double = {single[13:0], 1'b0};
  assign quad = {single[12:0], 2'b00};
  assign octo = {single[11:0], 3'b000};

  // entry c holds term * (2c - 7), each with a single carry-propagate add
  assign multiples[0] = single - octo;
  assign multiples[1] = ~single + ~quad + 15'd2;
  assign multiples[2] = single - quad;
  assign multiples[3] = 15'd0 - single;
  assign multiples[4] = single;
  assign multiples[5] = single + double;
  assign multiples[6] = single + quad;
  assign multiples[7] = octo - single;

endmodule
