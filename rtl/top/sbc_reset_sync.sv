// Reset synchronizer with asynchronous assertion and synchronous release.
module sbc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_qn;
  logic second_qn;

  // The first flop clears (QN high) and the second sets (QN low) while reset_in_n is low,
  // so second_qn is the active-low reset and no inverter sits between the flops.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (second_qn),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .CLK    (clk)
  );

  // Tester drives reset directly in test mode
  assign reset_out_n = test_mode ? reset_in_n : second_qn;

endmodule
