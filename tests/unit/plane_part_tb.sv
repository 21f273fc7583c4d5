// Unit test of the plane partition against the filter equations
module plane_part_tb;
  import scv_pkg::*;

  localparam int VOXELS = 4000;
  localparam int LATENCY = 10;

  logic        clk = 1'b0;
  int          edge_count = 0;
  logic        rst_n = 1'b0;
  logic        win_valid = 1'b0;
  logic        win_half = 1'b0;
  logic [55:0] win_bank_addr = '0;
  logic [1:0]  win_beam_lo = '0;
  logic [3:0]  win_sample_lo = '0;
  logic [3:0]  win_beam_mask = '0;
  logic [3:0]  win_sample_mask = '0;
  logic [6:0]  win_range_phase = '0;
  logic [6:0]  win_azimuth_phase = '0;
  logic        fill_en = 1'b0;
  logic [3:0]  fill_bank = '0;
  logic [7:0]  fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        psum_valid;
  logic [17:0] psum_data;
  logic [1:0]  scan_out;

  plane_part u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .win_valid         (win_valid),
    .win_half          (win_half),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .fill_en           (fill_en),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .psum_valid        (psum_valid),
    .psum_data         (psum_data)
  );

  // Clock with edge count
  // The count changes ahead of the edge so that every process woken by the
  // edge sees the same number.
  initial begin
    forever begin
      #5;
      edge_count++;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
  end

  // Reference contents
  logic [7:0]  plane [2][64][128];
  logic [63:0] range_kernel [128];
  logic [63:0] azimuth_kernel [128];

  // Expected partials by the edge that loads them into the output register
  logic [17:0] expected [int];
  int          checked = 0;
  int          errors = 0;

  function automatic logic [63:0] bank_word(int half, int bank, int address);
    logic [63:0] word;
    int beam;
    int octet;

    beam = 4 * (address / 8) + bank % 4;
    octet = 2 * (address % 8) + bank / 4;
    for (int lane = 0; lane < 8; lane++) begin
      word[8*lane +: 8] = plane[half][beam][8*octet + lane];
    end
    return word;
  endfunction

  function automatic logic [17:0] partial(int half, int b0, int s0, int range_phase, int azimuth_phase);
    longint range_sum [4];
    longint total;
    longint sample;
    longint tap;

    for (int j = 0; j < 4; j++) begin
      range_sum[j] = 0;
      for (int i = 0; i < 4; i++) begin
        sample = 0;
        if (b0 + j >= 0 && b0 + j < 64 && s0 + i >= 0 && s0 + i < 128) begin
          sample = plane[half][b0 + j][s0 + i];
        end
        tap = longint'($signed(range_kernel[range_phase][12*i +: 12]));
        range_sum[j] += sample * tap;
      end
      range_sum[j] = (range_sum[j] + 128) >>> 8;
    end
    total = 0;
    for (int j = 0; j < 4; j++) begin
      tap = longint'($signed(azimuth_kernel[azimuth_phase][12*j +: 12]));
      total += range_sum[j] * tap;
    end
    total = (total + 512) >>> 10;
    return total[17:0];
  endfunction

  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Bus drivers
  // Inputs change at the falling edge. A voxel driven after edge n is sampled
  // at edge n+1, as if a register had loaded it at edge n. Every driver also
  // ends a reset, so that a transfer can meet the first cycle out of reset.
  task automatic idle();
    @(negedge clk);
    rst_n = 1'b1;
    win_valid = 1'b0;
    fill_en = 1'b0;
  endtask

  task automatic write(int bank, int address, logic [63:0] data);
    @(negedge clk);
    rst_n = 1'b1;
    win_valid = 1'b0;
    fill_en = 1'b1;
    fill_bank = 4'(bank);
    fill_addr = 8'(address);
    fill_data = data;
  endtask

  task automatic write_sample_word(int half, int bank, int address);
    write(bank, 128 * half + address, bank_word(half, bank, address));
  endtask

  task automatic issue(int half, int b0, int s0, int range_phase, int azimuth_phase);
    logic [55:0] addresses;
    logic [3:0]  beam_mask;
    logic [3:0]  sample_mask;
    int          beam;
    int          octet;

    for (int bank = 0; bank < 8; bank++) begin
      beam = b0 + (((bank % 4) - b0) % 4 + 4) % 4;
      octet = floor_div(s0, 8);
      if (((octet % 2) + 2) % 2 != bank / 4) begin
        octet += 1;
      end
      addresses[7*bank +: 7] = {4'(clamp(beam, 0, 63) / 4), 3'(clamp(octet, 0, 15) / 2)};
    end
    for (int k = 0; k < 4; k++) begin
      beam_mask[k] = (b0 + k >= 0) && (b0 + k < 64);
      sample_mask[k] = (s0 + k >= 0) && (s0 + k < 128);
    end

    @(negedge clk);
    rst_n = 1'b1;
    win_valid = 1'b1;
    fill_en = 1'b0;
    win_half = 1'(half);
    win_bank_addr = addresses;
    win_beam_lo = 2'(b0);
    win_sample_lo = 4'(s0);
    win_beam_mask = beam_mask;
    win_sample_mask = sample_mask;
    win_range_phase = 7'(range_phase);
    win_azimuth_phase = 7'(azimuth_phase);
    expected[edge_count + LATENCY] = partial(half, b0, s0, range_phase, azimuth_phase);
  endtask

  // Output check in mid-cycle
  always @(negedge clk) begin
    if (psum_valid !== 1'b0 && psum_valid !== 1'b1) begin
      $error("psum_valid unknown after edge %0d", edge_count);
      errors++;
    end else if (psum_valid) begin
      if (!expected.exists(edge_count)) begin
        $error("unexpected partial after edge %0d", edge_count);
        errors++;
      end else if (psum_data !== expected[edge_count]) begin
        $error("partial %0d after edge %0d, expected %0d", $signed(psum_data), edge_count, $signed(expected[edge_count]));
        errors++;
      end
      checked++;
      expected.delete(edge_count);
    end else if (expected.exists(edge_count)) begin
      $error("missing partial after edge %0d", edge_count);
      errors++;
      expected.delete(edge_count);
    end
    if (scan_out !== 2'b00) begin
      $error("scan_out not tied low");
      errors++;
    end
  end

  // Reset for a number of cycles
  // Every voxel whose valid bit is still in the pipeline at a reset edge is lost.
  task automatic reset_pulse(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      win_valid = 1'b0;
      fill_en = 1'b0;
      rst_n = 1'b0;
      for (int load_edge = edge_count + 1; load_edge <= edge_count + LATENCY; load_edge++) begin
        expected.delete(load_edge);
      end
    end
  endtask

  // Random window and kernel choices
  task automatic random_voxel();
    int b0;
    int s0;

    b0 = $urandom_range(66) - 3;
    s0 = $urandom_range(130) - 3;
    issue($urandom_range(1), b0, s0, $urandom_range(127), $urandom_range(127));
  endtask

  task automatic random_gap();
    int gap;

    gap = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
    if (RANGE_LANES == 2) begin
      gap += 1;
    end
    repeat (gap) idle();
  endtask

  task automatic rewrite_random_word();
    int half;
    int bank;
    int address;
    int beam;
    int octet;

    half = $urandom_range(1);
    bank = $urandom_range(9);
    address = $urandom_range(127);
    if (bank == 8) begin
      range_kernel[address] = {$urandom, $urandom};
      write(8, address, range_kernel[address]);
    end else if (bank == 9) begin
      azimuth_kernel[address] = {$urandom, $urandom};
      write(9, address, azimuth_kernel[address]);
    end else begin
      beam = 4 * (address / 8) + bank % 4;
      octet = 2 * (address % 8) + bank / 4;
      for (int lane = 0; lane < 8; lane++) begin
        plane[half][beam][8*octet + lane] = 8'($urandom);
      end
      write_sample_word(half, bank, address);
    end
  endtask

  initial begin
    // Contents with extreme corners
    for (int half = 0; half < 2; half++) begin
      for (int beam = 0; beam < 64; beam++) begin
        for (int sample = 0; sample < 128; sample++) begin
          plane[half][beam][sample] = (beam < 8 && sample < 16) ? 8'hFF : 8'($urandom);
        end
      end
    end
    for (int phase = 0; phase < 128; phase++) begin
      range_kernel[phase] = {$urandom, $urandom};
      azimuth_kernel[phase] = {$urandom, $urandom};
    end
    range_kernel[0] = {16'h0, {4{12'h800}}};
    range_kernel[1] = {16'h0, {4{12'h7FF}}};
    azimuth_kernel[0] = {16'h0, {4{12'h800}}};
    azimuth_kernel[1] = {16'h0, {4{12'h7FF}}};

    reset_pulse(4);

    // Initial load
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int address = 0; address < 128; address++) begin
          write_sample_word(half, bank, address);
        end
      end
    end
    for (int phase = 0; phase < 128; phase++) begin
      write(8, phase, range_kernel[phase]);
      write(9, phase, azimuth_kernel[phase]);
    end
    idle();

    // Largest sums of both signs
    for (int range_phase = 0; range_phase < 2; range_phase++) begin
      for (int azimuth_phase = 0; azimuth_phase < 2; azimuth_phase++) begin
        issue(0, 1, 3, range_phase, azimuth_phase);
        random_gap();
        issue(1, 2, 5, range_phase, azimuth_phase);
        random_gap();
      end
    end

    // Random traffic with writes in empty slots
    for (int voxel = 0; voxel < VOXELS; voxel++) begin
      random_voxel();
      random_gap();
      if ($urandom_range(15) == 0) begin
        rewrite_random_word();
      end
    end

    // Reset with voxels in flight, then a voxel and a write in the first cycles after it
    for (int voxel = 0; voxel < 6; voxel++) begin
      random_voxel();
      random_gap();
    end
    reset_pulse(2);
    random_voxel();
    random_gap();
    reset_pulse(1);
    rewrite_random_word();
    for (int voxel = 0; voxel < 40; voxel++) begin
      random_voxel();
      random_gap();
    end

    repeat (LATENCY + 4) idle();
    if (expected.num() != 0) begin
      $error("%0d partials never arrived", expected.num());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d partials checked, %0d range lanes", checked, RANGE_LANES);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
