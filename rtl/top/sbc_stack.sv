// Per-ray record stacks in five register files, with the pop port and credit return.
module sbc_stack (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  // record stage E11, two edges ahead of the record register
  input  logic         record_next_valid,
  input  logic [4:0]   record_next_ray,

  // record register E13
  input  logic         record_valid,
  input  logic [4:0]   record_ray,
  input  logic [27:0]  record_ref,
  input  logic [4:0]   record_count,
  input  logic [255:0] record_data,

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

  // credit return
  output logic         credit_valid,
  output logic [4:0]   credit_ray,

  // counter events
  output logic         event_pop_taken,
  output logic         event_stored,
  output logic         event_dropped,
  output logic [4:0]   event_count
);

  localparam int RAYS = 32;

  // POP REQUEST REGISTER (UNGATED CLOCK)
  logic       request_valid;
  logic [4:0] request_ray;
  logic       request_hit;
  logic       pop_accept;

  assign pop_accept = pop_valid && pop_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pop_accept;
    end
    request_ray <= pop_ray;
    request_hit <= pop_avail[pop_ray];
  end

  always_ff @(posedge clk) begin
    pop_ready <= !reset && !reset_early;
  end

  // INCOMING RECORD (UNGATED CLOCK)
  // The ray of the record that the record register loads at the next edge. It comes from
  // the job tag pipeline in the west strip and is registered here, so that the
  // availability logic starts from a local register.
  logic       incoming_valid;
  logic [4:0] incoming_ray;

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= record_next_valid;
    end
    incoming_ray <= record_next_ray;
  end

  // LOCAL GATE
  logic stack_clock;
  logic stack_enable;
  logic read_valid;

  assign stack_enable = request_valid || read_valid || incoming_valid || record_valid || reset;

  sbc_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_enable),
    .scan_en     (scan_en),
    .gated_clock (stack_clock)
  );

  // PER-RAY STATE
  logic [2:0] held [RAYS];
  logic [1:0] pointer [RAYS];
  logic [2:0] avail [RAYS];

  logic       drop_pending;
  logic [1:0] entry_pending;
  logic       store;
  logic       request_take;

  assign store = record_valid && !drop_pending;
  assign request_take = request_valid && request_hit;

  logic [2:0] held_next [RAYS];
  logic [1:0] pointer_next [RAYS];
  logic [2:0] avail_next [RAYS];
  logic [RAYS-1:0] push_here;
  logic [RAYS-1:0] pull_here;
  logic [RAYS-1:0] incoming_here;
  logic [RAYS-1:0] take_here;

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      push_here[r] = store && (record_ray == 5'(r));
      pull_here[r] = request_take && (request_ray == 5'(r));
      take_here[r] = pop_accept && (pop_ray == 5'(r)) && pop_avail[r];
      held_next[r] = held[r] + {2'b00, push_here[r]} - {2'b00, pull_here[r]};
      pointer_next[r] = pointer[r] + {1'b0, push_here[r]};
    end
  end

  // A record whose ray will still hold four records at its write edge is discarded. The
  // decision is taken one edge early from the next-state counts, so pop_avail never counts it.
  // The count of the incoming ray is selected from the registers and only then corrected
  // for this cycle's push and pull, so the record register's ray skips the 32-way select.
  logic [2:0] incoming_held;
  logic [1:0] incoming_pointer;
  logic       incoming_push;
  logic       incoming_pull;
  logic [2:0] incoming_held_next;
  logic       will_drop;

  assign incoming_held = held[incoming_ray];
  assign incoming_pointer = pointer[incoming_ray];
  assign incoming_push = store && (record_ray == incoming_ray);
  assign incoming_pull = request_take && (request_ray == incoming_ray);
  assign incoming_held_next = incoming_held + {2'b00, incoming_push} - {2'b00, incoming_pull};
  assign will_drop = incoming_held_next == 3'd4;

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      incoming_here[r] = incoming_valid && !will_drop && (incoming_ray == 5'(r));
      avail_next[r] = avail[r] + {2'b00, incoming_here[r]} - {2'b00, pull_here[r]};
    end
  end

  always_ff @(posedge stack_clock) begin
    for (int r = 0; r < RAYS; r++) begin
      if (reset) begin
        held[r] <= 3'd0;
        pointer[r] <= 2'd0;
        avail[r] <= 3'd0;
      end else begin
        held[r] <= held_next[r];
        pointer[r] <= pointer_next[r];
        avail[r] <= avail_next[r];
      end
    end
  end

  // drop decision and write entry
  always_ff @(posedge stack_clock) begin
    if (reset) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= will_drop;
    end
    entry_pending <= incoming_pointer + {1'b0, incoming_push};
  end

  // POP AVAILABILITY (UNGATED CLOCK)
  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (reset) begin
        pop_avail[r] <= 1'b0;
      end else begin
        pop_avail[r] <= (avail_next[r] > 3'd1) || ((avail_next[r] == 3'd1) && !take_here[r]);
      end
    end
  end

  // REGISTER FILES
  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic [1:0]   read_entry;
  logic [319:0] write_word;
  logic [319:0] read_word;

  assign write_address = {record_ray, entry_pending};
  assign read_entry = pointer[request_ray] - held[request_ray][1:0];
  assign read_address = {request_ray, read_entry};
  assign write_word = {30'd0, 1'b1, record_count, record_ref, record_data};

  for (genvar m = 0; m < 5; m++) begin : g_rf
    logic write_clock;

    sbc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (store || reset),
      .scan_en     (scan_en),
      .gated_clock (write_clock)
    );

    sbc_rf_128x64 u_rf (
      .rclk      (stack_clock),
      .ren_in    (request_take),
      .raddr_in  (read_address),
      .rdata_out (read_word[64*m +: 64]),
      .wclk      (write_clock),
      .wen_in    (store),
      .waddr_in  (write_address),
      .wdata_in  (write_word[64*m +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

  // READ STAGE
  logic read_hit;
  logic read_take;

  always_ff @(posedge stack_clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_hit <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_hit <= request_take;
    end
  end

  // POP RESPONSE REGISTER
  assign read_take = read_hit && read_word[289];

  always_ff @(posedge stack_clock) begin
    if (reset) begin
      pop_rsp_hit <= 1'b0;
      pop_rsp_count <= 5'd0;
    end else if (read_valid) begin
      pop_rsp_hit <= read_take;
      pop_rsp_count <= read_take ? read_word[288:284] : 5'd0;
    end
    if (read_valid) begin
      pop_rsp_ref <= read_take ? read_word[283:256] : 28'd0;
      pop_rsp_record <= read_take ? read_word[255:0] : 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_rsp_valid <= 1'b0;
    end else begin
      pop_rsp_valid <= read_valid;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      credit_ray <= 5'd0;
    end else begin
      credit_valid <= request_take;
      credit_ray <= request_ray;
    end
  end

  // COUNTER EVENTS
  assign event_pop_taken = request_take;
  assign event_stored = store;
  assign event_dropped = record_valid && drop_pending;
  assign event_count = record_count;

endmodule
