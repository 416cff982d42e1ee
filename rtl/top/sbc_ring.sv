// Register ring node on the ring clock, with the handshakes into the core.
module sbc_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // ring
  input  logic        ring_in,
  input  logic        ring_in_frame,
  output logic        ring_out,
  output logic        ring_out_frame,

  // settings handshake
  output logic        settings_request,
  output logic [22:0] settings_value,
  input  logic        settings_ack,

  // snapshot handshake
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [31:0] held_jobs,
  input  logic [31:0] held_survivors,
  input  logic [31:0] held_pops,
  input  logic [31:0] held_dropped,
  input  logic [31:0] held_fills,

  // core reset watch
  input  logic        core_reset
);

  localparam int FRAME_BITS = 48;

  // SYNCHRONIZERS
  logic settings_ack_synced;
  logic snapshot_ack_synced;
  logic core_reset_synced;

  sbc_sync u_settings_ack_sync (
    .clk      (ring_clk),
    .data_in  (settings_ack),
    .data_out (settings_ack_synced)
  );

  sbc_sync u_snapshot_ack_sync (
    .clk      (ring_clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_synced)
  );

  sbc_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset),
    .data_out (core_reset_synced)
  );

  // FRAME DECODE
  logic [FRAME_BITS-1:0] data_stage;
  logic [FRAME_BITS-1:0] frame_stage;
  logic [5:0]            bit_count;
  logic [FRAME_BITS-1:0] frame;
  logic                  access;
  logic [7:0]            hop;
  logic                  write_bit;
  logic [6:0]            address;
  logic [31:0]           write_data;
  logic                  here;
  logic                  write_here;

  // Bit b of the frame sits in stage 46-b at the edge that samples bit 47.
  always_comb begin
    for (int b = 0; b < FRAME_BITS - 1; b++) begin
      frame[b] = data_stage[FRAME_BITS-2-b];
    end
    frame[FRAME_BITS-1] = ring_in;
  end

  assign access = ring_in_frame && (bit_count == 6'd47);
  assign hop = frame[7:0];
  assign write_bit = frame[8];
  assign address = frame[15:9];
  assign write_data = frame[47:16];
  assign here = access && (hop == 8'd0);
  assign write_here = here && write_bit;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !ring_in_frame) begin
      bit_count <= 6'd0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // REGISTERS
  logic [1:0]  control;
  logic [15:0] tile_enable;
  logic [4:0]  survivor_limit;
  logic        settings_written;
  logic        snapshot_written;

  assign settings_written = write_here && (address <= 7'h02);
  assign snapshot_written = write_here && (address == 7'h03);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= 2'b11;
      tile_enable <= 16'hffff;
      survivor_limit <= 5'd16;
    end else if (write_here) begin
      if (address == 7'h00) begin
        control <= write_data[1:0];
      end
      if (address == 7'h01) begin
        tile_enable <= write_data[15:0];
      end
      if (address == 7'h02) begin
        survivor_limit <= write_data[4:0];
      end
    end
  end

  // SETTINGS HANDSHAKE
  // Four-phase. The value register loads only when a request starts and holds until the
  // acknowledge returns low. A write during a handshake leaves settings_dirty set, and the
  // next request carries it. A core reset also sets it, so the core is reloaded afterwards.
  logic settings_dirty;
  logic settings_start;

  assign settings_start = settings_dirty && !settings_request && !settings_ack_synced && !core_reset_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      settings_dirty <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      settings_dirty <= settings_written || core_reset_synced || (settings_dirty && !settings_start);
      if (settings_start) begin
        settings_request <= 1'b1;
      end else if (settings_ack_synced) begin
        settings_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (settings_start) begin
      settings_value <= {survivor_limit, tile_enable, control};
    end
  end

  // SNAPSHOT HANDSHAKE
  // The held counters are read only while snapshot_ready is set, which is after the core
  // has copied them and before any later request, so they are stable when sampled here.
  // A SNAPSHOT write while one is pending or requested is ignored.
  logic snapshot_pending;
  logic snapshot_ready;
  logic snapshot_take;
  logic snapshot_start;
  logic snapshot_done;

  assign snapshot_take = snapshot_written && !snapshot_pending && !snapshot_request;
  assign snapshot_start = snapshot_pending && !snapshot_request && !snapshot_ack_synced;
  assign snapshot_done = snapshot_request && snapshot_ack_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_take || (snapshot_pending && !snapshot_start);
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_synced) begin
        snapshot_request <= 1'b0;
      end
      if (snapshot_take) begin
        snapshot_ready <= 1'b0;
      end else if (snapshot_done) begin
        snapshot_ready <= 1'b1;
      end
    end
  end

  // READ DATA
  logic        update_pending;
  logic [31:0] read_data;

  assign update_pending = settings_dirty || settings_request;

  always_comb begin
    read_data = 32'd0;
    case (address)
      7'h00: read_data = {30'd0, control};
      7'h01: read_data = {16'd0, tile_enable};
      7'h02: read_data = {27'd0, survivor_limit};
      7'h03: read_data = {30'd0, update_pending, snapshot_ready};
      7'h04: read_data = snapshot_ready ? held_jobs : 32'd0;
      7'h05: read_data = snapshot_ready ? held_survivors : 32'd0;
      7'h06: read_data = snapshot_ready ? held_pops : 32'd0;
      7'h07: read_data = snapshot_ready ? held_dropped : 32'd0;
      7'h08: read_data = snapshot_ready ? held_fills : 32'd0;
      default: read_data = 32'd0;
    endcase
  end

  // SHIFT REGISTER
  // At the 48th bit of a frame the decremented hop and, for a read here, the register value
  // replace the frame's fields in the next-state value.
  logic [FRAME_BITS-1:0] modified;

  always_comb begin
    modified = frame;
    modified[7:0] = hop - 8'd1;
    if (here && !write_bit) begin
      modified[47:16] = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_stage <= '0;
      frame_stage <= '0;
    end else begin
      frame_stage <= {frame_stage[FRAME_BITS-2:0], ring_in_frame};
      if (access) begin
        for (int b = 0; b < FRAME_BITS; b++) begin
          data_stage[FRAME_BITS-1-b] <= modified[b];
        end
      end else begin
        data_stage <= {data_stage[FRAME_BITS-2:0], ring_in};
      end
    end
  end

  assign ring_out = data_stage[FRAME_BITS-1];
  assign ring_out_frame = frame_stage[FRAME_BITS-1];

endmodule
