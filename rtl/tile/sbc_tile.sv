// Subtriangle tile: five plane distances, the clipped interval, hit and sort key.
module sbc_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [0:0]   scan_in,
  output logic [0:0]   scan_out,
  input  logic         in_valid,
  input  logic [79:0]  in_offset,
  input  logic [255:0] in_coef,
  input  logic [31:0]  in_tmin,
  input  logic [31:0]  in_tmax,
  output logic         out_valid,
  output logic         out_hit,
  output logic [11:0]  out_key
);

  // scan chains are stitched after synthesis
  assign scan_out = 1'b0;

  // ====================================================================
  // RESET REGISTER
  // ====================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // ====================================================================
  // STAGE CLOCK GATES
  // ====================================================================

  // Stage k is clocked while stage k-1 or stage k itself holds a job, so a valid bit that
  // is set always gets the edge that clears it. Reset opens every gate.
  logic [9:3] valid;
  logic [9:3] stage_enable;
  logic [9:3] stage_clock;

  assign stage_enable[3] = in_valid | valid[3] | reset_q;
  for (genvar k = 4; k <= 9; k++) begin : g_stage_enable
    assign stage_enable[k] = valid[k-1] | valid[k] | reset_q;
  end

  for (genvar k = 3; k <= 9; k++) begin : g_stage_gate
    sbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .scan_en     (scan_en),
      .gated_clock (stage_clock[k])
    );
  end

  // ====================================================================
  // VALID PIPELINE
  // ====================================================================

  logic [9:3] valid_previous;

  assign valid_previous = {valid[8:3], in_valid};

  for (genvar k = 3; k <= 9; k++) begin : g_valid
    logic valid_stage;

    always_ff @(posedge stage_clock[k]) begin
      if (reset_q) begin
        valid_stage <= 1'b0;
      end else begin
        valid_stage <= valid_previous[k];
      end
    end

    assign valid[k] = valid_stage;
  end

  // ====================================================================
  // E3 TILE INPUT REGISTER
  // ====================================================================

  logic [79:0]  offset_q3;
  logic [255:0] coef_q3;
  logic [31:0]  tmin_q3;
  logic [31:0]  tmax_q3;

  always_ff @(posedge stage_clock[3]) begin
    offset_q3 <= in_offset;
    coef_q3 <= in_coef;
    tmin_q3 <= in_tmin;
    tmax_q3 <= in_tmax;
  end

  // ====================================================================
  // PLANE EVALUATORS
  // ====================================================================

  // A negative normal scale swaps the offsets of the normal entry and exit.
  logic        normal_negative;
  logic [15:0] entry_offset;
  logic [15:0] exit_offset;
  logic [31:0] entry_normal;
  logic [31:0] exit_normal;
  logic [95:0] edge_value;

  assign normal_negative = coef_q3[31];
  assign entry_offset = normal_negative ? offset_q3[31:16] : offset_q3[15:0];
  assign exit_offset = normal_negative ? offset_q3[15:0] : offset_q3[31:16];

  sbc_plane u_plane_entry (
    .clk_e4   (stage_clock[4]),
    .clk_e5   (stage_clock[5]),
    .clk_e6   (stage_clock[6]),
    .clk_e7   (stage_clock[7]),
    .clk_e8   (stage_clock[8]),
    .offset   (entry_offset),
    .scale    (coef_q3[31:0]),
    .bias     (coef_q3[63:32]),
    .round_up (1'b0),
    .result   (entry_normal)
  );

  sbc_plane u_plane_exit (
    .clk_e4   (stage_clock[4]),
    .clk_e5   (stage_clock[5]),
    .clk_e6   (stage_clock[6]),
    .clk_e7   (stage_clock[7]),
    .clk_e8   (stage_clock[8]),
    .offset   (exit_offset),
    .scale    (coef_q3[31:0]),
    .bias     (coef_q3[63:32]),
    .round_up (1'b1),
    .result   (exit_normal)
  );

  // an edge with a negative scale bounds the entry and rounds down
  for (genvar e = 0; e < 3; e++) begin : g_edge
    sbc_plane u_plane (
      .clk_e4   (stage_clock[4]),
      .clk_e5   (stage_clock[5]),
      .clk_e6   (stage_clock[6]),
      .clk_e7   (stage_clock[7]),
      .clk_e8   (stage_clock[8]),
      .offset   (offset_q3[16*e+47:16*e+32]),
      .scale    (coef_q3[64*e+95:64*e+64]),
      .bias     (coef_q3[64*e+127:64*e+96]),
      .round_up (~coef_q3[64*e+95]),
      .result   (edge_value[32*e+31:32*e])
    );
  end

  // ====================================================================
  // LIMITS AND EDGE ROLES, E4 TO E8
  // ====================================================================

  logic [66:0] limits_pipe [3:8];     // tmax, tmin and edge roles

  assign limits_pipe[3] = {tmax_q3, tmin_q3, coef_q3[223], coef_q3[159], coef_q3[95]};

  for (genvar k = 4; k <= 8; k++) begin : g_limit_pipe
    logic [66:0] limits_stage;

    always_ff @(posedge stage_clock[k]) begin
      limits_stage <= limits_pipe[k-1];
    end

    assign limits_pipe[k] = limits_stage;
  end

  // ====================================================================
  // E9 INTERVAL AND TILE OUTPUT REGISTER
  // ====================================================================

  logic        hit;
  logic [11:0] key;

  sbc_interval u_interval (
    .entry_normal (entry_normal),
    .exit_normal  (exit_normal),
    .edge_value   (edge_value),
    .edge_entry   (limits_pipe[8][2:0]),
    .tmin         (limits_pipe[8][34:3]),
    .tmax         (limits_pipe[8][66:35]),
    .hit          (hit),
    .key          (key)
  );

  always_ff @(posedge stage_clock[9]) begin
    if (reset_q) begin
      out_hit <= 1'b0;
    end else begin
      out_hit <= valid[8] & hit;
    end
  end

  always_ff @(posedge stage_clock[9]) begin
    out_key <= key;
  end

  assign out_valid = valid[9];

endmodule
