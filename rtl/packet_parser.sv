// The packet parser reads the input FIFO one word at a time, checks each
// packet's type and length, and turns plane and kernel data into refill words.
// A plane header first settles the ring: at a volume start it closes the
// previous volume with missing planes, applies pending PLL settings and writes
// the geometry to the map engine, and then claims the plane's slot. Geometry
// and PLL packets only fill pending registers, so they never hold the stream.
module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic        word_start,
  output logic        word_take,

  output logic        refill_push,
  output logic [3:0]  refill_partitions,
  output logic [3:0]  refill_bank,
  output logic [7:0]  refill_address,
  input  logic        refill_room,
  input  logic        refill_empty,

  output logic        geometry_write,
  output logic [2:0]  geometry_index,
  output logic        geometry_commit,
  output logic [2:0]  geometry_read_index,
  input  logic [63:0] geometry_read_data,
  input  logic [5:0]  geometry_planes_m1,

  output logic        cfg_wr,
  output logic [2:0]  cfg_addr,
  output logic [63:0] cfg_data,
  output logic        cfg_start,
  input  logic        cfg_ready,

  input  logic [7:0]  ring_free,
  output logic        ring_claim,
  output logic [5:0]  ring_claim_plane,
  output logic        ring_claim_vol,
  output logic        ring_load,
  output logic [2:0]  ring_load_slot,
  output logic        ring_load_missing,

  output logic        elev_wr,
  output logic [6:0]  elev_addr,
  output logic [63:0] elev_data,

  input  logic        vol_done,
  output logic        pll_request,
  output logic [15:0] pll_settings,
  input  logic        pll_done,
  output logic        status_error
);

  localparam logic [3:0] TYPE_PLANE = 4'd1;
  localparam logic [3:0] TYPE_GEOMETRY = 4'd2;
  localparam logic [3:0] TYPE_RANGE = 4'd3;
  localparam logic [3:0] TYPE_AZIMUTH = 4'd4;
  localparam logic [3:0] TYPE_ELEVATION = 4'd5;
  localparam logic [3:0] TYPE_PLL = 4'd6;
  localparam logic [3:0] TYPE_STATUS = 4'd7;

  localparam logic [3:0] RANGE_TABLE = 4'd8;
  localparam logic [3:0] AZIMUTH_TABLE = 4'd9;

  localparam logic [9:0] LAST_PLANE_BEAT = 10'd1023;
  localparam logic [9:0] LAST_KERNEL_BEAT = 10'd127;
  localparam logic [9:0] LAST_GEOMETRY_BEAT = 10'd6;

  typedef enum logic [3:0] {
    HEADER,
    MISSING_CLAIM,
    MISSING_LOAD,
    PLL_WAIT,
    PLL_REQUEST,
    PLL_RELEASE,
    CONFIG_WAIT,
    CONFIG_WRITE,
    CONFIG_START,
    PLANE_CLAIM,
    PLANE_DATA,
    PLANE_LOAD,
    GEOMETRY,
    PLL_SETTINGS,
    KERNEL_WAIT,
    KERNEL_DATA
  } state_t;

  state_t      state;
  state_t      state_next;

  // Packet and loop registers
  logic [5:0]  header_plane;
  logic        header_last;
  logic        plane_packet;
  logic        range_packet;
  logic        elevation_packet;
  logic [6:0]  plane_index;
  logic [6:0]  plane_index_next;
  logic [6:0]  loop_end;
  logic [6:0]  loop_end_next;
  logic        loop_closing;
  logic        loop_closing_next;
  logic [9:0]  beat_count;
  logic [9:0]  beat_count_next;
  logic        load_missing;
  logic        load_missing_next;

  // Volume bookkeeping
  logic        volume_open;
  logic        volume_parity;
  logic [5:0]  volume_planes_m1;
  logic [6:0]  next_plane;
  logic [2:0]  volumes_in_flight;
  logic [2:0]  config_holdoff;
  logic        pll_pending;
  logic        packet_cut;
  logic [7:0]  slot_claimed;

  // Bits 31:30 are reserved in every geometry beat and are not registered.
  logic [61:0] config_word;

  // Map engine inputs, registered
  logic [7:0]  ring_free_seen;
  logic        cfg_ready_seen;
  logic        vol_done_seen;

  // Actions of the current cycle
  logic        header_capture;
  logic        claim;
  logic [5:0]  claim_plane;
  logic        plane_claimed;
  logic        load;
  logic [2:0]  load_slot;
  logic        load_missing_now;
  logic        config_write;
  logic        config_start;
  logic        elevation_write;
  logic        pll_capture;
  logic        pll_raise;
  logic        pll_drop;
  logic        pll_applied;
  logic        error;
  logic        error_clear;

  logic        cut;
  logic [3:0]  header_type;
  logic [5:0]  header_index;
  logic        header_volume_start;
  logic        planes_expected;
  logic        plane_dropped;
  logic [7:0]  slot_available;
  logic        last_plane_beat;
  logic        last_kernel_beat;

  // A stream reset cuts the packet from the cycle after its first, which
  // keeps core_clear_n off the word take. The word register empties in that
  // first cycle, so at most one word from before the reset is still read.
  assign cut = packet_cut || (word_valid && word_start);

  assign header_type = word_data[63:60];
  assign header_index = word_data[5:0];
  assign header_volume_start = word_data[8];

  assign planes_expected = volume_open && (next_plane <= {1'b0, volume_planes_m1});
  assign plane_dropped = !volume_open
                      || ({1'b0, header_index} < next_plane)
                      || (header_index > volume_planes_m1);
  assign slot_available = ring_free_seen & ~slot_claimed;
  assign last_plane_beat = beat_count == LAST_PLANE_BEAT;
  assign last_kernel_beat = beat_count == LAST_KERNEL_BEAT;

  // Next state and actions
  always_comb begin
    state_next = state;
    plane_index_next = plane_index;
    loop_end_next = loop_end;
    loop_closing_next = loop_closing;
    beat_count_next = beat_count;
    load_missing_next = load_missing;
    word_take = 1'b0;
    refill_push = 1'b0;
    header_capture = 1'b0;
    claim = 1'b0;
    claim_plane = plane_index[5:0];
    plane_claimed = 1'b0;
    load = 1'b0;
    load_slot = plane_index[2:0];
    load_missing_now = 1'b1;
    config_write = 1'b0;
    config_start = 1'b0;
    elevation_write = 1'b0;
    geometry_write = 1'b0;
    geometry_commit = 1'b0;
    pll_capture = 1'b0;
    pll_raise = 1'b0;
    pll_drop = 1'b0;
    pll_applied = 1'b0;
    error = 1'b0;
    error_clear = 1'b0;

    case (state)
      HEADER: begin
        if (word_valid) begin
          word_take = 1'b1;
          if (word_start) begin
            header_capture = 1'b1;
            beat_count_next = '0;
            case (header_type)
              TYPE_PLANE: begin
                if (header_volume_start) begin
                  error = word_last;
                  if (planes_expected) begin
                    plane_index_next = next_plane;
                    loop_end_next = {1'b0, volume_planes_m1} + 7'd1;
                    loop_closing_next = 1'b1;
                    state_next = MISSING_CLAIM;
                  end else begin
                    state_next = PLL_WAIT;
                  end
                end else if (plane_dropped) begin
                  error = 1'b1;
                end else begin
                  error = word_last;
                  plane_index_next = next_plane;
                  loop_end_next = {1'b0, header_index};
                  loop_closing_next = 1'b0;
                  state_next = MISSING_CLAIM;
                end
              end
              TYPE_GEOMETRY: begin
                if (word_last) begin
                  error = 1'b1;
                end else begin
                  state_next = GEOMETRY;
                end
              end
              TYPE_RANGE, TYPE_AZIMUTH, TYPE_ELEVATION: begin
                if (planes_expected || word_last) begin
                  error = 1'b1;
                end else begin
                  state_next = KERNEL_WAIT;
                end
              end
              TYPE_PLL: begin
                if (word_last) begin
                  error = 1'b1;
                end else begin
                  state_next = PLL_SETTINGS;
                end
              end
              TYPE_STATUS: begin
                error_clear = word_last;
                error = !word_last;
              end
              default: begin
                error = 1'b1;
              end
            endcase
          end
        end
      end

      // Planes marked missing, each claimed and then loaded
      MISSING_CLAIM: begin
        if (plane_index == loop_end) begin
          state_next = loop_closing ? PLL_WAIT : PLANE_CLAIM;
        end else if (slot_available[plane_index[2:0]]) begin
          claim = 1'b1;
          state_next = MISSING_LOAD;
        end
      end

      MISSING_LOAD: begin
        load = 1'b1;
        plane_index_next = plane_index + 7'd1;
        state_next = MISSING_CLAIM;
      end

      // PLL settings between volumes
      PLL_WAIT: begin
        if (!pll_pending) begin
          state_next = CONFIG_WAIT;
        end else if (volumes_in_flight == 3'd0) begin
          pll_raise = 1'b1;
          state_next = PLL_REQUEST;
        end
      end

      PLL_REQUEST: begin
        if (pll_done) begin
          pll_drop = 1'b1;
          state_next = PLL_RELEASE;
        end
      end

      PLL_RELEASE: begin
        if (!pll_done) begin
          pll_applied = 1'b1;
          state_next = CONFIG_WAIT;
        end
      end

      // Geometry into the map engine
      CONFIG_WAIT: begin
        if (cfg_ready_seen && (config_holdoff == 3'd0)) begin
          beat_count_next = 10'd1;
          state_next = CONFIG_WRITE;
        end
      end

      CONFIG_WRITE: begin
        config_write = 1'b1;
        beat_count_next = beat_count + 10'd1;
        if (beat_count[2:0] == 3'd7) begin
          state_next = CONFIG_START;
        end
      end

      CONFIG_START: begin
        config_start = 1'b1;
        if (header_plane > geometry_planes_m1) begin
          error = 1'b1;
          state_next = HEADER;
        end else begin
          plane_index_next = '0;
          loop_end_next = {1'b0, header_plane};
          loop_closing_next = 1'b0;
          state_next = MISSING_CLAIM;
        end
      end

      // Plane data
      PLANE_CLAIM: begin
        claim_plane = header_plane;
        if (slot_available[header_plane[2:0]]) begin
          claim = 1'b1;
          plane_claimed = 1'b1;
          beat_count_next = '0;
          if (header_last) begin
            load_missing_next = 1'b1;
            state_next = PLANE_LOAD;
          end else begin
            state_next = PLANE_DATA;
          end
        end
      end

      PLANE_DATA: begin
        if (cut) begin
          error = 1'b1;
          load_missing_next = 1'b1;
          state_next = PLANE_LOAD;
        end else if (word_valid && refill_room) begin
          word_take = 1'b1;
          refill_push = 1'b1;
          beat_count_next = beat_count + 10'd1;
          if (word_last || last_plane_beat) begin
            error = !(word_last && last_plane_beat);
            load_missing_next = !(word_last && last_plane_beat);
            state_next = PLANE_LOAD;
          end
        end
      end

      // Load after the last write
      PLANE_LOAD: begin
        load_slot = header_plane[2:0];
        load_missing_now = load_missing;
        if (refill_empty) begin
          load = 1'b1;
          state_next = HEADER;
        end
      end

      // Configuration packets
      GEOMETRY: begin
        if (cut) begin
          error = 1'b1;
          state_next = HEADER;
        end else if (word_valid) begin
          word_take = 1'b1;
          geometry_write = 1'b1;
          beat_count_next = beat_count + 10'd1;
          if (beat_count == LAST_GEOMETRY_BEAT) begin
            geometry_commit = word_last;
            error = !word_last;
            state_next = HEADER;
          end else if (word_last) begin
            error = 1'b1;
            state_next = HEADER;
          end
        end
      end

      PLL_SETTINGS: begin
        if (cut) begin
          error = 1'b1;
          state_next = HEADER;
        end else if (word_valid) begin
          word_take = 1'b1;
          pll_capture = word_last;
          error = !word_last;
          state_next = HEADER;
        end
      end

      // Kernels between volumes
      KERNEL_WAIT: begin
        if (volumes_in_flight == 3'd0) begin
          state_next = KERNEL_DATA;
        end
      end

      KERNEL_DATA: begin
        if (cut) begin
          error = 1'b1;
          state_next = HEADER;
        end else if (word_valid && (refill_room || elevation_packet)) begin
          word_take = 1'b1;
          elevation_write = elevation_packet;
          refill_push = !elevation_packet;
          beat_count_next = beat_count + 10'd1;
          if (word_last || last_kernel_beat) begin
            error = !(word_last && last_kernel_beat);
            state_next = HEADER;
          end
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Refill word
  always_comb begin
    if (plane_packet) begin
      refill_partitions = 4'b0001 << header_plane[1:0];
      refill_bank = {1'b0, beat_count[0], beat_count[5:4]};
      refill_address = {header_plane[2], beat_count[9:6], beat_count[3:1]};
    end else begin
      refill_partitions = 4'b1111;
      refill_bank = range_packet ? RANGE_TABLE : AZIMUTH_TABLE;
      refill_address = {1'b0, beat_count[6:0]};
    end
  end

  assign geometry_index = beat_count[2:0] + 3'd1;
  assign geometry_read_index = beat_count[2:0];

  // Parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    plane_index <= plane_index_next;
    loop_end <= loop_end_next;
    loop_closing <= loop_closing_next;
    beat_count <= beat_count_next;
    load_missing <= load_missing_next;
    if (header_capture) begin
      header_plane <= header_index;
      header_last <= word_last;
      plane_packet <= header_type == TYPE_PLANE;
      range_packet <= header_type == TYPE_RANGE;
      elevation_packet <= header_type == TYPE_ELEVATION;
    end
  end

  // A reset of the stream side cuts the packet in progress. The flag waits
  // until the parser next reads packet data, because the header may still be
  // busy with the ring or the map engine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_cut <= 1'b0;
    end else if (!core_clear_n) begin
      packet_cut <= 1'b1;
    end else if (state_next == HEADER) begin
      packet_cut <= 1'b0;
    end
  end

  // Volumes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      volume_open <= 1'b0;
      volume_parity <= 1'b0;
      volume_planes_m1 <= '0;
      next_plane <= '0;
    end else if (config_start) begin
      volume_open <= 1'b1;
      volume_parity <= volume_open ? !volume_parity : 1'b0;
      volume_planes_m1 <= geometry_planes_m1;
      next_plane <= '0;
    end else if (plane_claimed) begin
      next_plane <= {1'b0, header_plane} + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      volumes_in_flight <= '0;
    end else if (config_start && !vol_done_seen) begin
      volumes_in_flight <= volumes_in_flight + 3'd1;
    end else if (vol_done_seen && !config_start) begin
      volumes_in_flight <= volumes_in_flight - 3'd1;
    end
  end

  // The map engine needs a few cycles to drop cfg_ready after a start, so the
  // registered copy is not trusted until this count runs out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_holdoff <= '0;
    end else if (config_start) begin
      config_holdoff <= 3'd7;
    end else if (config_holdoff != 3'd0) begin
      config_holdoff <= config_holdoff - 3'd1;
    end
  end

  // Map engine inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free_seen <= '0;
      cfg_ready_seen <= 1'b0;
      vol_done_seen <= 1'b0;
    end else begin
      ring_free_seen <= ring_free;
      cfg_ready_seen <= cfg_ready;
      vol_done_seen <= vol_done;
    end
  end

  // A claimed slot stays blocked until ring_free shows it busy, so a stale
  // free bit never lets two planes into one slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_claimed <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (claim && (claim_plane[2:0] == 3'(slot))) begin
          slot_claimed[slot] <= 1'b1;
        end else if (!ring_free_seen[slot]) begin
          slot_claimed[slot] <= 1'b0;
        end
      end
    end
  end

  // PLL settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_pending <= 1'b0;
      pll_request <= 1'b0;
    end else begin
      if (pll_capture) begin
        pll_pending <= 1'b1;
      end else if (pll_applied) begin
        pll_pending <= 1'b0;
      end
      if (pll_raise) begin
        pll_request <= 1'b1;
      end else if (pll_drop) begin
        pll_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pll_capture) begin
      pll_settings <= word_data[15:0];
    end
  end

  // Output strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_start <= 1'b0;
      ring_claim <= 1'b0;
      ring_load <= 1'b0;
      elev_wr <= 1'b0;
      status_error <= 1'b0;
    end else begin
      cfg_wr <= config_write;
      cfg_start <= config_start;
      ring_claim <= claim;
      ring_load <= load;
      elev_wr <= elevation_write;
      status_error <= (status_error && !error_clear) || error;
    end
  end

  // Output fields
  assign cfg_data = {config_word[61:30], 2'b00, config_word[29:0]};

  always_ff @(posedge clk) begin
    if (config_write) begin
      cfg_addr <= beat_count[2:0];
      config_word <= {geometry_read_data[63:32], geometry_read_data[29:0]};
    end
    if (claim) begin
      ring_claim_plane <= claim_plane;
      ring_claim_vol <= volume_parity;
    end
    if (load) begin
      ring_load_slot <= load_slot;
      ring_load_missing <= load_missing_now;
    end
    if (elevation_packet) begin
      elev_addr <= beat_count[6:0];
      elev_data <= word_data;
    end
  end

  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Changes between volumes only
  elevation_idle : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    elevation_write |-> (volumes_in_flight == 3'd0)
  );

  pll_idle : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    pll_raise |-> (volumes_in_flight == 3'd0)
  );

  volume_count : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    vol_done_seen |-> ((volumes_in_flight != 3'd0) || config_start)
  );

endmodule
