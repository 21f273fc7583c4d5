// Unit test of the map engine against the row planning, traversal and window equations
module map_engine_tb;
  import scv_pkg::*;

  localparam int NAMED = 10;
  localparam int RANDOM_VOLUMES = 24;
  localparam int PARTIAL_LOOP = 16;
  localparam longint TIMEOUT = 5_000_000;

  // Geometries worked out from scan and grid descriptions
  localparam logic [63:0] NAMED_GEOMETRY [NAMED][7] = '{
    '{64'h00000000030305ff, 64'h000000b2000fa71c, 64'h00000472000ff4e4, 64'h00000b1c00008555,
      64'h0100800000000b76, 64'h0fc0800000001ca6, 64'hdeab2aab00004dba},
    '{64'h00000000070f213f, 64'h000002ca000fa71c, 64'h0000018c000fe672, 64'h0000023900008555,
      64'h0200800000000b76, 64'h0fc0800000001ca6, 64'hdeab2aab00004dba},
    '{64'h000000001703170f, 64'h00000500000fd800, 64'h00000533000fc400, 64'h0000080000005000,
      64'h0600800000000b76, 64'h0fc0800000001ca6, 64'hf600800000004dba},
    '{64'h0000000005090b13, 64'h00000794000fb800, 64'h000002e9000ff000, 64'h0000100000001c00,
      64'h014080000000098d, 64'h0fc0800000001ca6, 64'hec00800000004dba},
    '{64'h000000000202033f, 64'h000ff60000013b00, 64'h00000200000ffd00, 64'h0000e60000006400,
      64'h0080800000000e53, 64'hf600800000023cf5, 64'h0000800000004dba},
    '{64'h000000000001ff00, 64'h0000000000000400, 64'h0000000c000ffa00, 64'h0000140000006400,
      64'h0040800000000729, 64'h0fc0800000001ca6, 64'hf600800000004dba},
    '{64'h0000000003001705, 64'h00000800000fec00, 64'h00000001000005f7, 64'h0000000000004e20,
      64'hb25e00000003ffff, 64'h0fc0800000001ca6, 64'hf600800000004dba},
    '{64'h000000003f040507, 64'h00000200000ff800, 64'h000000cd000ffe00, 64'h0000040000005000,
      64'h1000800000008f3d, 64'h0fc0800000001ca6, 64'hf600800000004dba},
    '{64'h000000003f020407, 64'h00000200000ff800, 64'h00000800000ff000, 64'h00000c0000005000,
      64'h100080000000479f, 64'h0fc0800000001ca6, 64'hf600800000004dba},
    '{64'h000000003f27270b, 64'h00000200000ff400, 64'h00000200000fd800, 64'h0000020000000100,
      64'h10008000000016eb, 64'h0fc0800000001ca6, 64'h0000800000004dba}
  };

  typedef struct packed {
    int          volume;
    int          elevation_cell;
    logic        in_sector;
    logic [3:0]  half;
    logic [55:0] bank_addr;
    logic [1:0]  beam_lo;
    logic [3:0]  sample_lo;
    logic [3:0]  beam_mask;
    logic [3:0]  sample_mask;
    logic [6:0]  range_phase;
    logic [6:0]  azimuth_phase;
    logic [6:0]  elev_phase;
    logic [3:0]  elev_mask;
    logic [1:0]  elev_rot;
    logic        row_end;
    logic        vol_end;
    logic [7:0]  row_y;
    logic [7:0]  row_z;
  } voxel_t;

  logic        clk = 1'b0;
  longint      edge_count = 0;
  logic        rst_n = 1'b0;
  logic        cfg_wr = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic        cfg_start = 1'b0;
  logic        cfg_ready;
  logic [7:0]  ring_free;
  logic        ring_claim = 1'b0;
  logic [5:0]  ring_claim_plane = '0;
  logic        ring_claim_vol = 1'b0;
  logic        ring_load = 1'b0;
  logic [2:0]  ring_load_slot = '0;
  logic        ring_load_missing = 1'b0;
  logic        fill_req = 1'b0;
  logic        fill_grant;
  logic        credit_return = 1'b0;
  logic        win_valid;
  logic [3:0]  win_half;
  logic [55:0] win_bank_addr;
  logic [1:0]  win_beam_lo;
  logic [3:0]  win_sample_lo;
  logic [3:0]  win_beam_mask;
  logic [3:0]  win_sample_mask;
  logic [6:0]  win_range_phase;
  logic [6:0]  win_azimuth_phase;
  logic [6:0]  win_elev_phase;
  logic [3:0]  win_elev_mask;
  logic [1:0]  win_elev_rot;
  logic        win_row_end;
  logic        win_vol_end;
  logic [7:0]  win_row_y;
  logic [7:0]  win_row_z;
  logic [1:0]  scan_out;

  map_engine u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .cfg_wr            (cfg_wr),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_start         (cfg_start),
    .cfg_ready         (cfg_ready),
    .ring_free         (ring_free),
    .ring_claim        (ring_claim),
    .ring_claim_plane  (ring_claim_plane),
    .ring_claim_vol    (ring_claim_vol),
    .ring_load         (ring_load),
    .ring_load_slot    (ring_load_slot),
    .ring_load_missing (ring_load_missing),
    .fill_req          (fill_req),
    .fill_grant        (fill_grant),
    .credit_return     (credit_return),
    .win_valid         (win_valid),
    .win_half          (win_half),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .win_elev_phase    (win_elev_phase),
    .win_elev_mask     (win_elev_mask),
    .win_elev_rot      (win_elev_rot),
    .win_row_end       (win_row_end),
    .win_vol_end       (win_vol_end),
    .win_row_y         (win_row_y),
    .win_row_z         (win_row_z)
  );

  // Clock with edge count
  // The count changes ahead of the edge, and every driver acts on the falling
  // edge, as if a register had loaded the value at the rising edge before it.
  initial begin
    forever begin
      #5;
      edge_count++;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
  end

  // Volumes as sent, in stream order
  logic [63:0] volume_geometry [$][7];
  longint      volume_missing [$];
  int          volume_words [$];
  longint      load_edge [int];
  int          slot_owner [8];
  bit          stream_parity = 0;
  voxel_t      expected [$];
  int          errors = 0;
  int          checked = 0;

  // Fixed-width arithmetic
  function automatic longint wrap(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint clamp16(longint value);
    return value < -32768 ? -32768 : value > 32767 ? 32767 : value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint cordic_angle(int iteration);
    return longint'($floor($atan(2.0 ** (-iteration)) * 65536.0 + 0.5));
  endfunction

  function automatic void cordic(longint x_in, longint y_in, output longint magnitude, output longint angle);
    longint x;
    longint y;
    longint x_next;
    longint y_next;

    x = wrap(x_in, 24);
    y = wrap(y_in, 24);
    angle = 0;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        angle = angle + cordic_angle(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        angle = angle - cordic_angle(i);
      end
      x = wrap(x_next, 24);
      y = wrap(y_next, 24);
      angle = wrap(angle, 20);
    end
    magnitude = x;
  endfunction

  function automatic longint field(logic [63:0] word, int low, int bits, bit is_signed);
    longint value;

    value = longint'((word >> low) & ((64'd1 << bits) - 1));
    return is_signed ? wrap(value, bits) : value;
  endfunction

  function automatic void plan_row(logic [63:0] geometry [7], int y, int z, output longint rho, output longint pe);
    longint magnitude;
    longint phi;
    longint y_position;
    longint z_position;

    y_position = wrap(field(geometry[2], 0, 20, 1) + y * field(geometry[2], 32, 20, 1), 20);
    z_position = wrap(field(geometry[3], 0, 20, 1) + z * field(geometry[3], 32, 20, 1), 20);
    cordic(z_position, y_position, magnitude, phi);
    rho = (magnitude * 39797) >>> 16;
    pe = clamp16((phi * field(geometry[4], 0, 18, 0) + field(geometry[4], 32, 32, 1)) >>> 16);
  endfunction

  // Expected bus of every voxel of one volume
  task automatic expect_volume(int volume);
    logic [63:0] geometry [7];
    int nx;
    int ny;
    int nz;
    int planes;
    int next_row [256];
    int row_cell [int];
    longint row_rho [int];
    longint row_pe [int];
    int rows_total;
    int rows_emitted;
    longint rho;
    longint pe;
    longint ce;
    longint radius;
    longint theta;
    longint pa;
    longint pr;
    longint x_position;
    int first_beam;
    int first_sample;
    int plane;
    int beam;
    int octet;
    voxel_t voxel;

    geometry = volume_geometry[volume];
    nx = int'(field(geometry[0], 0, 8, 0)) + 1;
    ny = int'(field(geometry[0], 8, 8, 0)) + 1;
    nz = int'(field(geometry[0], 16, 8, 0)) + 1;
    planes = int'(field(geometry[0], 24, 6, 0)) + 1;
    for (int z = 0; z < nz; z++) begin
      next_row[z] = 0;
      for (int y = 0; y < ny; y++) begin
        plan_row(geometry, y, z, rho, pe);
        row_rho[256 * z + y] = rho;
        row_pe[256 * z + y] = pe;
        row_cell[256 * z + y] = int'(pe >>> 7);
      end
    end

    rows_total = ny * nz;
    rows_emitted = 0;
    for (int elevation_cell = 0; elevation_cell < planes; elevation_cell++) begin
      for (int z = 0; z < nz; z++) begin
        while (next_row[z] < ny) begin
          int y;

          y = next_row[z];
          if (row_cell[256 * z + y] > elevation_cell && elevation_cell < planes - 1) begin
            break;
          end
          rows_emitted++;
          rho = row_rho[256 * z + y];
          pe = row_pe[256 * z + y];
          ce = pe >>> 7;
          voxel = '0;
          voxel.volume = volume;
          voxel.elevation_cell = elevation_cell;
          voxel.in_sector = ce >= 0 && ce < planes;
          voxel.elev_phase = voxel.in_sector ? 7'((pe > 128 * elevation_cell ? pe : 128 * elevation_cell) - 128 * elevation_cell) : 7'd0;
          voxel.elev_rot = 2'((elevation_cell + 3) % 4);
          for (int t = 0; t < 4; t++) begin
            plane = elevation_cell - 1 + t;
            voxel.elev_mask[t] = voxel.in_sector && plane >= 0 && plane < planes && !volume_missing[volume][plane];
            voxel.half[(plane + 4) % 4] = ((plane + 8) % 8) >= 4;
          end
          voxel.row_y = 8'(y);
          voxel.row_z = 8'(z);
          for (int x = 0; x < nx; x++) begin
            x_position = wrap(field(geometry[1], 0, 20, 1) + x * field(geometry[1], 32, 20, 1), 20);
            cordic(rho, x_position, radius, theta);
            pa = clamp16((theta * field(geometry[5], 0, 18, 0) + field(geometry[5], 32, 32, 1)) >>> 16);
            pr = clamp16((radius * field(geometry[6], 0, 18, 0) + field(geometry[6], 32, 32, 1)) >>> 16);
            first_beam = int'(pa >>> 7) - 1;
            first_sample = int'(pr >>> 7) - 1;
            voxel.azimuth_phase = 7'(pa & 127);
            voxel.range_phase = 7'(pr & 127);
            voxel.beam_lo = 2'(first_beam);
            voxel.sample_lo = 4'(first_sample);
            for (int k = 0; k < 4; k++) begin
              voxel.beam_mask[k] = first_beam + k >= 0 && first_beam + k < 64;
              voxel.sample_mask[k] = first_sample + k >= 0 && first_sample + k < 128;
            end
            for (int bank = 0; bank < 8; bank++) begin
              beam = first_beam;
              while (((beam % 4) + 4) % 4 != bank % 4) begin
                beam++;
              end
              octet = int'($floor(real'(first_sample) / 8.0));
              if (((octet % 2) + 2) % 2 != bank / 4) begin
                octet++;
              end
              voxel.bank_addr[7 * bank +: 7] = {4'(clamp(beam, 0, 63) / 4), 3'(clamp(octet, 0, 15) / 2)};
            end
            voxel.row_end = x == nx - 1;
            voxel.vol_end = voxel.row_end && rows_emitted == rows_total;
            expected.push_back(voxel);
          end
          next_row[z]++;
        end
      end
    end
  endtask

  // Refill side: words through write slots
  int  words_queued = 0;
  int  words_written = 0;
  bit  background = 0;
  bit  slot_next = 0;
  bit  slot_now = 0;
  int  slots_taken = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      slot_next = 0;
      slot_now = 0;
      fill_req <= 1'b0;
    end else begin
      slot_now = slot_next;
      if (slot_now) begin
        slots_taken++;
        if (win_valid) begin
          $error("edge %0d: voxel issued in a write slot", edge_count);
          errors++;
        end
      end
      slot_next = 0;
      if (fill_grant && (background || words_queued > 0)) begin
        slot_next = 1;
        if (!background) begin
          words_queued--;
          words_written++;
        end
      end
      fill_req <= background || words_queued > 0;
    end
  end

  // Output side: the partial loop, the output queue and the credit returns
  longint arrival [$];
  int     outstanding = 0;
  int     ready_percent = 100;
  int     returned = 0;

  always @(negedge clk) begin
    credit_return <= 1'b0;
    if (!rst_n) begin
      arrival.delete();
      outstanding = 0;
    end else begin
      if (win_valid) begin
        arrival.push_back(edge_count + PARTIAL_LOOP);
        outstanding++;
        if (outstanding > CREDITS) begin
          $error("edge %0d: %0d voxels in flight, more than the credits", edge_count, outstanding);
          errors++;
        end
      end
      if (arrival.size() > 0 && arrival[0] <= edge_count && $urandom_range(99) < ready_percent) begin
        void'(arrival.pop_front());
        outstanding--;
        returned++;
        credit_return <= 1'b1;
      end
    end
  end

  // Checker
  longint first_edge [int];
  longint last_edge [int];
  int     issued [int];

  always @(negedge clk) begin
    voxel_t want;
    int plane;
    int volume_planes;

    if (rst_n && win_valid) begin
      if (expected.size() == 0) begin
        $error("edge %0d: voxel issued with none expected", edge_count);
        errors++;
      end else begin
        want = expected.pop_front();
        checked++;
        if (!first_edge.exists(want.volume)) begin
          first_edge[want.volume] = edge_count;
          issued[want.volume] = 0;
        end
        last_edge[want.volume] = edge_count;
        issued[want.volume]++;
        if (win_half !== want.half || win_bank_addr !== want.bank_addr || win_beam_lo !== want.beam_lo
            || win_sample_lo !== want.sample_lo || win_beam_mask !== want.beam_mask
            || win_sample_mask !== want.sample_mask || win_range_phase !== want.range_phase
            || win_azimuth_phase !== want.azimuth_phase || win_elev_mask !== want.elev_mask
            || win_elev_rot !== want.elev_rot || win_row_end !== want.row_end
            || win_vol_end !== want.vol_end || win_row_y !== want.row_y || win_row_z !== want.row_z
            || (want.in_sector && win_elev_phase !== want.elev_phase)) begin
          errors++;
          if (errors < 20) begin
            $error("edge %0d: volume %0d row (%0d, %0d) cell %0d: got half %h addr %h lo %h/%h mask %h/%h phase %h/%h/%h elev %h/%h ends %b%b, want half %h addr %h lo %h/%h mask %h/%h phase %h/%h/%h elev %h/%h ends %b%b",
                   edge_count, want.volume, want.row_y, want.row_z, want.elevation_cell,
                   win_half, win_bank_addr, win_beam_lo, win_sample_lo, win_beam_mask, win_sample_mask,
                   win_range_phase, win_azimuth_phase, win_elev_phase, win_elev_mask, win_elev_rot,
                   win_row_end, win_vol_end,
                   want.half, want.bank_addr, want.beam_lo, want.sample_lo, want.beam_mask, want.sample_mask,
                   want.range_phase, want.azimuth_phase, want.elev_phase, want.elev_mask, want.elev_rot,
                   want.row_end, want.vol_end);
          end
        end

        // Every plane the window reads is loaded and still in its slot
        volume_planes = int'(field(volume_geometry[want.volume][0], 24, 6, 0)) + 1;
        for (int t = 0; t < 4; t++) begin
          plane = want.elevation_cell - 1 + t;
          if (plane >= 0 && plane < volume_planes) begin
            if (!load_edge.exists(64 * want.volume + plane) || load_edge[64 * want.volume + plane] + 2 > edge_count
                || slot_owner[plane % 8] != 64 * want.volume + plane) begin
              $error("edge %0d: volume %0d cell %0d issued before plane %0d was in its slot",
                     edge_count, want.volume, want.elevation_cell, plane);
              errors++;
            end
          end
        end
      end
    end
  end

  // Host side: geometry, then every plane of the volume
  task automatic send_volume(int volume);
    logic [63:0] geometry [7];
    int planes;
    int slot;
    bit parity;

    geometry = volume_geometry[volume];
    planes = int'(field(geometry[0], 24, 6, 0)) + 1;
    expect_volume(volume);

    do begin
      @(negedge clk);
    end while (!cfg_ready);
    for (int beat = 1; beat <= 7; beat++) begin
      cfg_wr <= 1'b1;
      cfg_addr <= 3'(beat);
      cfg_data <= geometry[beat-1];
      @(negedge clk);
    end
    cfg_wr <= 1'b0;
    cfg_start <= 1'b1;
    @(negedge clk);
    cfg_start <= 1'b0;
    parity = stream_parity;
    stream_parity = !stream_parity;

    for (int plane = 0; plane < planes; plane++) begin
      slot = plane % 8;
      while (!ring_free[slot]) begin
        @(negedge clk);
      end
      ring_claim <= 1'b1;
      ring_claim_plane <= 6'(plane);
      ring_claim_vol <= parity;
      slot_owner[slot] = 64 * volume + plane;
      @(negedge clk);
      ring_claim <= 1'b0;
      if (!volume_missing[volume][plane] && volume_words[volume] > 0) begin
        words_written = 0;
        words_queued = volume_words[volume];
        while (words_written < volume_words[volume] || slot_next) begin
          @(negedge clk);
        end
      end
      ring_load <= 1'b1;
      ring_load_slot <= 3'(slot);
      ring_load_missing <= volume_missing[volume][plane];
      load_edge[64 * volume + plane] = edge_count + 1;
      @(negedge clk);
      ring_load <= 1'b0;
    end
  endtask

  task automatic wait_drained();
    longint start;

    start = edge_count;
    while (expected.size() > 0 && edge_count - start < TIMEOUT) begin
      @(negedge clk);
    end
    if (expected.size() > 0) begin
      $display("waiting for volume %0d row (%0d, %0d) in cell %0d, ring free %b loaded %b",
               expected[0].volume, expected[0].row_y, expected[0].row_z, expected[0].elevation_cell,
               ring_free, u_dut.u_ring.loaded);
      $error("timeout with %0d voxels still expected", expected.size());
      errors++;
      $finish;
    end
  endtask

  task automatic add_volume(logic [63:0] geometry [7], longint missing, int words);
    volume_geometry.push_back(geometry);
    volume_missing.push_back(missing);
    volume_words.push_back(words);
  endtask

  function automatic longint random_missing(int percent);
    longint missing;

    missing = 0;
    for (int plane = 0; plane < 64; plane++) begin
      if ($urandom_range(99) < percent) begin
        missing[plane] = 1'b1;
      end
    end
    return missing;
  endfunction

  // Random geometry with every coordinate inside 20 bits and z in front of the probe
  function automatic void random_geometry(output logic [63:0] geometry [7]);
    int nx;
    int ny;
    int nz;
    int step;
    int origin;
    int scale;
    int offset;

    nx = $urandom_range(16, 1);
    ny = $urandom_range(16, 1);
    nz = $urandom_range(8, 1);
    geometry[0] = 64'(nx - 1) | 64'(ny - 1) << 8 | 64'(nz - 1) << 16 | 64'($urandom_range(63)) << 24;
    for (int axis = 1; axis <= 3; axis++) begin
      step = $urandom_range(60000) - 30000;
      if (axis == 3) begin
        step = $urandom_range(30000);
        origin = $urandom_range(250000, 1);
      end else begin
        origin = $urandom_range(500000) - 250000;
      end
      geometry[axis] = 64'(origin & 20'hfffff) | 64'(step & 20'hfffff) << 32;
    end
    for (int mapping = 4; mapping <= 6; mapping++) begin
      if ($urandom_range(1)) begin
        scale = $urandom_range(262143);
        offset = $urandom();
      end else begin
        scale = $urandom_range(4000);
        offset = $urandom_range(32'h3fffffff) - 32'h1fffffff;
      end
      geometry[mapping] = 64'(scale) | 64'(unsigned'(offset)) << 32;
    end
  endfunction

  function automatic real rate(int volume);
    return real'(issued[volume]) / real'(last_edge[volume] - first_edge[volume] + 1);
  endfunction

  initial begin
    logic [63:0] geometry [7];
    int volume;
    int first_named;
    int first_random;
    bit quick;

    // +quick keeps the run short enough for a four-state simulator
    quick = $test$plusargs("quick");
    for (int slot = 0; slot < 8; slot++) begin
      slot_owner[slot] = -1;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (cfg_ready !== 1'b1 || ring_free !== 8'hff || win_valid !== 1'b0 || fill_grant !== 1'b0) begin
      $error("outputs after reset: cfg_ready %b ring_free %h win_valid %b fill_grant %b",
             cfg_ready, ring_free, win_valid, fill_grant);
      errors++;
    end

    // Full-width rows with the output always ready and no refill
    // With two range lanes a voxel issues every second cycle, so the rates halve.
    if (!quick) begin
      add_volume(NAMED_GEOMETRY[0], 0, 0);
      send_volume(0);
      wait_drained();
      if (rate(0) < 1.0 * RANGE_LANES / 4 - 0.001 || (RANGE_LANES == 4 && rate(0) != 1.0)) begin
        $error("voxels per cycle %f without refill", rate(0));
        errors++;
      end

      // The same with a write waiting in every cycle
      add_volume(NAMED_GEOMETRY[0], 0, 0);
      background = 1;
      send_volume(1);
      wait_drained();
      background = 0;
      if (rate(1) < 0.9375 * RANGE_LANES / 4 - 0.001) begin
        $error("voxels per cycle %f with refill", rate(1));
        errors++;
      end
      $display("voxels per cycle: %f without refill, %f with a write always waiting", rate(0), rate(1));
    end

    // Named geometries, streamed back to back with missing planes and backpressure
    ready_percent = 60;
    first_named = volume_geometry.size();
    for (int name = 0; name < NAMED; name++) begin
      if (!quick || name == 6 || name == 8) begin
        add_volume(NAMED_GEOMETRY[name], random_missing(10), $urandom_range(40));
      end
    end
    fork
      begin
        for (int index = first_named; index < volume_geometry.size(); index++) begin
          send_volume(index);
        end
      end
      begin
        repeat (200) begin
          repeat ($urandom_range(3000, 100)) @(negedge clk);
          background = $urandom_range(3) == 0;
        end
        background = 0;
      end
    join_any
    disable fork;
    background = 0;
    wait_drained();

    // Random geometries
    ready_percent = 80;
    first_random = volume_geometry.size();
    for (int index = 0; index < (quick ? 2 : RANDOM_VOLUMES); index++) begin
      random_geometry(geometry);
      add_volume(geometry, random_missing(15), $urandom_range(8));
      send_volume(first_random + index);
    end
    wait_drained();

    // Reset in the middle of a volume, then a volume from a clean start
    ready_percent = 100;
    add_volume(NAMED_GEOMETRY[quick ? 6 : 1], 0, 4);
    volume = volume_geometry.size() - 1;
    fork
      send_volume(volume);
    join_none
    while (!issued.exists(volume) || issued[volume] < (quick ? 50 : 3000)) begin
      @(negedge clk);
    end
    disable fork;
    rst_n <= 1'b0;
    cfg_wr <= 1'b0;
    cfg_start <= 1'b0;
    ring_claim <= 1'b0;
    ring_load <= 1'b0;
    words_queued = 0;
    repeat (3) @(negedge clk);
    expected.delete();
    stream_parity = 0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_owner[slot] = -1;
    end
    rst_n <= 1'b1;
    @(negedge clk);
    if (cfg_ready !== 1'b1 || ring_free !== 8'hff || win_valid !== 1'b0 || fill_grant !== 1'b0) begin
      $error("outputs after a reset in traffic: cfg_ready %b ring_free %h win_valid %b fill_grant %b",
             cfg_ready, ring_free, win_valid, fill_grant);
      errors++;
    end
    add_volume(NAMED_GEOMETRY[quick ? 8 : 3], random_missing(10), 4);
    send_volume(volume + 1);
    wait_drained();

    repeat (50) @(negedge clk);
    if (win_valid || outstanding != 0) begin
      $error("traffic after the last volume");
      errors++;
    end
    $display("%0d voxels checked in %0d volumes and %0d cycles, %0d write slots, %0d errors",
             checked, volume_geometry.size(), edge_count, slots_taken, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
