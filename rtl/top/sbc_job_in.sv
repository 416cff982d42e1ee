// Job register, staging SRAM access with fill arbitration, and the job tag pipeline.
module sbc_job_in (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          scan_en,

  // job port
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [4:0]    job_ray,
  input  logic [5:0]    job_slot,
  input  logic [27:0]   job_ref,
  input  logic [255:0]  job_coef,
  input  logic [31:0]   job_tmin,
  input  logic [31:0]   job_tmax,

  // credit return, from the stack to the west edge
  input  logic          credit_valid,
  input  logic [4:0]    credit_ray,
  output logic          job_credit_valid,
  output logic [4:0]    job_credit_ray,

  // settings from the ring
  input  logic          settings_request,
  input  logic [22:0]   settings_value,
  output logic          settings_ack,
  output logic          fill_enable,

  // fill register (memory clock)
  input  logic          mem_reset,
  input  logic          fill_toggle,
  input  logic [5:0]    fill_slot,
  input  logic [2:0]    fill_plane,
  input  logic [255:0]  fill_data,

  // staging read, E1 stage
  output logic [1279:0] staging_data,
  output logic          stage_read,
  output logic          stage_valid,
  output logic [255:0]  stage_coef,
  output logic [31:0]   stage_tmin,
  output logic [31:0]   stage_tmax,

  // tile valid, E2 stage
  output logic [15:0]   tile_valid,

  // sort input, E9 stage
  output logic          sort_valid,
  output logic [32:0]   sort_tag,
  output logic [15:0]   sort_enable,
  output logic [4:0]    sort_limit,

  // E11 stage, registered at the stack ahead of the record register
  output logic          record_next_valid,
  output logic [4:0]    record_next_ray,

  // root gate enables
  output logic [3:0]    row_enable,
  output logic          sort_gate_enable,

  // counter events
  output logic          event_job,
  output logic          event_fill
);

  localparam int LAST_STAGE = 12;
  localparam int RAY_STAGE = 11;
  localparam int TAG_STAGE = 9;

  // SETTINGS COPY
  logic        request_synced;
  logic        job_enable;
  logic [15:0] tile_enable;
  logic [4:0]  survivor_limit;

  sbc_sync u_request_sync (
    .clk      (clk),
    .data_in  (settings_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      settings_ack <= 1'b0;
      job_enable <= 1'b1;
      fill_enable <= 1'b1;
      tile_enable <= 16'hffff;
      survivor_limit <= 5'd16;
    end else begin
      settings_ack <= request_synced;
      if (request_synced && !settings_ack) begin
        job_enable <= settings_value[0];
        fill_enable <= settings_value[1];
        tile_enable <= settings_value[17:2];
        survivor_limit <= settings_value[22:18];
      end
    end
  end

  // RELEASE HOLD
  // Root gates stay open for three edges after reset release so that the tile
  // reset registers see it, and job_ready stays low for that time.
  logic [1:0] hold_count;
  logic       hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign hold = hold_count != 2'd0;

  // JOB REGISTER E0
  logic         job_accept;
  logic         valid_0;
  logic         reuse_0;
  logic [4:0]   ray_0;
  logic [5:0]   slot_0;
  logic [27:0]  ref_0;
  logic [255:0] coef_0;
  logic [31:0]  tmin_0;
  logic [31:0]  tmax_0;
  logic [15:0]  enable_0;
  logic [4:0]   limit_0;
  logic         reuse_in;

  assign job_accept = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= job_accept;
    end
    reuse_0 <= reuse_in;
    ray_0 <= job_ray;
    slot_0 <= job_slot;
    ref_0 <= job_ref;
    coef_0 <= job_coef;
    tmin_0 <= job_tmin;
    tmax_0 <= job_tmax;
    enable_0 <= tile_enable;
    limit_0 <= survivor_limit;
  end

  // FILL DETECTION
  // The fill toggle comes from a memory clock register. The clocks share a source and
  // are timed together, so it is sampled here without a synchronizer.
  // fill_ready can still accept a fill at the first mem_clk edge after the core enters
  // reset, so the fill tracking and the staging write keep running until the memory
  // clock side is in reset too. The fill accepted at that edge is written two clk edges
  // later, and the tracking is cleared before mem_reset clears the toggle.
  logic       fill_reset;
  logic       fill_seen;
  logic       fill_done;
  logic       fill_new;
  logic       fill_pending;
  logic [2:0] fill_age;

  always_ff @(posedge clk) begin
    fill_reset <= mem_reset;
  end

  assign fill_new = fill_toggle != fill_seen;
  assign fill_pending = fill_seen != fill_done;

  always_ff @(posedge clk) begin
    if (fill_reset) begin
      fill_seen <= 1'b0;
      fill_age <= 3'd7;
    end else begin
      fill_seen <= fill_toggle;
      if (fill_new) begin
        fill_age <= 3'd0;
      end else if (fill_age != 3'd7) begin
        fill_age <= fill_age + 3'd1;
      end
    end
  end

  // STAGING ARBITRATION
  // The job accepted at the previous edge reads at this edge unless it reuses the staging
  // output register. Otherwise the edge is free and a pending fill word is written.
  logic       read_now;
  logic       write_now;
  logic [5:0] staging_address;

  assign read_now = valid_0 && !reuse_0;
  assign write_now = fill_pending && !read_now;
  assign staging_address = read_now ? slot_0 : fill_slot;

  always_ff @(posedge clk) begin
    if (fill_reset) begin
      fill_done <= 1'b0;
    end else if (write_now) begin
      fill_done <= fill_seen;
    end
  end

  // STAGING SRAMS
  for (genvar p = 0; p < 5; p++) begin : g_staging
    logic plane_write;
    logic plane_select;
    logic staging_clock;

    assign plane_write = write_now && (fill_plane == 3'(p));
    assign plane_select = read_now || plane_write;

    sbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (plane_select || reset),
      .scan_en     (scan_en),
      .gated_clock (staging_clock)
    );

    sbc_sram_64x256 u_ram (
      .clk     (staging_clock),
      .ce_in   (plane_select),
      .we_in   (plane_write),
      .addr_in (staging_address),
      .wd_in   (fill_data),
      .rd_out  (staging_data[256*p +: 256])
    );
  end

  // STAGING REUSE
  // A fill write to the slot held in the staging output register ends its reuse, because
  // the next job on that slot must see the new word.
  logic [5:0] last_slot;
  logic       reuse_valid;
  logic       write_hits_last;

  assign write_hits_last = write_now && (fill_slot == last_slot);
  assign reuse_in = reuse_valid && (job_slot == last_slot) && !write_hits_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      reuse_valid <= 1'b0;
    end else if (job_accept) begin
      reuse_valid <= 1'b1;
    end else if (write_hits_last) begin
      reuse_valid <= 1'b0;
    end
    if (job_accept) begin
      last_slot <= job_slot;
    end
  end

  // JOB READY
  // A fill accepted at memory edge M that is still unwritten at M+5 needs M+6 or M+7. When
  // the job accepted at M+5 reads at M+6, accept edge M+6 is refused so that M+7 is free.
  logic forced_bubble;

  assign forced_bubble = fill_pending && !write_now && (fill_age == 3'd3) && job_accept && !reuse_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !reset_early && (hold_count < 2'd2) && job_enable && !forced_bubble;
    end
  end

  // PIPELINE GATE
  logic                  pipe_clock;
  logic [LAST_STAGE:1]   valid_stage;
  logic [4:0]            ray_stage [1:RAY_STAGE];
  logic [27:0]           ref_stage [1:TAG_STAGE];
  logic [15:0]           enable_stage [1:TAG_STAGE];
  logic [4:0]            limit_stage [1:TAG_STAGE];

  sbc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid_0 || (|valid_stage) || reset),
    .scan_en     (scan_en),
    .gated_clock (pipe_clock)
  );

  // E1 STAGE
  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      stage_read <= 1'b0;
    end else begin
      stage_read <= read_now;
    end
    stage_coef <= coef_0;
    stage_tmin <= tmin_0;
    stage_tmax <= tmax_0;
  end

  // TAG PIPELINE E1 TO E12
  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST_STAGE-1:1], valid_0};
    end
    ray_stage[1] <= ray_0;
    ref_stage[1] <= ref_0;
    enable_stage[1] <= enable_0;
    limit_stage[1] <= limit_0;
    for (int k = 2; k <= RAY_STAGE; k++) begin
      ray_stage[k] <= ray_stage[k-1];
    end
    for (int k = 2; k <= TAG_STAGE; k++) begin
      ref_stage[k] <= ref_stage[k-1];
      enable_stage[k] <= enable_stage[k-1];
      limit_stage[k] <= limit_stage[k-1];
    end
  end

  assign stage_valid = valid_stage[1];
  assign tile_valid = {16{valid_stage[2]}} & enable_stage[2];
  assign sort_valid = valid_stage[TAG_STAGE];
  assign sort_tag = {ref_stage[TAG_STAGE], ray_stage[TAG_STAGE]};
  assign sort_enable = enable_stage[TAG_STAGE];
  assign sort_limit = limit_stage[TAG_STAGE];
  assign record_next_valid = valid_stage[RAY_STAGE];
  assign record_next_ray = ray_stage[RAY_STAGE];

  // ROOT GATE ENABLES
  // A row is clocked from E3 to E10 of every job that enables one of its tiles, and the
  // sort from E10 to E14. Each enable is a register so that it reaches the root gate early.
  logic [3:0] row_busy;

  always_comb begin
    row_busy = '0;
    for (int k = 1; k <= 8; k++) begin
      for (int row = 0; row < 4; row++) begin
        row_busy[row] = row_busy[row] || (valid_stage[k] && (|enable_stage[k][4*row +: 4]));
      end
    end
  end

  always_ff @(posedge clk) begin
    row_enable <= row_busy | {4{reset || hold}};
    sort_gate_enable <= (|valid_stage[12:8]) || reset || hold;
  end

  // CREDIT RETURN
  // The credit comes from the stack on the east side and leaves on the west edge, so it
  // takes one more register here, in the west strip.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_credit_valid <= 1'b0;
      job_credit_ray <= 5'd0;
    end else begin
      job_credit_valid <= credit_valid;
      job_credit_ray <= credit_ray;
    end
  end

  // COUNTER EVENTS
  assign event_job = valid_0;
  assign event_fill = write_now;

endmodule
