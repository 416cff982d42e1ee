// Fill port on the memory clock, holding each transfer for the whole period.
module sbc_fill (
  input  logic         mem_clk,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         fill_enable,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_slot,
  input  logic [2:0]   fill_plane,
  input  logic [255:0] fill_data,

  // fill register to the core
  output logic         mem_reset,
  output logic         held_toggle,
  output logic [5:0]   held_slot,
  output logic [2:0]   held_plane,
  output logic [255:0] held_data
);

  // MEMORY CLOCK RESET
  // The core reset register is sampled directly, since both clocks come from one source
  // with aligned edges and are timed together.
  always_ff @(posedge mem_clk) begin
    mem_reset <= core_reset;
  end

  // READY AND TOGGLE
  logic fill_accept;

  assign fill_accept = fill_valid && fill_ready;

  always_ff @(posedge mem_clk) begin
    if (mem_reset) begin
      fill_ready <= 1'b0;
      held_toggle <= 1'b0;
    end else begin
      fill_ready <= !core_reset && fill_enable;
      if (fill_accept && (fill_plane < 3'd5)) begin
        held_toggle <= !held_toggle;
      end
    end
  end

  // FILL REGISTER
  logic fill_clock;

  sbc_clock_gate u_fill_gate (
    .clk         (mem_clk),
    .enable      (fill_accept || mem_reset),
    .scan_en     (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    held_slot <= fill_slot;
    held_plane <= fill_plane;
    held_data <= fill_data;
  end

endmodule
