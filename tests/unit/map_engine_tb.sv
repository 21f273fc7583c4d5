// Map engine testbench against the row planning, traversal and window equations
module map_engine_tb;
  import scv_pkg::*;

  localparam int NAMED = 10;
  localparam int RANDOM_VOLUMES = 24;
  localparam int PARTIAL_LOOP = 16;
  localparam longint TIMEOUT = 100_000;
  localparam int RESET_CYCLES = 8;
  localparam longint RUN_LIMIT_EDGES = 600_000;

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

  map_engine dut (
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

  // Run options
  string       test_name = "named";
  int unsigned seed = 1;
  real         period = 10.0;

  // Clock with edge count
  // The count changes ahead of the edge, and every driver acts on the falling
  // edge, as if a register had loaded the value at the rising edge before it.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      edge_count++;
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // Failures
  int errors = 0;
  int checked = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s", message);
    end
  endfunction

  // Random numbers (xorshift), seeded by +seed
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int high, int low = 0);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Volumes as sent, in stream order
  logic [63:0] volume_geometry [$][7];
  longint      volume_missing [$];
  int          volume_words [$];
  longint      load_edge [int];
  int          slot_owner [8];
  bit          stream_parity = 0;
  voxel_t      expected [$];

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
          fail($sformatf("edge %0d: voxel issued in a write slot", edge_count));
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
          fail($sformatf("edge %0d: %0d voxels in flight, more than the credits", edge_count, outstanding));
        end
      end
      if (arrival.size() > 0 && arrival[0] <= edge_count && random_range(99) < ready_percent) begin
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
        fail($sformatf("edge %0d: voxel issued with none expected", edge_count));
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
          fail($sformatf("edge %0d: volume %0d row (%0d, %0d) cell %0d: got half %h addr %h lo %h/%h mask %h/%h phase %h/%h/%h elev %h/%h ends %b%b, want half %h addr %h lo %h/%h mask %h/%h phase %h/%h/%h elev %h/%h ends %b%b",
                 edge_count, want.volume, want.row_y, want.row_z, want.elevation_cell,
                 win_half, win_bank_addr, win_beam_lo, win_sample_lo, win_beam_mask, win_sample_mask,
                 win_range_phase, win_azimuth_phase, win_elev_phase, win_elev_mask, win_elev_rot,
                 win_row_end, win_vol_end,
                 want.half, want.bank_addr, want.beam_lo, want.sample_lo, want.beam_mask, want.sample_mask,
                 want.range_phase, want.azimuth_phase, want.elev_phase, want.elev_mask, want.elev_rot,
                 want.row_end, want.vol_end));
        end

        // Every plane the window reads is loaded and still in its slot
        volume_planes = int'(field(volume_geometry[want.volume][0], 24, 6, 0)) + 1;
        for (int t = 0; t < 4; t++) begin
          plane = want.elevation_cell - 1 + t;
          if (plane >= 0 && plane < volume_planes) begin
            if (!load_edge.exists(64 * want.volume + plane) || load_edge[64 * want.volume + plane] + 2 > edge_count
                || slot_owner[plane % 8] != 64 * want.volume + plane) begin
              fail($sformatf("edge %0d: volume %0d cell %0d issued before plane %0d was in its slot",
                     edge_count, want.volume, want.elevation_cell, plane));
            end
          end
        end
      end
    end
  end

  // Ring fields are only valid with their strobe, so they carry noise between strobes
  task automatic ring_noise();
    ring_claim_plane <= 6'(random_word());
    ring_claim_vol <= 1'(random_word());
    ring_load_slot <= 3'(random_word());
    ring_load_missing <= 1'(random_word());
  endtask

  task automatic ring_wait();
    @(negedge clk);
    ring_noise();
  endtask

  // Host side: geometry, then every plane of the volume
  // A plane may wait up to plane_delay cycles before its claim, as when the
  // stream runs behind the issue stage.
  int plane_delay = 0;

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
    // Address and data are only valid with the strobe, so they carry noise
    // between writes. The address first repeats the last beat's.
    cfg_wr <= 1'b0;
    cfg_addr <= 3'd7;
    cfg_data <= {random_word(), random_word()};
    cfg_start <= 1'b1;
    @(negedge clk);
    cfg_addr <= 3'(random_range(7));
    cfg_data <= {random_word(), random_word()};
    cfg_start <= 1'b0;
    parity = stream_parity;
    stream_parity = !stream_parity;

    for (int plane = 0; plane < planes; plane++) begin
      slot = plane % 8;
      if (plane_delay > 0) begin
        repeat (random_range(plane_delay)) ring_wait();
      end
      while (!ring_free[slot]) begin
        ring_wait();
      end
      ring_claim <= 1'b1;
      ring_claim_plane <= 6'(plane);
      ring_claim_vol <= parity;
      slot_owner[slot] = 64 * volume + plane;
      @(negedge clk);
      ring_claim <= 1'b0;
      ring_noise();
      if (!volume_missing[volume][plane] && volume_words[volume] > 0) begin
        words_written = 0;
        words_queued = volume_words[volume];
        while (words_written < volume_words[volume] || slot_next) begin
          ring_wait();
        end
      end
      ring_load <= 1'b1;
      ring_load_slot <= 3'(slot);
      ring_load_missing <= volume_missing[volume][plane];
      load_edge[64 * volume + plane] = edge_count + 1;
      @(negedge clk);
      ring_load <= 1'b0;
      ring_noise();
    end
  endtask

  task automatic wait_drained();
    longint start;

    start = edge_count;
    while (expected.size() > 0 && edge_count - start < TIMEOUT) begin
      @(negedge clk);
    end
    if (expected.size() > 0) begin
      fail($sformatf("timeout with %0d voxels still expected, next volume %0d row (%0d, %0d) in cell %0d, ring free %b",
                     expected.size(), expected[0].volume, expected[0].row_y, expected[0].row_z,
                     expected[0].elevation_cell, ring_free));
      finish_run();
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
      if (random_range(99) < percent) begin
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

    nx = random_range(16, 1);
    ny = random_range(16, 1);
    nz = random_range(8, 1);
    geometry[0] = 64'(nx - 1) | 64'(ny - 1) << 8 | 64'(nz - 1) << 16 | 64'(random_range(63)) << 24;
    for (int axis = 1; axis <= 3; axis++) begin
      step = random_range(60000) - 30000;
      if (axis == 3) begin
        step = random_range(30000);
        origin = random_range(250000, 1);
      end else begin
        origin = random_range(500000) - 250000;
      end
      geometry[axis] = 64'(origin & 20'hfffff) | 64'(step & 20'hfffff) << 32;
    end
    for (int mapping = 4; mapping <= 6; mapping++) begin
      if (random_range(1)) begin
        scale = random_range(262143);
        offset = random_word();
      end else begin
        scale = random_range(4000);
        offset = random_range(32'h3fffffff) - 32'h1fffffff;
      end
      geometry[mapping] = 64'(scale) | 64'(unsigned'(offset)) << 32;
    end
  endfunction

  function automatic real rate(int volume);
    return real'(issued[volume]) / real'(last_edge[volume] - first_edge[volume] + 1);
  endfunction

  function automatic void finish_run();
    $display("%s: %0d voxels checked in %0d cycles, %0d write slots, %0d errors",
             test_name, checked, edge_count, slots_taken, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed %0d checks", test_name, errors);
    end
    $finish;
  endfunction

  // Watchdog
  initial begin
    wait (edge_count > RUN_LIMIT_EDGES);
    fail("run did not end");
    finish_run();
  end

  // Reset with the host and refill sides idle, then the outputs in the first cycle after it
  task automatic reset_pulse(int cycles);
    rst_n <= 1'b0;
    cfg_wr <= 1'b0;
    cfg_start <= 1'b0;
    ring_claim <= 1'b0;
    ring_load <= 1'b0;
    words_queued = 0;
    background = 0;
    repeat (cycles) @(negedge clk);
    expected.delete();
    stream_parity = 0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_owner[slot] = -1;
    end
    rst_n <= 1'b1;
    @(negedge clk);
    if (cfg_ready !== 1'b1 || ring_free !== 8'hff || win_valid !== 1'b0 || fill_grant !== 1'b0) begin
      fail($sformatf("outputs after reset: cfg_ready %b ring_free %h win_valid %b fill_grant %b",
                     cfg_ready, ring_free, win_valid, fill_grant));
    end
  endtask

  // Rows of 256 voxels with the output always ready, without refill and with a write always waiting
  // With two range lanes a voxel issues every second cycle, so the rates halve.
  task automatic run_workload();
    add_volume(NAMED_GEOMETRY[0], 0, 0);
    send_volume(0);
    wait_drained();
    if (rate(0) < 1.0 * RANGE_LANES / 4 - 0.001 || (RANGE_LANES == 4 && rate(0) != 1.0)) begin
      fail($sformatf("voxels per cycle %f without refill", rate(0)));
    end

    add_volume(NAMED_GEOMETRY[0], 0, 0);
    background = 1;
    send_volume(1);
    wait_drained();
    background = 0;
    if (rate(1) < 0.9375 * RANGE_LANES / 4 - 0.001) begin
      fail($sformatf("voxels per cycle %f with refill", rate(1)));
    end
    $display("voxels per cycle: %f without refill, %f with a write always waiting", rate(0), rate(1));
  endtask

  // Named geometries, streamed back to back with missing planes and backpressure
  task automatic run_named();
    ready_percent = 60;
    for (int name = 0; name < NAMED; name++) begin
      add_volume(NAMED_GEOMETRY[name], random_missing(10), random_range(40));
    end
    fork
      begin
        for (int index = 0; index < volume_geometry.size(); index++) begin
          send_volume(index);
        end
      end
      begin
        repeat (200) begin
          repeat (random_range(3000, 100)) @(negedge clk);
          background = random_range(3) == 0;
        end
        background = 0;
      end
    join_any
    disable fork;
    background = 0;
    wait_drained();
  endtask

  // Random geometries
  task automatic run_random();
    logic [63:0] geometry [7];

    ready_percent = 80;
    for (int index = 0; index < RANDOM_VOLUMES; index++) begin
      random_geometry(geometry);
      add_volume(geometry, random_missing(15), random_range(8));
      send_volume(index);
    end
    wait_drained();
  endtask

  // Reset in the middle of a volume, then a volume from a clean start
  task automatic run_reset();
    int volume;

    add_volume(NAMED_GEOMETRY[1], 0, 4);
    volume = volume_geometry.size() - 1;
    fork
      send_volume(volume);
    join_none
    while (!issued.exists(volume) || issued[volume] < 3000) begin
      @(negedge clk);
    end
    disable fork;
    reset_pulse(RESET_CYCLES);
    add_volume(NAMED_GEOMETRY[3], random_missing(10), 4);
    send_volume(volume + 1);
    wait_drained();
  endtask

  // Tall volumes: every entry of the per-z table
  // The mappings are those of named geometry 7. Rows spread over several cells
  // at every z, and over fewer as z grows, so every entry is written and read
  // in several cells and no two distant entries hold the same row.
  task automatic run_tall();
    logic [63:0] geometry [7];

    ready_percent = 90;
    for (int index = 0; index < 2; index++) begin
      geometry = NAMED_GEOMETRY[7];
      geometry[0] = 64'(random_range(1)) | 64'(7) << 8 | 64'(255) << 16 | 64'(63) << 24;
      geometry[2] = 64'((-512 - random_range(64)) & 20'hfffff) | 64'(128 + random_range(32)) << 32;
      geometry[3] = 64'(20480 + random_range(1024)) | 64'(48 + random_range(32)) << 32;
      add_volume(geometry, random_missing(10), random_range(4));
      send_volume(index);
    end
    wait_drained();
  endtask

  // Small volumes back to back, with planes that arrive late
  // Each group of four starts with nine planes, so slot 0 holds plane 8. The
  // one-plane volume after it claims slot 0 again right after that load, and
  // the three-plane volume after that finds its planes 1 and 2 in slots that
  // an older volume of the same parity released. Its first row goes to a
  // different row queue entry in every group.
  task automatic run_slow();
    logic [63:0] geometry [7];
    int planes;
    int rows;
    int rows_sent;

    ready_percent = 70;
    plane_delay = 300;
    rows_sent = 0;
    for (int index = 0; index < 32; index++) begin
      random_geometry(geometry);
      case (index % 4)
        0: begin
          planes = 9;
          rows = random_range(4, 1);
        end
        1: begin
          planes = 1;
          rows = 4 - (rows_sent + 1 - index / 4) % 4;
        end
        2: begin
          planes = 3;
          rows = random_range(8, 1);
        end
        default: begin
          planes = random_range(4, 1);
          rows = random_range(8, 1);
        end
      endcase
      geometry[0] = 64'(random_range(3)) | 64'(rows - 1) << 8 | 64'(planes - 1) << 24;
      rows_sent += rows;
      add_volume(geometry, index % 4 == 2 ? 0 : random_missing(15), random_range(6));
      send_volume(index);
    end
    wait_drained();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period);

    reset_pulse(4);
    case (test_name)
      "workload": run_workload();
      "named": run_named();
      "random": run_random();
      "reset": run_reset();
      "tall": run_tall();
      "slow": run_slow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (50) @(negedge clk);
    if (win_valid || outstanding != 0) begin
      fail("traffic after the last volume");
    end
    finish_run();
  end

endmodule
