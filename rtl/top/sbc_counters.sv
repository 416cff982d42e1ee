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

  // EVENT REGISTER
  // The events come from units spread over the die, so they are registered here first, and
  // every counter counts one edge after its event.
  logic       job_seen;
  logic       stored_seen;
  logic [4:0] count_seen;
  logic       pop_taken_seen;
  logic       dropped_seen;
  logic       fill_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_seen <= 1'b0;
      stored_seen <= 1'b0;
      pop_taken_seen <= 1'b0;
      dropped_seen <= 1'b0;
      fill_seen <= 1'b0;
    end else begin
      job_seen <= event_job;
      stored_seen <= event_stored;
      pop_taken_seen <= event_pop_taken;
      dropped_seen <= event_dropped;
      fill_seen <= event_fill;
    end
    count_seen <= event_count;
  end

  // SNAPSHOT HANDSHAKE
  // The snapshot is taken at the edge S that first samples the synchronized request. The
  // held registers load one edge later, because an event at the edge before S reaches its
  // counter only at S. The acknowledge rises with that load.
  logic request_synced;
  logic request_seen;
  logic snapshot_take;
  logic snapshot_load;

  sbc_sync u_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (request_synced)
  );

  assign snapshot_take = request_synced && !request_seen && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      snapshot_load <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      request_seen <= request_synced;
      snapshot_load <= snapshot_take;
      snapshot_ack <= request_seen;
    end
  end

  // COUNTER GATE
  logic counter_clock;
  logic counter_enable;

  assign counter_enable = job_seen || stored_seen || pop_taken_seen || dropped_seen || fill_seen || snapshot_load || reset;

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
      jobs <= jobs + {31'd0, job_seen};
      survivors <= survivors + (stored_seen ? {27'd0, count_seen} : 32'd0);
      pops <= pops + {31'd0, pop_taken_seen};
      dropped <= dropped + {31'd0, dropped_seen};
      fills <= fills + {31'd0, fill_seen};
    end
  end

  // HELD COPY
  // The held registers have no reset, because the ring may be reading them at any time
  // while its snapshot ready bit is set. Jobs and pops come from registers loaded at their
  // accept edge, one edge behind the other events, so their pending event is added here to
  // keep all five values at S.
  always_ff @(posedge counter_clock) begin
    if (snapshot_load) begin
      held_jobs <= jobs + {31'd0, job_seen};
      held_survivors <= survivors;
      held_pops <= pops + {31'd0, pop_taken_seen};
      held_dropped <= dropped;
      held_fills <= fills;
    end
  end

endmodule
