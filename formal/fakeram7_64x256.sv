// Staging SRAM stand-in for the proof, with no storage and a read port tied low.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = '0;

endmodule
