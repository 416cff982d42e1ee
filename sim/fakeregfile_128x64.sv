// Behavioural model of the 128x64 register file with one read and one write port.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] merged;
  logic        write_hit;

  // BIT-MASKED WRITE
  assign merged = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= merged;
    end
  end

  // REGISTERED READ
  // A read and a write of one address at coincident edges return the new word.
  assign write_hit = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= write_hit ? (memory[raddr_in] & ~wmask_in) | (wdata_in & wmask_in) : memory[raddr_in];
    end
  end

endmodule
