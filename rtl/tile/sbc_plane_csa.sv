// Carry-save adder row for the plane multiplier tree.
module sbc_plane_csa (
  input  logic [39:0] a,
  input  logic [39:0] b,
  input  logic [39:0] c,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  logic [39:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry = {majority[38:0], 1'b0};

endmodule
