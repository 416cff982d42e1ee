// Staging output register and coefficient copy that drive the tile inputs.
module sbc_dist (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // E1 stage
  input  logic               stage_read,
  input  logic               stage_valid,
  input  logic [1279:0]      staging_data,
  input  logic [255:0]       stage_coef,
  input  logic [31:0]        stage_tmin,
  input  logic [31:0]        stage_tmax,

  // E2 register to the tiles
  output logic [15:0][79:0]  tile_offset,
  output logic [3:0][255:0]  tile_coef,    // one copy per tile row
  output logic [3:0][31:0]   tile_tmin,
  output logic [3:0][31:0]   tile_tmax
);

  // OFFSET REGISTER
  // Loaded only after a staging read, so a job that repeats the previous slot reuses it.
  logic            offset_clock;
  logic [1279:0]   offset;

  sbc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (stage_read || reset),
    .scan_en     (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset <= staging_data;
  end

  // COEFFICIENT REGISTERS
  logic coef_clock;

  sbc_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (stage_valid || reset),
    .scan_en     (scan_en),
    .gated_clock (coef_clock)
  );

  // Each tile row gets its own copy, loaded at the same edge, so that no one register drives
  // all 16 tiles. The keep attribute stands on the process because the front end passes it
  // to the flops only from there, and the copies would otherwise be merged into one.
  for (genvar row = 0; row < 4; row++) begin : g_row
    (* keep *)
    always_ff @(posedge coef_clock) begin
      tile_coef[row] <= stage_coef;
      tile_tmin[row] <= stage_tmin;
      tile_tmax[row] <= stage_tmax;
    end
  end

  // PER-TILE OFFSETS
  // Plane p of tile i is bits [16i+15:16i] of staging word p.
  for (genvar i = 0; i < 16; i++) begin : g_tile
    for (genvar p = 0; p < 5; p++) begin : g_plane
      assign tile_offset[i][16*p +: 16] = offset[256*p + 16*i +: 16];
    end
  end

endmodule
