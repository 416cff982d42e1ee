`timescale 1ns/100fs

module falcon_sbc_xcheck_tb;

  // RUN SETTINGS
  localparam real CLK_HALF = 0.4444;
  localparam real RING_HALF = 2.0;
  localparam real RING_PHASE = 1.37;       // ring_clk is asynchronous, so its edges never meet clk's
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TRAFFIC_CYCLES = 200;
  localparam int  WAIT_LIMIT = 100;

  // DUT
  logic         clk = 1'b0;
  logic         mem_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic [4:0]   job_ray = '0;
  logic [5:0]   job_slot = '0;
  logic [27:0]  job_ref = '0;
  logic [255:0] job_coef = '0;
  logic [31:0]  job_tmin = '0;
  logic [31:0]  job_tmax = '0;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_slot = '0;
  logic [2:0]   fill_plane = '0;
  logic [255:0] fill_data = '0;
  logic         pop_valid = 1'b0;
  logic [4:0]   pop_ray = '0;
  logic         ring_in = 1'b0;
  logic         ring_in_frame = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  wire          job_ready;
  wire          job_credit_valid;
  wire [4:0]    job_credit_ray;
  wire          fill_ready;
  wire          pop_ready;
  wire          pop_rsp_valid;
  wire          pop_rsp_hit;
  wire [4:0]    pop_rsp_count;
  wire [27:0]   pop_rsp_ref;
  wire [255:0]  pop_rsp_record;
  wire [31:0]   pop_avail;
  wire          ring_out;
  wire          ring_out_frame;
  wire [15:0]   scan_out;
  wire          scan_mem_out;
  wire          scan_ring_out;

  falcon_sbc dut (
    .clk              (clk),
    .mem_clk          (mem_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_ray          (job_ray),
    .job_slot         (job_slot),
    .job_ref          (job_ref),
    .job_coef         (job_coef),
    .job_tmin         (job_tmin),
    .job_tmax         (job_tmax),
    .job_credit_valid (job_credit_valid),
    .job_credit_ray   (job_credit_ray),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_plane       (fill_plane),
    .fill_data        (fill_data),
    .pop_valid        (pop_valid),
    .pop_ready        (pop_ready),
    .pop_ray          (pop_ray),
    .pop_rsp_valid    (pop_rsp_valid),
    .pop_rsp_hit      (pop_rsp_hit),
    .pop_rsp_count    (pop_rsp_count),
    .pop_rsp_ref      (pop_rsp_ref),
    .pop_rsp_record   (pop_rsp_record),
    .pop_avail        (pop_avail),
    .ring_in          (ring_in),
    .ring_in_frame    (ring_in_frame),
    .ring_out         (ring_out),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .scan_mem_in      (1'b0),
    .scan_mem_out     (scan_mem_out),
    .scan_ring_in     (1'b0),
    .scan_ring_out    (scan_ring_out)
  );

  // CLOCKS
  // mem_clk is made in the same process as clk so that its rising edges fall in
  // the same time step as every eighth clk edge.
  int phase = 0;

  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      if (phase == 0) mem_clk = 1'b1;
      if (phase == 4) mem_clk = 1'b0;
      phase = (phase + 1) % 8;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // UNKNOWN CHECK
  logic        core_checking = 1'b0;
  logic        ring_checking = 1'b0;
  int          core_samples = 0;
  int          ring_samples = 0;
  int          unknowns = 0;
  int          errors = 0;

  // Icarus 13 gives a wrong $isunknown on a wide concatenation, so the outputs
  // are first gathered into one net.
  wire  [36:0] core_control = {job_ready, job_credit_valid, fill_ready, pop_ready, pop_rsp_valid, pop_avail};

  task automatic report_unknowns();
    if ($isunknown(job_ready)) $display("UNKNOWN job_ready=%b at %t", job_ready, $realtime);
    if ($isunknown(job_credit_valid)) $display("UNKNOWN job_credit_valid=%b at %t", job_credit_valid, $realtime);
    if ($isunknown(fill_ready)) $display("UNKNOWN fill_ready=%b at %t", fill_ready, $realtime);
    if ($isunknown(pop_ready)) $display("UNKNOWN pop_ready=%b at %t", pop_ready, $realtime);
    if ($isunknown(pop_rsp_valid)) $display("UNKNOWN pop_rsp_valid=%b at %t", pop_rsp_valid, $realtime);
    if ($isunknown(pop_avail)) $display("UNKNOWN pop_avail=%b at %t", pop_avail, $realtime);
  endtask

  // Sampled mid-cycle, where every register output has settled.
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(core_control)) begin
        if (unknowns < 10) report_unknowns();
        unknowns++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_frame)) begin
        if (unknowns < 10) $display("UNKNOWN ring_out_frame=%b at %t", ring_out_frame, $realtime);
        unknowns++;
      end
    end
  end

  // Glitches between samples are caught here as well.
  always @(core_control) begin
    if (core_checking && $isunknown(core_control)) begin
      if (unknowns < 10) report_unknowns();
      unknowns++;
    end
  end

  always @(ring_out_frame) begin
    if (ring_checking && $isunknown(ring_out_frame)) begin
      if (unknowns < 10) $display("UNKNOWN ring_out_frame=%b at %t", ring_out_frame, $realtime);
      unknowns++;
    end
  end

  // TRAFFIC MONITORS
  int credits = 0;
  int responses = 0;
  int hits = 0;

  always @(posedge clk) begin
    if (job_credit_valid === 1'b1) credits++;
    if (pop_rsp_valid === 1'b1) begin
      responses++;
      if (pop_rsp_hit === 1'b1) hits++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %s at %t", message, $realtime);
    errors++;
  endtask

  // FILL ONE WORD
  task automatic send_fill(input logic [5:0] slot, input logic [2:0] plane, input logic [255:0] data);
    int waited;
    @(negedge clk);
    fill_valid = 1'b1;
    fill_slot = slot;
    fill_plane = plane;
    fill_data = data;
    waited = 0;
    do begin
      @(posedge mem_clk);
      waited++;
    end while (fill_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) fail("fill never accepted");
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  // ONE JOB
  task automatic send_job(input logic [4:0] ray, input logic [5:0] slot);
    int waited;
    @(negedge clk);
    job_valid = 1'b1;
    job_ray = ray;
    job_slot = slot;
    job_ref = 28'h5a5_1234;
    job_coef = {8{32'h3f80_0000}};   // scale and bias 1.0 on every plane
    job_tmin = 32'h0000_0000;
    job_tmax = 32'h7f80_0000;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (job_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) fail("job never accepted");
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  // ONE POP
  task automatic send_pop(input logic [4:0] ray);
    int waited;
    waited = 0;
    while (pop_avail[ray] !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail("record never available");
    pop_valid = 1'b1;
    pop_ray = ray;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (pop_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) fail("pop never accepted");
    @(negedge clk);
    pop_valid = 1'b0;
  endtask

  // ONE RING FRAME
  // A read of CONTROL addressed to this node (hop 0), which must come back with
  // hop 255 and the reset value 0x3 in the data field.
  task automatic send_ring_read();
    logic [47:0] frame;
    logic [47:0] returned;
    int          received;
    int          waited;
    frame = {32'd0, 7'h00, 1'b0, 8'd0};
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      @(negedge ring_clk);
      ring_in = frame[bit_index];
      ring_in_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_in_frame = 1'b0;

    received = 0;
    waited = 0;
    while (received < 48 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_frame === 1'b1) begin
        returned[received] = ring_out;
        received++;
      end
    end
    if (received != 48) fail($sformatf("ring frame came back with %0d bits", received));
    else if (returned !== {32'd3, 7'h00, 1'b0, 8'hff}) fail($sformatf("ring frame came back as %h", returned));
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets are low from time 0 and are held for their minimum length in time, not in edges, because
    // ring_clk starts 1.37 ns late and eight of its edges pass before 32 ns.
    fork
      begin
        #(CORE_RESET_CYCLES * 2.0 * CLK_HALF);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("rst_n released at %t, checking the core outputs from release", $realtime);
      end
      begin
        #(RING_RESET_CYCLES * 2.0 * RING_HALF);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
        $display("ring_rst_n released at %t, checking ring_out_frame from release", $realtime);
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    if (job_ready !== 1'b1 || pop_ready !== 1'b1 || fill_ready !== 1'b1) fail("a ready is low after the idle run");

    for (int plane = 0; plane < 5; plane++) begin
      send_fill(6'd5, plane[2:0], {16{16'(plane + 1)}});
    end
    send_job(5'd3, 6'd5);
    send_pop(5'd3);
    send_ring_read();
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    if (responses != 1 || hits != 1) fail($sformatf("%0d pop responses, %0d with a record", responses, hits));
    if (credits != 1) fail($sformatf("%0d credits returned", credits));
    if (core_samples == 0 || ring_samples == 0) fail("no samples taken");

    if (unknowns == 0 && errors == 0) begin
      $display("XCHECK PASS clk_samples=%0d ring_samples=%0d unknown=0", core_samples, ring_samples);
    end else begin
      $display("XCHECK FAIL clk_samples=%0d ring_samples=%0d unknown=%0d errors=%0d", core_samples, ring_samples, unknowns, errors);
    end
    $finish;
  end

  // Stops a hung run.
  initial begin
    #(20000);
    $display("XCHECK FAIL time-out");
    $finish;
  end

endmodule
