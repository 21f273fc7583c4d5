// Plane partition testbench against the filter equations
module plane_part_tb;
  import scv_pkg::*;

  localparam int LATENCY = 10;
  localparam int WRITE_SPACING = 16;
  localparam int RESET_CYCLES = 8;
  localparam real RUN_LIMIT_NS = 2000000.0;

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

  plane_part dut (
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

  // Run options
  string       test_name = "random";
  int unsigned seed = 1;
  real         period = 10.0;

  // Clock with edge count
  // The count changes ahead of the edge so that every process woken by the
  // edge sees the same number.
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

  // Reference contents
  logic [7:0]  plane [2][64][128];
  logic [63:0] range_kernel [128];
  logic [63:0] azimuth_kernel [128];

  // Expected partials by the edge that loads them into the output register
  logic [17:0] expected [int];
  int          checked = 0;
  int          errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic void finish_run();
    if (expected.num() != 0) begin
      fail($sformatf("%0d partials never arrived", expected.num()));
    end
    $display("%s: %0d partials checked, %0d range lanes, %0d errors", test_name, checked, RANGE_LANES, errors);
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
    #(RUN_LIMIT_NS);
    fail("run did not end");
    finish_run();
  end

  // Random numbers (xorshift), seeded by +seed
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int high);
    return int'(random_word() % (high + 1));
  endfunction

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
  // The first check falls after the first edge, which the reset already acts on.
  always @(negedge clk) begin
    if (psum_valid !== 1'b0 && psum_valid !== 1'b1) begin
      fail("psum_valid unknown");
    end else if (psum_valid) begin
      if (!expected.exists(edge_count)) begin
        fail("unexpected partial");
      end else if (psum_data !== expected[edge_count]) begin
        fail($sformatf("partial %0d, expected %0d", $signed(psum_data), $signed(expected[edge_count])));
      end
      checked++;
      expected.delete(edge_count);
    end else if (expected.exists(edge_count)) begin
      fail("missing partial");
      expected.delete(edge_count);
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

    b0 = random_range(66) - 3;
    s0 = random_range(130) - 3;
    issue(random_range(1), b0, s0, random_range(127), random_range(127));
  endtask

  task automatic random_gap();
    int gap;

    gap = random_range(3) == 0 ? random_range(3) : 0;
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

    half = random_range(1);
    bank = random_range(9);
    address = random_range(127);
    if (bank == 8) begin
      range_kernel[address] = {random_word(), random_word()};
      write(8, address, range_kernel[address]);
    end else if (bank == 9) begin
      azimuth_kernel[address] = {random_word(), random_word()};
      write(9, address, azimuth_kernel[address]);
    end else begin
      beam = 4 * (address / 8) + bank % 4;
      octet = 2 * (address % 8) + bank / 4;
      for (int lane = 0; lane < 8; lane++) begin
        plane[half][beam][8*octet + lane] = 8'(random_word());
      end
      write_sample_word(half, bank, address);
    end
  endtask

  // Contents with extreme corners
  task automatic load_all();
    for (int half = 0; half < 2; half++) begin
      for (int beam = 0; beam < 64; beam++) begin
        for (int sample = 0; sample < 128; sample++) begin
          plane[half][beam][sample] = (beam < 8 && sample < 16) ? 8'hFF : 8'(random_word());
        end
      end
    end
    for (int phase = 0; phase < 128; phase++) begin
      range_kernel[phase] = {random_word(), random_word()};
      azimuth_kernel[phase] = {random_word(), random_word()};
    end
    range_kernel[0] = {16'h0, {4{12'h800}}};
    range_kernel[1] = {16'h0, {4{12'h7FF}}};
    azimuth_kernel[0] = {16'h0, {4{12'h800}}};
    azimuth_kernel[1] = {16'h0, {4{12'h7FF}}};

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
  endtask

  task automatic drain();
    repeat (LATENCY + 4) idle();
  endtask

  // Largest sums of both signs, then random traffic with writes in empty slots
  task automatic run_random();
    for (int range_phase = 0; range_phase < 2; range_phase++) begin
      for (int azimuth_phase = 0; azimuth_phase < 2; azimuth_phase++) begin
        issue(0, 1, 3, range_phase, azimuth_phase);
        random_gap();
        issue(1, 2, 5, range_phase, azimuth_phase);
        random_gap();
      end
    end

    for (int voxel = 0; voxel < 4000; voxel++) begin
      random_voxel();
      random_gap();
      if (random_range(15) == 0) begin
        rewrite_random_word();
      end
    end

    // Short resets with voxels in flight, then a voxel and a write in the first cycles after them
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
  endtask

  // Sustained traffic
  // A voxel issues in every cycle but one in WRITE_SPACING, which carries a
  // refill word, as the map engine grants while voxels wait.
  task automatic run_workload();
    for (int cycle = 0; cycle < 8000; cycle++) begin
      if (cycle % WRITE_SPACING == WRITE_SPACING - 1) begin
        rewrite_random_word();
      end else if (RANGE_LANES == 2 && cycle % 2 == 1) begin
        idle();
      end else begin
        random_voxel();
      end
    end
  endtask

  // Resets of the specified length in full traffic
  // A reset of 64 ns at the top can hold the core's synchronous logic in reset
  // for as few as eight core edges, which is shorter than the pipeline, so
  // voxels issued just ahead of the reset are still in flight when it ends.
  // Each reset is followed by a voxel or a write in its first cycle.
  task automatic run_reset();
    for (int trial = 0; trial < 32; trial++) begin
      repeat (random_range(23) + 1) begin
        random_voxel();
        random_gap();
      end
      repeat (LATENCY) random_voxel();
      reset_pulse(RESET_CYCLES + trial % 3);
      if (trial % 2 == 0) begin
        random_voxel();
      end else begin
        rewrite_random_word();
      end
    end
    repeat (200) begin
      random_voxel();
      random_gap();
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period);

    reset_pulse(4);
    load_all();
    case (test_name)
      "random": run_random();
      "workload": run_workload();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
