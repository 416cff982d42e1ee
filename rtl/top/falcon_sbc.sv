// Top level of the oriented-slab bound culler.
module falcon_sbc (
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // job port
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [4:0]   job_ray,
  input  logic [5:0]   job_slot,
  input  logic [27:0]  job_ref,
  input  logic [255:0] job_coef,
  input  logic [31:0]  job_tmin,
  input  logic [31:0]  job_tmax,
  output logic         job_credit_valid,
  output logic [4:0]   job_credit_ray,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_slot,
  input  logic [2:0]   fill_plane,
  input  logic [255:0] fill_data,

  // pop port
  input  logic         pop_valid,
  output logic         pop_ready,
  input  logic [4:0]   pop_ray,
  output logic         pop_rsp_valid,
  output logic         pop_rsp_hit,
  output logic [4:0]   pop_rsp_count,
  output logic [27:0]  pop_rsp_ref,
  output logic [255:0] pop_rsp_record,
  output logic [31:0]  pop_avail,

  // register ring
  input  logic         ring_in,
  input  logic         ring_in_frame,
  output logic         ring_out,
  output logic         ring_out_frame,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_mem_in,
  output logic         scan_mem_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // CORE RESET
  logic       core_reset_n_async;
  logic [2:0] core_reset_stage;
  logic       core_reset_early;
  logic       core_reset;

  sbc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n_async)
  );

  // The first plain flop samples the synchronizer's asynchronous assertion and may go
  // metastable, so it drives only the second. The ready registers and every copy below
  // take the reset from the second, which has had a whole cycle to settle.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_stage <= {core_reset_stage[1:0], !core_reset_n_async};
  end

  assign core_reset_early = core_reset_stage[1];
  assign core_reset = core_reset_stage[2];

  // RESET COPIES
  // The third plain flop is repeated for each unit, for the root gate enables and for
  // each tile row. Every copy is loaded from the second plain flop at the same edge as
  // core_reset, so all units enter and leave reset together. One flop could not reach
  // the 16 tile reset pins across the array in a cycle (-135 ps at placement), hence the
  // row copies. core_reset itself is left to the ring. The keep attribute sits on the
  // plain stage and on each copy, because the front end passes it to the flops only from
  // the process, and the copies would otherwise be merged with core_reset.
  logic reset_job_in;
  logic reset_fill;
  logic reset_dist;
  logic reset_sort;
  logic reset_stack;
  logic reset_counters;
  logic reset_gates;
  logic [3:0] reset_tile_row;   // one copy per tile row

  (* keep *)
  always_ff @(posedge clk) begin
    reset_job_in <= core_reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_fill <= core_reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_dist <= core_reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_sort <= core_reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_stack <= core_reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_counters <= core_reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_gates <= core_reset_early;
  end

  for (genvar row = 0; row < 4; row++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_tile_row[row] <= core_reset_early;
    end
  end

  // RING RESET
  logic       ring_reset_n_async;
  logic [1:0] ring_reset_stage;
  logic       ring_reset;

  sbc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n_async)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= {ring_reset_stage[0], !ring_reset_n_async};
  end

  assign ring_reset = ring_reset_stage[1];

  // REGISTER RING
  logic        settings_request;
  logic [22:0] settings_value;
  logic        settings_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [31:0] held_jobs;
  logic [31:0] held_survivors;
  logic [31:0] held_pops;
  logic [31:0] held_dropped;
  logic [31:0] held_fills;

  sbc_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in          (ring_in),
    .ring_in_frame    (ring_in_frame),
    .ring_out         (ring_out),
    .ring_out_frame   (ring_out_frame),
    .settings_request (settings_request),
    .settings_value   (settings_value),
    .settings_ack     (settings_ack),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .held_jobs        (held_jobs),
    .held_survivors   (held_survivors),
    .held_pops        (held_pops),
    .held_dropped     (held_dropped),
    .held_fills       (held_fills),
    .core_reset       (core_reset)
  );

  // FILL PORT
  logic         fill_enable;
  logic         mem_reset;
  logic         held_toggle;
  logic [5:0]   held_slot;
  logic [2:0]   held_plane;
  logic [255:0] held_data;

  sbc_fill u_fill (
    .mem_clk     (mem_clk),
    .scan_en     (scan_en),
    .core_reset  (reset_fill),
    .fill_enable (fill_enable),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_slot   (fill_slot),
    .fill_plane  (fill_plane),
    .fill_data   (fill_data),
    .mem_reset   (mem_reset),
    .held_toggle (held_toggle),
    .held_slot   (held_slot),
    .held_plane  (held_plane),
    .held_data   (held_data)
  );

  // JOB INPUT AND STAGING
  logic [1279:0] staging_data;
  logic          stage_read;
  logic          stage_valid;
  logic [255:0]  stage_coef;
  logic [31:0]   stage_tmin;
  logic [31:0]   stage_tmax;
  logic [15:0]   tile_valid;
  logic          sort_valid;
  logic [32:0]   sort_tag;
  logic [15:0]   sort_enable;
  logic [4:0]    sort_limit;
  logic          record_next_valid;
  logic [4:0]    record_next_ray;
  logic [3:0]    row_enable;
  logic          sort_gate_enable;
  logic          event_job;
  logic          event_fill;
  logic          credit_valid;
  logic [4:0]    credit_ray;

  sbc_job_in u_job_in (
    .clk               (clk),
    .reset             (reset_job_in),
    .reset_early       (core_reset_early),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_ray           (job_ray),
    .job_slot          (job_slot),
    .job_ref           (job_ref),
    .job_coef          (job_coef),
    .job_tmin          (job_tmin),
    .job_tmax          (job_tmax),
    .credit_valid      (credit_valid),
    .credit_ray        (credit_ray),
    .job_credit_valid  (job_credit_valid),
    .job_credit_ray    (job_credit_ray),
    .settings_request  (settings_request),
    .settings_value    (settings_value),
    .settings_ack      (settings_ack),
    .fill_enable       (fill_enable),
    .mem_reset         (mem_reset),
    .fill_toggle       (held_toggle),
    .fill_slot         (held_slot),
    .fill_plane        (held_plane),
    .fill_data         (held_data),
    .staging_data      (staging_data),
    .stage_read        (stage_read),
    .stage_valid       (stage_valid),
    .stage_coef        (stage_coef),
    .stage_tmin        (stage_tmin),
    .stage_tmax        (stage_tmax),
    .tile_valid        (tile_valid),
    .sort_valid        (sort_valid),
    .sort_tag          (sort_tag),
    .sort_enable       (sort_enable),
    .sort_limit        (sort_limit),
    .record_next_valid (record_next_valid),
    .record_next_ray   (record_next_ray),
    .row_enable        (row_enable),
    .sort_gate_enable  (sort_gate_enable),
    .event_job         (event_job),
    .event_fill        (event_fill)
  );

  // DISTRIBUTION
  logic [15:0][79:0] tile_offset;
  logic [3:0][255:0] tile_coef;     // one copy per tile row
  logic [3:0][31:0]  tile_tmin;
  logic [3:0][31:0]  tile_tmax;

  sbc_dist u_dist (
    .clk          (clk),
    .reset        (reset_dist),
    .scan_en      (scan_en),
    .stage_read   (stage_read),
    .stage_valid  (stage_valid),
    .staging_data (staging_data),
    .stage_coef   (stage_coef),
    .stage_tmin   (stage_tmin),
    .stage_tmax   (stage_tmax),
    .tile_offset  (tile_offset),
    .tile_coef    (tile_coef),
    .tile_tmin    (tile_tmin),
    .tile_tmax    (tile_tmax)
  );

  // ROOT CLOCK GATES
  logic [3:0] row_clock;
  logic       sort_clock;

  sbc_clock_gate u_row_gate_0 (
    .clk         (clk),
    .enable      (row_enable[0] || reset_gates),
    .scan_en     (scan_en),
    .gated_clock (row_clock[0])
  );

  sbc_clock_gate u_row_gate_1 (
    .clk         (clk),
    .enable      (row_enable[1] || reset_gates),
    .scan_en     (scan_en),
    .gated_clock (row_clock[1])
  );

  sbc_clock_gate u_row_gate_2 (
    .clk         (clk),
    .enable      (row_enable[2] || reset_gates),
    .scan_en     (scan_en),
    .gated_clock (row_clock[2])
  );

  sbc_clock_gate u_row_gate_3 (
    .clk         (clk),
    .enable      (row_enable[3] || reset_gates),
    .scan_en     (scan_en),
    .gated_clock (row_clock[3])
  );

  sbc_clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (sort_gate_enable || reset_gates),
    .scan_en     (scan_en),
    .gated_clock (sort_clock)
  );

  // TILES
  logic [15:0]  tile_hit;
  logic [191:0] tile_key;

  sbc_tile u_tile_0 (
    .clk        (row_clock[0]),
    .rst        (reset_tile_row[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0:0]),
    .scan_out   (scan_out[0:0]),
    .in_valid   (tile_valid[0]),
    .in_offset  (tile_offset[0]),
    .in_coef    (tile_coef[0]),
    .in_tmin    (tile_tmin[0]),
    .in_tmax    (tile_tmax[0]),
    .out_valid  (),
    .out_hit    (tile_hit[0]),
    .out_key    (tile_key[12*0 +: 12])
  );

  sbc_tile u_tile_1 (
    .clk        (row_clock[0]),
    .rst        (reset_tile_row[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:1]),
    .scan_out   (scan_out[1:1]),
    .in_valid   (tile_valid[1]),
    .in_offset  (tile_offset[1]),
    .in_coef    (tile_coef[0]),
    .in_tmin    (tile_tmin[0]),
    .in_tmax    (tile_tmax[0]),
    .out_valid  (),
    .out_hit    (tile_hit[1]),
    .out_key    (tile_key[12*1 +: 12])
  );

  sbc_tile u_tile_2 (
    .clk        (row_clock[0]),
    .rst        (reset_tile_row[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:2]),
    .scan_out   (scan_out[2:2]),
    .in_valid   (tile_valid[2]),
    .in_offset  (tile_offset[2]),
    .in_coef    (tile_coef[0]),
    .in_tmin    (tile_tmin[0]),
    .in_tmax    (tile_tmax[0]),
    .out_valid  (),
    .out_hit    (tile_hit[2]),
    .out_key    (tile_key[12*2 +: 12])
  );

  sbc_tile u_tile_3 (
    .clk        (row_clock[0]),
    .rst        (reset_tile_row[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:3]),
    .scan_out   (scan_out[3:3]),
    .in_valid   (tile_valid[3]),
    .in_offset  (tile_offset[3]),
    .in_coef    (tile_coef[0]),
    .in_tmin    (tile_tmin[0]),
    .in_tmax    (tile_tmax[0]),
    .out_valid  (),
    .out_hit    (tile_hit[3]),
    .out_key    (tile_key[12*3 +: 12])
  );

  sbc_tile u_tile_4 (
    .clk        (row_clock[1]),
    .rst        (reset_tile_row[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:4]),
    .scan_out   (scan_out[4:4]),
    .in_valid   (tile_valid[4]),
    .in_offset  (tile_offset[4]),
    .in_coef    (tile_coef[1]),
    .in_tmin    (tile_tmin[1]),
    .in_tmax    (tile_tmax[1]),
    .out_valid  (),
    .out_hit    (tile_hit[4]),
    .out_key    (tile_key[12*4 +: 12])
  );

  sbc_tile u_tile_5 (
    .clk        (row_clock[1]),
    .rst        (reset_tile_row[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:5]),
    .scan_out   (scan_out[5:5]),
    .in_valid   (tile_valid[5]),
    .in_offset  (tile_offset[5]),
    .in_coef    (tile_coef[1]),
    .in_tmin    (tile_tmin[1]),
    .in_tmax    (tile_tmax[1]),
    .out_valid  (),
    .out_hit    (tile_hit[5]),
    .out_key    (tile_key[12*5 +: 12])
  );

  sbc_tile u_tile_6 (
    .clk        (row_clock[1]),
    .rst        (reset_tile_row[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6:6]),
    .scan_out   (scan_out[6:6]),
    .in_valid   (tile_valid[6]),
    .in_offset  (tile_offset[6]),
    .in_coef    (tile_coef[1]),
    .in_tmin    (tile_tmin[1]),
    .in_tmax    (tile_tmax[1]),
    .out_valid  (),
    .out_hit    (tile_hit[6]),
    .out_key    (tile_key[12*6 +: 12])
  );

  sbc_tile u_tile_7 (
    .clk        (row_clock[1]),
    .rst        (reset_tile_row[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:7]),
    .scan_out   (scan_out[7:7]),
    .in_valid   (tile_valid[7]),
    .in_offset  (tile_offset[7]),
    .in_coef    (tile_coef[1]),
    .in_tmin    (tile_tmin[1]),
    .in_tmax    (tile_tmax[1]),
    .out_valid  (),
    .out_hit    (tile_hit[7]),
    .out_key    (tile_key[12*7 +: 12])
  );

  sbc_tile u_tile_8 (
    .clk        (row_clock[2]),
    .rst        (reset_tile_row[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:8]),
    .scan_out   (scan_out[8:8]),
    .in_valid   (tile_valid[8]),
    .in_offset  (tile_offset[8]),
    .in_coef    (tile_coef[2]),
    .in_tmin    (tile_tmin[2]),
    .in_tmax    (tile_tmax[2]),
    .out_valid  (),
    .out_hit    (tile_hit[8]),
    .out_key    (tile_key[12*8 +: 12])
  );

  sbc_tile u_tile_9 (
    .clk        (row_clock[2]),
    .rst        (reset_tile_row[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:9]),
    .scan_out   (scan_out[9:9]),
    .in_valid   (tile_valid[9]),
    .in_offset  (tile_offset[9]),
    .in_coef    (tile_coef[2]),
    .in_tmin    (tile_tmin[2]),
    .in_tmax    (tile_tmax[2]),
    .out_valid  (),
    .out_hit    (tile_hit[9]),
    .out_key    (tile_key[12*9 +: 12])
  );

  sbc_tile u_tile_10 (
    .clk        (row_clock[2]),
    .rst        (reset_tile_row[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10:10]),
    .scan_out   (scan_out[10:10]),
    .in_valid   (tile_valid[10]),
    .in_offset  (tile_offset[10]),
    .in_coef    (tile_coef[2]),
    .in_tmin    (tile_tmin[2]),
    .in_tmax    (tile_tmax[2]),
    .out_valid  (),
    .out_hit    (tile_hit[10]),
    .out_key    (tile_key[12*10 +: 12])
  );

  sbc_tile u_tile_11 (
    .clk        (row_clock[2]),
    .rst        (reset_tile_row[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:11]),
    .scan_out   (scan_out[11:11]),
    .in_valid   (tile_valid[11]),
    .in_offset  (tile_offset[11]),
    .in_coef    (tile_coef[2]),
    .in_tmin    (tile_tmin[2]),
    .in_tmax    (tile_tmax[2]),
    .out_valid  (),
    .out_hit    (tile_hit[11]),
    .out_key    (tile_key[12*11 +: 12])
  );

  sbc_tile u_tile_12 (
    .clk        (row_clock[3]),
    .rst        (reset_tile_row[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:12]),
    .scan_out   (scan_out[12:12]),
    .in_valid   (tile_valid[12]),
    .in_offset  (tile_offset[12]),
    .in_coef    (tile_coef[3]),
    .in_tmin    (tile_tmin[3]),
    .in_tmax    (tile_tmax[3]),
    .out_valid  (),
    .out_hit    (tile_hit[12]),
    .out_key    (tile_key[12*12 +: 12])
  );

  sbc_tile u_tile_13 (
    .clk        (row_clock[3]),
    .rst        (reset_tile_row[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:13]),
    .scan_out   (scan_out[13:13]),
    .in_valid   (tile_valid[13]),
    .in_offset  (tile_offset[13]),
    .in_coef    (tile_coef[3]),
    .in_tmin    (tile_tmin[3]),
    .in_tmax    (tile_tmax[3]),
    .out_valid  (),
    .out_hit    (tile_hit[13]),
    .out_key    (tile_key[12*13 +: 12])
  );

  sbc_tile u_tile_14 (
    .clk        (row_clock[3]),
    .rst        (reset_tile_row[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:14]),
    .scan_out   (scan_out[14:14]),
    .in_valid   (tile_valid[14]),
    .in_offset  (tile_offset[14]),
    .in_coef    (tile_coef[3]),
    .in_tmin    (tile_tmin[3]),
    .in_tmax    (tile_tmax[3]),
    .out_valid  (),
    .out_hit    (tile_hit[14]),
    .out_key    (tile_key[12*14 +: 12])
  );

  sbc_tile u_tile_15 (
    .clk        (row_clock[3]),
    .rst        (reset_tile_row[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:15]),
    .scan_out   (scan_out[15:15]),
    .in_valid   (tile_valid[15]),
    .in_offset  (tile_offset[15]),
    .in_coef    (tile_coef[3]),
    .in_tmin    (tile_tmin[3]),
    .in_tmax    (tile_tmax[3]),
    .out_valid  (),
    .out_hit    (tile_hit[15]),
    .out_key    (tile_key[12*15 +: 12])
  );

  // SORT
  logic         record_valid;
  logic [4:0]   record_count;
  logic [255:0] record_data;
  logic [32:0]  record_tag;

  sbc_sort #(
    .TAG_WIDTH (33)
  ) u_sort (
    .clk        (sort_clock),
    .rst        (reset_sort),
    .in_valid   (sort_valid),
    .in_hit     (tile_hit),
    .in_key     (tile_key),
    .in_enable  (sort_enable),
    .in_limit   (sort_limit),
    .in_tag     (sort_tag),
    .out_valid  (record_valid),
    .out_count  (record_count),
    .out_record (record_data),
    .out_tag    (record_tag)
  );

  // STACK AND POP PORT
  logic       event_pop_taken;
  logic       event_stored;
  logic       event_dropped;
  logic [4:0] event_count;

  sbc_stack u_stack (
    .clk               (clk),
    .reset             (reset_stack),
    .reset_early       (core_reset_early),
    .scan_en           (scan_en),
    .record_next_valid (record_next_valid),
    .record_next_ray   (record_next_ray),
    .record_valid      (record_valid),
    .record_ray        (record_tag[4:0]),
    .record_ref        (record_tag[32:5]),
    .record_count      (record_count),
    .record_data       (record_data),
    .pop_valid         (pop_valid),
    .pop_ready         (pop_ready),
    .pop_ray           (pop_ray),
    .pop_rsp_valid     (pop_rsp_valid),
    .pop_rsp_hit       (pop_rsp_hit),
    .pop_rsp_count     (pop_rsp_count),
    .pop_rsp_ref       (pop_rsp_ref),
    .pop_rsp_record    (pop_rsp_record),
    .pop_avail         (pop_avail),
    .credit_valid      (credit_valid),
    .credit_ray        (credit_ray),
    .event_pop_taken   (event_pop_taken),
    .event_stored      (event_stored),
    .event_dropped     (event_dropped),
    .event_count       (event_count)
  );

  // COUNTERS
  sbc_counters u_counters (
    .clk              (clk),
    .reset            (reset_counters),
    .scan_en          (scan_en),
    .event_job        (event_job),
    .event_stored     (event_stored),
    .event_count      (event_count),
    .event_pop_taken  (event_pop_taken),
    .event_dropped    (event_dropped),
    .event_fill       (event_fill),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .held_jobs        (held_jobs),
    .held_survivors   (held_survivors),
    .held_pops        (held_pops),
    .held_dropped     (held_dropped),
    .held_fills       (held_fills)
  );

  // SCAN
  // Chains are stitched after synthesis, so the memory and ring outputs are tied low here.
  assign scan_mem_out = 1'b0;
  assign scan_ring_out = 1'b0;

endmodule
