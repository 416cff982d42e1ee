`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAIN_LENGTH = 0;           // SDFH flops counted in the netlist
  parameter int EXTRA_BITS = 128;
  localparam int SHIFTS = CHAIN_LENGTH + EXTRA_BITS;
  localparam real HALF_PERIOD = 5.0;         // 100 MHz shift clock

  // SDFH has only QN, so each flop inverts the bit it passes on.
  localparam logic PARITY = CHAIN_LENGTH % 2;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_in = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_coef = '0;
  logic [79:0]  in_offset = '0;
  logic [31:0]  in_tmax = '0;
  logic [31:0]  in_tmin = '0;
  wire          scan_out;
  wire          out_valid;
  wire          out_hit;
  wire  [11:0]  out_key;

  sbc_tile dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_coef   (in_coef),
    .in_offset (in_offset),
    .in_tmax   (in_tmax),
    .in_tmin   (in_tmin),
    .out_valid (out_valid),
    .out_hit   (out_hit),
    .out_key   (out_key)
  );

  // PATTERN
  logic        pattern [SHIFTS];
  logic [31:0] lfsr = 32'hace1_2468;

  initial begin
    for (int i = 0; i < SHIFTS; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[i] = lfsr[0];
    end
  end

  // SHIFT
  // scan_out is read while the clock is low, before edge i, where it shows the
  // bit captured at edge i - CHAIN_LENGTH.
  int mismatches = 0;
  int unknowns = 0;
  int compared = 0;

  initial begin
    if (CHAIN_LENGTH < 1) begin
      $display("SCAN FAIL no chain length given");
      $finish;
    end

    #(HALF_PERIOD);
    for (int i = 0; i < SHIFTS; i++) begin
      scan_in = pattern[i];
      #(HALF_PERIOD);

      if (i >= CHAIN_LENGTH) begin
        compared++;
        if ($isunknown(scan_out)) begin
          if (unknowns < 5) $display("UNKNOWN scan_out=%b before edge %0d", scan_out, i);
          unknowns++;
        end else if (scan_out !== (pattern[i - CHAIN_LENGTH] ^ PARITY)) begin
          if (mismatches < 5) $display("MISMATCH before edge %0d: scan_out %b, bit %0d was %b", i, scan_out, i - CHAIN_LENGTH, pattern[i - CHAIN_LENGTH]);
          mismatches++;
        end
      end

      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    if (compared == EXTRA_BITS && mismatches == 0 && unknowns == 0) begin
      $display("SCAN PASS chain_length=%0d parity=%0d shifted=%0d compared=%0d", CHAIN_LENGTH, PARITY, SHIFTS, compared);
    end else begin
      $display("SCAN FAIL chain_length=%0d compared=%0d mismatches=%0d unknown=%0d", CHAIN_LENGTH, compared, mismatches, unknowns);
    end
    $finish;
  end

endmodule
