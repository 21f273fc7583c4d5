// Elevation filter of the top: weights the four partials of a voxel with the
// elevation kernel and sums them into one 8-bit voxel. The elevation phase,
// mask, rotation and row markers follow the voxel from the map engine output
// register, and the kernel table is read so that its taps meet the partials in
// the combine input register. Rounding and the clamp run in the cycle that
// writes the output FIFO.
module elevation_combine
  import scv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  win_valid,
  input  logic [6:0]            win_elev_phase,
  input  logic [3:0]            win_elev_mask,
  input  logic [1:0]            win_elev_rot,
  input  logic                  win_row_end,
  input  logic                  win_vol_end,
  input  logic [7:0]            win_row_y,
  input  logic [7:0]            win_row_z,

  input  logic [PARTITIONS-1:0][PSUM_WIDTH-1:0] psum_data,

  input  logic                  elev_wr,
  input  logic [6:0]            elev_addr,
  input  logic [63:0]           elev_data,

  output logic                  vol_done,

  output logic                  voxel_write,
  output logic [7:0]            voxel_data,
  output logic                  voxel_row_end,
  output logic                  voxel_vol_end,
  output logic [7:0]            voxel_row_y,
  output logic [7:0]            voxel_row_z
);

  localparam int INPUT_STAGE = PARTIAL_LATENCY;
  localparam int LAST_STAGE = PARTIAL_LATENCY + 3;
  localparam int TABLE_STAGE = PARTIAL_LATENCY - 2;
  localparam int TAP_WIDTH = 12;
  localparam int PRODUCT_WIDTH = PSUM_WIDTH + TAP_WIDTH;
  localparam int SPLIT_WIDTH = PSUM_WIDTH + 6;

  typedef struct packed {
    logic       row_end;
    logic       vol_end;
    logic [7:0] row_y;
    logic [7:0] row_z;
  } markers_t;

  // Valid bits
  logic [LAST_STAGE:0] valid;

  assign valid[0] = win_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[LAST_STAGE:1] <= '0;
    end else begin
      valid[LAST_STAGE:1] <= valid[LAST_STAGE-1:0];
    end
  end

  // Stage clock gates
  // The first stage and the combine input register take their data straight
  // from other blocks over long routes, so they stay on the free-running clock
  // and leave the whole route budget to the wire.
  logic [LAST_STAGE:2] stage_clk;

  for (genvar stage = 2; stage <= LAST_STAGE; stage++) begin : stage_gate
    if (stage == INPUT_STAGE) begin : free_running
      assign stage_clk[stage] = clk;
    end else begin : gated
      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid[stage-1]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[stage])
      );
    end
  end

  // Voxel side data from the map engine
  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : side
    markers_t markers;

    if (stage == 1) begin : first
      always_ff @(posedge clk) begin
        markers <= '{win_row_end, win_vol_end, win_row_y, win_row_z};
      end
    end else begin : next
      always_ff @(posedge stage_clk[stage]) begin
        markers <= side[stage-1].markers;
      end
    end
  end

  for (genvar stage = 1; stage <= TABLE_STAGE; stage++) begin : phase_delay
    logic [6:0] phase;

    if (stage == 1) begin : first
      always_ff @(posedge clk) begin
        phase <= win_elev_phase;
      end
    end else begin : next
      always_ff @(posedge stage_clk[stage]) begin
        phase <= phase_delay[stage-1].phase;
      end
    end
  end

  for (genvar stage = 1; stage < INPUT_STAGE; stage++) begin : rotation_delay
    logic [1:0] rotation;

    if (stage == 1) begin : first
      always_ff @(posedge clk) begin
        rotation <= win_elev_rot;
      end
    end else begin : next
      always_ff @(posedge stage_clk[stage]) begin
        rotation <= rotation_delay[stage-1].rotation;
      end
    end
  end

  logic [3:0] elev_mask;

  always_ff @(posedge clk) begin
    elev_mask <= win_elev_mask;
  end

  // Partition k holds the plane of tap (k - rotation) mod 4.
  for (genvar stage = 2; stage <= INPUT_STAGE + 1; stage++) begin : mask_delay
    logic [PARTITIONS-1:0] part_mask;

    if (stage == 2) begin : first
      logic [PARTITIONS-1:0] selected;

      for (genvar part = 0; part < PARTITIONS; part++) begin : part_select
        assign selected[part] = elev_mask[2'(part) - rotation_delay[1].rotation];
      end

      always_ff @(posedge stage_clk[stage]) begin
        part_mask <= selected;
      end
    end else begin : next
      always_ff @(posedge stage_clk[stage]) begin
        part_mask <= mask_delay[stage-1].part_mask;
      end
    end
  end

  // Elevation kernel table
  // Kernel writes come only while no voxel is in flight, so they never meet a read.
  logic        table_enable;
  logic [6:0]  table_address;
  logic [63:0] table_word;

  assign table_enable = valid[TABLE_STAGE] | elev_wr;
  assign table_address = elev_wr ? elev_addr : phase_delay[TABLE_STAGE].phase;

  sram_128x64 u_elevation_kernel (
    .clk   (clk),
    .ce    (table_enable),
    .we    (elev_wr),
    .addr  (table_address),
    .wdata (elev_data),
    .rdata (table_word)
  );

  // Combine input register
  logic signed [PSUM_WIDTH-1:0] partial [PARTITIONS];
  logic signed [TAP_WIDTH-1:0]  tap [PARTITIONS];

  for (genvar part = 0; part < PARTITIONS; part++) begin : input_register
    logic [1:0] tap_index;

    assign tap_index = 2'(part) - rotation_delay[INPUT_STAGE-1].rotation;

    always_ff @(posedge stage_clk[INPUT_STAGE]) begin
      partial[part] <= psum_data[part];
      tap[part] <= table_word[TAP_WIDTH*tap_index +: TAP_WIDTH];
    end
  end

  assign vol_done = valid[INPUT_STAGE] & side[INPUT_STAGE].markers.vol_end;

  // Elevation multiply
  // The tap is split into a low unsigned and a high signed half, so each
  // stage holds one 18x6 multiply or the add that joins them.
  logic signed [SPLIT_WIDTH-1:0]   product_low [PARTITIONS];
  logic signed [SPLIT_WIDTH-1:0]   product_high [PARTITIONS];
  logic signed [PRODUCT_WIDTH-1:0] product [PARTITIONS];

  for (genvar part = 0; part < PARTITIONS; part++) begin : multiply
    always_ff @(posedge stage_clk[INPUT_STAGE+1]) begin
      product_low[part] <= partial[part] * $signed({1'b0, tap[part][5:0]});
      product_high[part] <= partial[part] * $signed(tap[part][11:6]);
    end

    // A masked plane may hold stale or unwritten samples, so its product is
    // cleared as data and not through a zero weight. The clear comes after
    // the multiply to keep the mask's fan-out off the multiplier inputs.
    always_ff @(posedge stage_clk[INPUT_STAGE+2]) begin
      if (mask_delay[INPUT_STAGE+1].part_mask[part]) begin
        product[part] <= (PRODUCT_WIDTH'(product_high[part]) <<< 6) + PRODUCT_WIDTH'(product_low[part]);
      end else begin
        product[part] <= '0;
      end
    end
  end

  // Four-partial sum
  logic signed [31:0] weighted_sum;

  always_ff @(posedge stage_clk[LAST_STAGE]) begin
    weighted_sum <= 32'(product[0]) + 32'(product[1]) + 32'(product[2]) + 32'(product[3]);
  end

  // Rounding and clamp
  logic signed [19:0] rounded;

  assign rounded = 20'((weighted_sum + 32'sd2048) >>> 12);
  assign voxel_data = rounded[19] ? 8'd0 : (|rounded[18:8]) ? 8'd255 : rounded[7:0];

  assign voxel_write = valid[LAST_STAGE];
  assign voxel_row_end = side[LAST_STAGE].markers.row_end;
  assign voxel_vol_end = side[LAST_STAGE].markers.vol_end;
  assign voxel_row_y = side[LAST_STAGE].markers.row_y;
  assign voxel_row_z = side[LAST_STAGE].markers.row_z;

  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Writes never meet a read of a voxel in flight.
  table_write_free: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(elev_wr && valid[TABLE_STAGE]));

endmodule
