// Event counters of the core and the snapshot that the ring reads.
module sbc_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // events
  input  logic        event_job,
  input  logic        event_stored,
  input  logic [4:0]  event_count,
  input  logic        event_pop_taken,
  input  logic        event_dropped,
  input  logic        event_fill,

  // snapshot handshake with the ring
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic [31:0] held_jobs,
  output logic [31:0] held_survivors,
  output logic [31:0] held_pops,
  output logic [31:0] held_dropped,
  output logic [31:0] held_fills
);

  // SNAPSHOT HANDSHAKE
  logic request_synced;
  logic snapshot_take;

  sbc_sync u_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (request_synced)
  );

  assign snapshot_take = request_synced && !snapshot_ack && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_synced;
    end
  end

  // COUNTER GATE
  logic counter_clock;
  logic counter_enable;

  assign counter_enable = event_job || event_stored || event_pop_taken || event_dropped || event_fill || snapshot_take || reset;

  sbc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .scan_en     (scan_en),
    .gated_clock (counter_clock)
  );

  // COUNTERS
  logic [31:0] jobs;
  logic [31:0] survivors;
  logic [31:0] pops;
  logic [31:0] dropped;
  logic [31:0] fills;

  always_ff @(posedge counter_clock) begin
    if (reset) begin
      jobs <= 32'd0;
      survivors <= 32'd0;
      pops <= 32'd0;
      dropped <= 32'd0;
      fills <= 32'd0;
    end else begin
      jobs <= jobs + {31'd0, event_job};
      survivors <= survivors + (event_stored ? {27'd0, event_count} : 32'd0);
      pops <= pops + {31'd0, event_pop_taken};
      dropped <= dropped + {31'd0, event_dropped};
      fills <= fills + {31'd0, event_fill};
    end
  end

  // HELD COPY
  // The held registers have no reset and never load in reset, because the ring may be
  // reading them at any time while its snapshot ready bit is set. Jobs and pops reach
  // their counters one edge after the accept edge, so the pending event is added here
  // to keep all five values at the same edge.
  always_ff @(posedge counter_clock) begin
    if (snapshot_take) begin
      held_jobs <= jobs + {31'd0, event_job};
      held_survivors <= survivors;
      held_pops <= pops + {31'd0, event_pop_taken};
      held_dropped <= dropped;
      held_fills <= fills;
    end
  end

endmodule
