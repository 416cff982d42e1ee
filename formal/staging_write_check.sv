// Proof harness for the staging write against the fill register load.
module staging_write_check #(
  parameter int FIRST_RESET_STEPS = 64          // 32 clk cycles of rst_n low, two steps each
) (
  input  logic         rst_n,

  // job port and credits
  input  logic         job_valid,
  input  logic [4:0]   job_ray,
  input  logic [5:0]   job_slot,
  input  logic [27:0]  job_ref,
  input  logic [255:0] job_coef,
  input  logic [31:0]  job_tmin,
  input  logic [31:0]  job_tmax,
  input  logic         credit_valid,
  input  logic [4:0]   credit_ray,

  // settings handshake
  input  logic         settings_request,
  input  logic [22:0]  settings_value,

  // fill port
  input  logic         fill_valid,
  input  logic [5:0]   fill_slot,
  input  logic [2:0]   fill_plane,
  input  logic [255:0] fill_data
);

  // CLOCKS
  // Every solver step is half a clk period. clk rises when phase goes from odd to even,
  // and mem_clk rises with it when phase goes from 7 to 8. phase starts at any value.
  logic [3:0] phase;
  logic       clk;
  logic       mem_clk;

  always @($global_clock) begin
    phase <= phase + 4'd1;
  end

  assign clk = !phase[0];
  assign mem_clk = phase[3];

  // FIRST RESET
  // rst_n is held low for the first FIRST_RESET_STEPS and is free after that, with no
  // minimum length. A metastable first plain flop therefore needs no model of its own,
  // because settling either way is the same as rst_n moving by one step.
  logic [6:0] first_reset_steps = 7'd0;
  logic       armed;

  assign armed = first_reset_steps == FIRST_RESET_STEPS;

  always @($global_clock) begin
    if (!armed) begin
      first_reset_steps <= first_reset_steps + 7'd1;
    end
  end

  always_comb begin
    if (!armed) begin
      assume (!rst_n);
    end
  end

  // CORE RESET
  logic       core_reset_n_async;
  logic [2:0] core_reset_stage;
  logic       core_reset_early;
  logic       reset_job_in;
  logic       reset_fill;

  sbc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n_async)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= {core_reset_stage[1:0], !core_reset_n_async};
  end

  assign core_reset_early = core_reset_stage[1];

  always_ff @(posedge clk) begin
    reset_job_in <= core_reset_early;
    reset_fill <= core_reset_early;
  end

  // FILL PORT
  logic         fill_enable;
  logic         fill_ready;
  logic         mem_reset;
  logic         held_toggle;
  logic [5:0]   held_slot;
  logic [2:0]   held_plane;
  logic [255:0] held_data;

  sbc_fill u_fill (
    .mem_clk     (mem_clk),
    .scan_en     (1'b0),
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
  logic job_ready;
  logic event_fill;

  sbc_job_in u_job_in (
    .clk               (clk),
    .reset             (reset_job_in),
    .reset_early       (core_reset_early),
    .scan_en           (1'b0),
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
    .job_credit_valid  (),
    .job_credit_ray    (),
    .settings_request  (settings_request),
    .settings_value    (settings_value),
    .settings_ack      (),
    .fill_enable       (fill_enable),
    .mem_reset         (mem_reset),
    .fill_toggle       (held_toggle),
    .fill_slot         (held_slot),
    .fill_plane        (held_plane),
    .fill_data         (held_data),
    .staging_data      (),
    .stage_read        (),
    .stage_valid       (),
    .stage_coef        (),
    .stage_tmin        (),
    .stage_tmax        (),
    .tile_valid        (),
    .sort_valid        (),
    .sort_tag          (),
    .sort_enable       (),
    .sort_limit        (),
    .record_next_valid (),
    .record_next_ray   (),
    .row_enable        (),
    .sort_gate_enable  (),
    .event_job         (),
    .event_fill        (event_fill)
  );

  // EDGE EVENTS
  // Each flag is set by a clk edge from the values just before it. A load is the enable
  // of the fill register's clock gate at a clk edge that is also a mem_clk edge.
  logic load_enable;
  logic write_at_edge;
  logic load_at_edge;
  logic load_at_last_edge;

  assign load_enable = (fill_valid && fill_ready) || mem_reset;

  always_ff @(posedge clk) begin
    write_at_edge <= event_fill;
    load_at_edge <= (phase == 4'd7) && load_enable;
    load_at_last_edge <= load_at_edge;
  end

  // CHECKS
  // The registers start at any value and only the first reset clears them, so the checks
  // start when that reset has lasted its length.
  always_comb begin
    if (armed) begin
      assert (!(write_at_edge && load_at_edge));
      assert (!(write_at_edge && load_at_last_edge));
    end
  end

  // REACHED EDGES
  // A write can fall on the edge before a load and on the second edge after one, so the
  // two-cycle window has no slack on either side.
  logic write_before_load;
  logic write_after_load;

  always_ff @(posedge clk) begin
    write_before_load <= load_enable && (phase == 4'd7) && write_at_edge;
    write_after_load <= event_fill && load_at_last_edge;
  end

  always_comb begin
    if (armed) begin
      cover (write_before_load);
      cover (write_after_load);
    end
  end

endmodule
