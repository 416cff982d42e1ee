`timescale 1ns/10ps

module falcon_sbc_scan_tb;

  localparam int CHAINS = 18;               // 16 core, then mem_clk, then ring_clk
  localparam int EXTRA_BITS = 128;
  localparam int MAX_SHIFTS = 32768;
  localparam real HALF_PERIOD = 5.0;        // 100 MHz on every clock port

  // DUT
  logic         clock = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         scan_mem_in = 1'b0;
  wire          scan_mem_out;
  logic         scan_ring_in = 1'b0;
  wire          scan_ring_out;
  wire          job_ready;
  wire          job_credit_valid;
  wire  [4:0]   job_credit_ray;
  wire          fill_ready;
  wire          pop_ready;
  wire          pop_rsp_valid;
  wire          pop_rsp_hit;
  wire  [4:0]   pop_rsp_count;
  wire  [27:0]  pop_rsp_ref;
  wire  [255:0] pop_rsp_record;
  wire  [31:0]  pop_avail;
  wire          ring_out;
  wire          ring_out_frame;

  // The tester holds both resets inactive and every functional input low.
  falcon_sbc dut (
    .clk              (clock),
    .mem_clk          (clock),
    .rst_n            (rst_n),
    .ring_clk         (clock),
    .ring_rst_n       (ring_rst_n),
    .job_valid        (1'b0),
    .job_ready        (job_ready),
    .job_ray          (5'd0),
    .job_slot         (6'd0),
    .job_ref          (28'd0),
    .job_coef         (256'd0),
    .job_tmin         (32'd0),
    .job_tmax         (32'd0),
    .job_credit_valid (job_credit_valid),
    .job_credit_ray   (job_credit_ray),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_slot        (6'd0),
    .fill_plane       (3'd0),
    .fill_data        (256'd0),
    .pop_valid        (1'b0),
    .pop_ready        (pop_ready),
    .pop_ray          (5'd0),
    .pop_rsp_valid    (pop_rsp_valid),
    .pop_rsp_hit      (pop_rsp_hit),
    .pop_rsp_count    (pop_rsp_count),
    .pop_rsp_ref      (pop_rsp_ref),
    .pop_rsp_record   (pop_rsp_record),
    .pop_avail        (pop_avail),
    .ring_in          (1'b0),
    .ring_in_frame    (1'b0),
    .ring_out         (ring_out),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_mem_in      (scan_mem_in),
    .scan_mem_out     (scan_mem_out),
    .scan_ring_in     (scan_ring_in),
    .scan_ring_out    (scan_ring_out)
  );

  wire [CHAINS-1:0] chain_out = {scan_ring_out, scan_mem_out, scan_out};

  // EXPECTED LENGTHS
  // One decimal length a line, in chain order, taken from the chain description.
  int expected [CHAINS];
  int shifts = 0;
  string lengths_file;

  task automatic read_lengths();
    int file;
    int length;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths= file given");
      $finish;
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", lengths_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length) != 1 || length < 1) begin
        $display("SCAN FAIL %s gives no length for chain %0d", lengths_file, chain);
        $finish;
      end
      expected[chain] = length;
      if (length > shifts) shifts = length;
    end
    $fclose(file);
    shifts += EXTRA_BITS;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      $finish;
    end
  endtask

  function automatic string chain_name(int chain);
    if (chain < 16) return $sformatf("scan_in[%0d]", chain);
    if (chain == 16) return "scan_mem_in";
    return "scan_ring_in";
  endfunction

  // PATTERNS
  // Each chain gets its own sequence, so that swapped chains show.
  bit pattern [CHAINS][MAX_SHIFTS];
  bit observed [CHAINS][MAX_SHIFTS];
  bit unknown [CHAINS][MAX_SHIFTS];

  task automatic make_patterns();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hace1_2468 ^ (32'h9e37_79b9 * (chain + 1));
      for (int i = 0; i < shifts; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][i] = lfsr[0];
      end
    end
  endtask

  // DIAGNOSIS
  // Looks for the lag and the source chain that explain the last EXTRA_BITS
  // bits seen at a failing output.
  function automatic string explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 0; lag <= shifts - EXTRA_BITS; lag++) begin
        for (int flip = 0; flip < 2; flip++) begin
          bit matched;
          matched = 1'b1;
          for (int i = shifts - EXTRA_BITS; i < shifts && matched; i++) begin
            matched = !unknown[chain][i] && observed[chain][i] == (pattern[source][i - lag] ^ flip[0]);
          end
          if (matched) begin
            string note = "";
            if (flip[0] != lag[0]) note = " with a wrong inversion";
            return $sformatf("data of %s after %0d flops%s", chain_name(source), lag, note);
          end
        end
      end
    end
    return "no shifted data";
  endfunction

  // SHIFT
  // The outputs are read while the clock is low, before edge i, where chain c
  // shows the bit that entered it at edge i - expected[c]. SDFH has only QN,
  // so that bit is inverted once for every flop.
  int failed_chains = 0;
  int compared = 0;

  initial begin
    read_lengths();
    make_patterns();

    #(HALF_PERIOD);
    for (int i = 0; i < shifts; i++) begin
      for (int chain = 0; chain < 16; chain++) scan_in[chain] = pattern[chain][i];
      scan_mem_in = pattern[16][i];
      scan_ring_in = pattern[17][i];
      #(HALF_PERIOD);

      for (int chain = 0; chain < CHAINS; chain++) begin
        unknown[chain][i] = $isunknown(chain_out[chain]);
        observed[chain][i] = chain_out[chain] === 1'b1;
      end

      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknowns;
      length = expected[chain];
      mismatches = 0;
      unknowns = 0;
      for (int i = length; i < shifts; i++) begin
        compared++;
        if (unknown[chain][i]) unknowns++;
        else if (observed[chain][i] != (pattern[chain][i - length] ^ length[0])) mismatches++;
      end
      if (mismatches == 0 && unknowns == 0) begin
        $display("CHAIN %-13s pass length=%0d compared=%0d", chain_name(chain), length, shifts - length);
      end else begin
        failed_chains++;
        $display("CHAIN %-13s FAIL length=%0d mismatches=%0d unknown=%0d, output shows %s",
                 chain_name(chain), length, mismatches, unknowns, explain(chain));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS chains=%0d shifted=%0d compared=%0d", CHAINS, shifts, compared);
    end else begin
      $display("SCAN FAIL chains=%0d failed=%0d shifted=%0d", CHAINS, failed_chains, shifts);
    end
    $finish;
  end

endmodule
