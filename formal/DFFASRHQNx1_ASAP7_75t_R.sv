// Behavioural model of the kit's flop with asynchronous reset and set and an inverted output.
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK,
  output logic QN
);

  logic state;
  logic asynchronous_n;

  // The front end maps one asynchronous control per process, so reset and set share it,
  // with reset first. The synchronizer ties one of the two high on each flop.
  assign asynchronous_n = RESETN && SETN;

  always_ff @(posedge CLK or negedge asynchronous_n) begin
    if (!asynchronous_n) begin
      state <= RESETN ? 1'b1 : 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = !state;

endmodule
