// The plane partition holds ring slots k and k+4 in eight sample banks and reads
// a whole 4x4 range-azimuth window from them on every voxel, together with the
// range and azimuth kernel words. It filters the window in range, then in
// azimuth, and returns one partial per voxel from a fixed pipeline that never
// stalls. Refill writes use the same bank ports in cycles that carry no voxel.
module plane_part
  import scv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        win_valid,
  input  logic        win_half,
  input  logic [55:0] win_bank_addr,
  input  logic [1:0]  win_beam_lo,
  input  logic [3:0]  win_sample_lo,
  input  logic [3:0]  win_beam_mask,
  input  logic [3:0]  win_sample_mask,
  input  logic [6:0]  win_range_phase,
  input  logic [6:0]  win_azimuth_phase,

  input  logic        fill_en,
  input  logic [3:0]  fill_bank,
  input  logic [7:0]  fill_addr,
  input  logic [63:0] fill_data,

  output logic        psum_valid,
  output logic [17:0] psum_data
);

  localparam int SAMPLE_BANKS = 8;
  localparam int RANGE_TABLE = 8;
  localparam int AZIMUTH_TABLE = 9;

  typedef struct packed {
    logic [1:0] beam_lo;
    logic [3:0] sample_lo;
    logic [3:0] beam_mask;
    logic [3:0] sample_mask;
  } window_shape_t;

  // Chains are stitched in the layout database
  assign scan_out = '0;

  // Valid bits
  logic [10:1] valid;
  logic        write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_enable <= 1'b0;
    end else begin
      valid <= {valid[9:1], win_valid};
      write_enable <= fill_en;
    end
  end

  // Boundary registers
  // Port registers stay on the free-running clock, here and at psum_data. A gate
  // enabled from win_valid would need the port's data before the gate's early
  // clock edge, and a gate ahead of the output register would take its own
  // delay out of the short output budget.
  logic          read_half;
  logic [55:0]   read_bank_address;
  logic [6:0]    read_range_phase;
  logic [6:0]    read_azimuth_phase;
  window_shape_t read_shape;
  logic [3:0]    write_bank;
  logic [7:0]    write_address;
  logic [63:0]   write_data;

  always_ff @(posedge clk) begin
    read_half <= win_half;
    read_bank_address <= win_bank_addr;
    read_range_phase <= win_range_phase;
    read_azimuth_phase <= win_azimuth_phase;
    read_shape <= '{win_beam_lo, win_sample_lo, win_beam_mask, win_sample_mask};
    write_bank <= fill_bank;
    write_address <= fill_addr;
    write_data <= fill_data;
  end

  // Stage clock gates
  logic [9:2] stage_load;
  logic [9:2] stage_clk;

  if (RANGE_LANES == 4) begin : four_lane_load
    assign stage_load = valid[8:1];
  end else begin : two_lane_load
    // Beams 0 and 1 pass the range filter and the azimuth split products one
    // cycle ahead of beams 2 and 3, so those stages load on two cycles.
    assign stage_load[9] = valid[8];
    assign stage_load[8:5] = valid[7:4] | valid[8:5];
    assign stage_load[4:2] = valid[3:1];
  end

  for (genvar stage = 2; stage <= 9; stage++) begin : stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Macro enables
  logic [AZIMUTH_TABLE:0] macro_write;
  logic [AZIMUTH_TABLE:0] macro_enable;

  for (genvar macro = 0; macro <= AZIMUTH_TABLE; macro++) begin : macro_control
    assign macro_write[macro] = write_enable && (write_bank == 4'(macro));
    assign macro_enable[macro] = valid[1] || macro_write[macro];
  end

  // Sample banks
  logic [64*SAMPLE_BANKS-1:0] bank_data;

  for (genvar bank = 0; bank < SAMPLE_BANKS; bank++) begin : sample_bank
    logic [7:0] address;

    assign address = write_enable ? write_address : {read_half, read_bank_address[7*bank +: 7]};

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_enable[bank]),
      .we    (macro_write[bank]),
      .addr  (address),
      .wdata (write_data),
      .rdata (bank_data[64*bank +: 64])
    );
  end

  // Kernel tables
  logic [6:0]  range_address;
  logic [6:0]  azimuth_address;
  logic [63:0] range_word;
  logic [63:0] azimuth_word;

  assign range_address = write_enable ? write_address[6:0] : read_range_phase;
  assign azimuth_address = write_enable ? write_address[6:0] : read_azimuth_phase;

  sram_128x64 u_range_kernel (
    .clk   (clk),
    .ce    (macro_enable[RANGE_TABLE]),
    .we    (macro_write[RANGE_TABLE]),
    .addr  (range_address),
    .wdata (write_data),
    .rdata (range_word)
  );

  sram_128x64 u_azimuth_kernel (
    .clk   (clk),
    .ce    (macro_enable[AZIMUTH_TABLE]),
    .we    (macro_write[AZIMUTH_TABLE]),
    .addr  (azimuth_address),
    .wdata (write_data),
    .rdata (azimuth_word)
  );

  // Shape during the macro access
  window_shape_t access_shape;

  always_ff @(posedge stage_clk[2]) begin
    access_shape <= read_shape;
  end

  // Read data registers
  logic [64*SAMPLE_BANKS-1:0] sample_words;
  window_shape_t              sample_shape;
  logic [47:0]                range_taps;
  logic [47:0]                azimuth_taps;

  always_ff @(posedge stage_clk[3]) begin
    sample_words <= bank_data;
    sample_shape <= access_shape;
    range_taps <= range_word[47:0];
    azimuth_taps <= azimuth_word[47:0];
  end

  // Window select
  logic [127:0] window;
  logic [47:0]  window_range_taps;
  logic [47:0]  window_azimuth_taps;

  window_select u_window_select (
    .clk         (stage_clk[4]),
    .bank_data   (sample_words),
    .beam_lo     (sample_shape.beam_lo),
    .sample_lo   (sample_shape.sample_lo),
    .beam_mask   (sample_shape.beam_mask),
    .sample_mask (sample_shape.sample_mask),
    .window      (window)
  );

  always_ff @(posedge stage_clk[4]) begin
    window_range_taps <= range_taps;
    window_azimuth_taps <= azimuth_taps;
  end

  // Azimuth taps alongside the range filter
  logic [47:0] split_azimuth_taps;
  logic [47:0] product_azimuth_taps;
  logic [47:0] sum_azimuth_taps;

  always_ff @(posedge stage_clk[5]) begin
    split_azimuth_taps <= window_azimuth_taps;
  end

  always_ff @(posedge stage_clk[6]) begin
    product_azimuth_taps <= split_azimuth_taps;
  end

  always_ff @(posedge stage_clk[7]) begin
    sum_azimuth_taps <= product_azimuth_taps;
  end

  // Lane inputs
  logic [32*RANGE_LANES-1:0] lane_samples;
  logic [14*RANGE_LANES-1:0] range_sums;
  logic [12*RANGE_LANES-1:0] lane_azimuth_taps;

  if (RANGE_LANES == 4) begin : four_lane_input
    assign lane_samples = window;
    assign lane_azimuth_taps = sum_azimuth_taps;
  end else begin : two_lane_input
    assign lane_samples = valid[5] ? window[127:64] : window[63:0];
    assign lane_azimuth_taps = valid[8] ? sum_azimuth_taps[47:24] : sum_azimuth_taps[23:0];
  end

  // Range filter
  range_filter #(
    .LANES (RANGE_LANES)
  ) u_range_filter (
    .split_clk   (stage_clk[5]),
    .product_clk (stage_clk[6]),
    .sum_clk     (stage_clk[7]),
    .samples     (lane_samples),
    .taps        (window_range_taps),
    .range_sums  (range_sums)
  );

  // Azimuth filter
  azimuth_filter #(
    .LANES (RANGE_LANES)
  ) u_azimuth_filter (
    .split_clk   (stage_clk[8]),
    .pair_clk    (stage_clk[9]),
    .partial_clk (clk),
    .range_sums  (range_sums),
    .taps        (lane_azimuth_taps),
    .partial     (psum_data)
  );

  assign psum_valid = valid[10];

  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Write slots never carry a voxel
  write_during_read : assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || scan_en) !(valid[1] && (|macro_write))
  );

  if (RANGE_LANES == 2) begin : two_lane_check
    // Voxels at most every second cycle
    voxel_spacing : assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || scan_en) valid[1] |-> !valid[2]
    );
  end

endmodule
