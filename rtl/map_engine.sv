// Map engine: plans the rows of each volume, computes the window of every
// voxel and issues it to the four plane partitions when its planes are in the
// ring, a credit is left and no write slot is due. Every input is registered
// at the boundary and every output comes from a register.
module map_engine
  import scv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        cfg_wr,
  input  logic [2:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  input  logic        cfg_start,
  output logic        cfg_ready,

  output logic [7:0]  ring_free,
  input  logic        ring_claim,
  input  logic [5:0]  ring_claim_plane,
  input  logic        ring_claim_vol,
  input  logic        ring_load,
  input  logic [2:0]  ring_load_slot,
  input  logic        ring_load_missing,

  input  logic        fill_req,
  output logic        fill_grant,
  input  logic        credit_return,

  output logic        win_valid,
  output logic [3:0]  win_half,
  output logic [55:0] win_bank_addr,
  output logic [1:0]  win_beam_lo,
  output logic [3:0]  win_sample_lo,
  output logic [3:0]  win_beam_mask,
  output logic [3:0]  win_sample_mask,
  output logic [6:0]  win_range_phase,
  output logic [6:0]  win_azimuth_phase,
  output logic [6:0]  win_elev_phase,
  output logic [3:0]  win_elev_mask,
  output logic [1:0]  win_elev_rot,
  output logic        win_row_end,
  output logic        win_vol_end,
  output logic [7:0]  win_row_y,
  output logic [7:0]  win_row_z
);

  // A voxel reaches the issue stage 21 cycles after its launch, and the launch
  // count is registered, so 22 entries keep one launch in every cycle.
  localparam int VOXEL_QUEUE_DEPTH = 22;

  logic reset_n;
  logic cfg_wr_reg;
  logic [2:0] cfg_addr_reg;
  logic [63:0] cfg_data_reg;
  logic cfg_start_reg;
  logic ring_claim_reg;
  logic [5:0] ring_claim_plane_reg;
  logic ring_claim_vol_reg;
  logic ring_load_reg;
  logic [2:0] ring_load_slot_reg;
  logic ring_load_missing_reg;
  logic credit_return_reg;

  logic active;
  logic active_parity;
  logic start;
  logic [1:0] finished;
  logic [7:0] nx_m1;
  logic [7:0] ny_m1;
  logic [7:0] nz_m1;
  logic [5:0] planes_m1;
  logic signed [19:0] x0;
  logic signed [19:0] dx;
  logic signed [19:0] y0;
  logic signed [19:0] dy;
  logic signed [19:0] z0;
  logic signed [19:0] dz;
  logic [17:0] el_scale;
  logic signed [31:0] el_offset;
  logic [17:0] az_scale;
  logic signed [31:0] az_offset;
  logic [17:0] rg_scale;
  logic signed [31:0] rg_offset;

  logic plan_push;
  logic [7:0] plan_y;
  logic [7:0] plan_z;
  logic [5:0] plan_cell;
  logic plan_last;
  logic [23:0] plan_rho;
  logic [6:0] plan_fe;
  logic plan_in_sector;
  logic [3:0] plan_half;
  logic [1:0] plan_rot;
  logic rows_full;
  logic generate_valid;
  logic [23:0] generate_rho;
  logic generate_advance;
  logic head_valid;
  logic [7:0] head_y;
  logic [7:0] head_z;
  logic [5:0] head_cell;
  logic head_last;
  logic [6:0] head_fe;
  logic [3:0] head_half;
  logic [1:0] head_rot;
  logic next_valid;
  logic [5:0] next_cell;
  logic [1:0] head_index;
  logic [5:0] entry_cell [4];
  logic entry_in_sector [4];
  logic entry_ready [4];
  logic [3:0] entry_mask [4];

  logic computed_valid;
  logic signed [9:0] computed_first_beam;
  logic [6:0] computed_azimuth_phase;
  logic signed [9:0] computed_first_sample;
  logic [6:0] computed_range_phase;
  logic computed_row_end;
  logic voxel_valid;
  logic voxel_next_valid;
  logic signed [9:0] voxel_first_beam;
  logic [6:0] voxel_azimuth_phase;
  logic signed [9:0] voxel_first_sample;
  logic [6:0] voxel_range_phase;
  logic voxel_row_end;

  logic issue;
  logic row_advance;
  logic volume_done;
  logic [5:0] issue_cell;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Input registers
  // The reset is registered like every other input and then fans out from
  // this flop, so the port keeps its budget.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_wr_reg <= 1'b0;
      cfg_start_reg <= 1'b0;
      ring_claim_reg <= 1'b0;
      ring_load_reg <= 1'b0;
      credit_return_reg <= 1'b0;
    end else begin
      cfg_wr_reg <= cfg_wr;
      cfg_start_reg <= cfg_start;
      ring_claim_reg <= ring_claim;
      ring_load_reg <= ring_load;
      credit_return_reg <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    ring_claim_plane_reg <= ring_claim_plane;
    ring_claim_vol_reg <= ring_claim_vol;
    ring_load_slot_reg <= ring_load_slot;
    ring_load_missing_reg <= ring_load_missing;
  end

  // The configuration inputs load every cycle. A clock gate enabled straight
  // from cfg_wr missed its check, because the gate's clock pin sits ahead of
  // the registers while the port budget counts from their mean arrival.
  always_ff @(posedge clk) begin
    cfg_addr_reg <= cfg_addr;
    cfg_data_reg <= cfg_data;
  end

  // Geometry
  geometry_registers u_geometry (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write         (cfg_wr_reg),
    .write_beat    (cfg_addr_reg),
    .write_data    (cfg_data_reg),
    .start_request (cfg_start),
    .start_arrived (cfg_start_reg),
    .volume_done   (volume_done),
    .ready         (cfg_ready),
    .active        (active),
    .active_parity (active_parity),
    .start         (start),
    .finished      (finished),
    .nx_m1         (nx_m1),
    .ny_m1         (ny_m1),
    .nz_m1         (nz_m1),
    .planes_m1     (planes_m1),
    .x0            (x0),
    .dx            (dx),
    .y0            (y0),
    .dy            (dy),
    .z0            (z0),
    .dz            (dz),
    .el_scale      (el_scale),
    .el_offset     (el_offset),
    .az_scale      (az_scale),
    .az_offset     (az_offset),
    .rg_scale      (rg_scale),
    .rg_offset     (rg_offset)
  );

  // Row planning
  row_planner u_planner (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (start),
    .ny_m1         (ny_m1),
    .nz_m1         (nz_m1),
    .planes_m1     (planes_m1),
    .y0            (y0),
    .dy            (dy),
    .z0            (z0),
    .dz            (dz),
    .el_scale      (el_scale),
    .el_offset     (el_offset),
    .queue_full    (rows_full),
    .push          (plan_push),
    .row_y         (plan_y),
    .row_z         (plan_z),
    .row_cell      (plan_cell),
    .row_last      (plan_last),
    .row_rho       (plan_rho),
    .row_fe        (plan_fe),
    .row_in_sector (plan_in_sector),
    .row_half      (plan_half),
    .row_rot       (plan_rot)
  );

  row_queue u_rows (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .push             (plan_push),
    .push_y           (plan_y),
    .push_z           (plan_z),
    .push_cell        (plan_cell),
    .push_last        (plan_last),
    .push_rho         (plan_rho),
    .push_fe          (plan_fe),
    .push_in_sector   (plan_in_sector),
    .push_half        (plan_half),
    .push_rot         (plan_rot),
    .full             (rows_full),
    .generate_advance (generate_advance),
    .generate_valid   (generate_valid),
    .generate_rho     (generate_rho),
    .issue_advance    (row_advance),
    .head_valid       (head_valid),
    .head_y           (head_y),
    .head_z           (head_z),
    .head_cell        (head_cell),
    .head_last        (head_last),
    .head_fe          (head_fe),
    .head_half        (head_half),
    .head_rot         (head_rot),
    .next_valid       (next_valid),
    .next_cell        (next_cell),
    .head_index       (head_index),
    .entry_cell       (entry_cell),
    .entry_in_sector  (entry_in_sector)
  );

  // Voxel positions
  voxel_pipeline #(
    .QUEUE_DEPTH (VOXEL_QUEUE_DEPTH)
  ) u_pipeline (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .row_valid         (generate_valid),
    .row_rho           (generate_rho),
    .row_done          (generate_advance),
    .nx_m1             (nx_m1),
    .x0                (x0),
    .dx                (dx),
    .az_scale          (az_scale),
    .az_offset         (az_offset),
    .rg_scale          (rg_scale),
    .rg_offset         (rg_offset),
    .issue             (issue),
    .out_valid         (computed_valid),
    .out_first_beam    (computed_first_beam),
    .out_azimuth_phase (computed_azimuth_phase),
    .out_first_sample  (computed_first_sample),
    .out_range_phase   (computed_range_phase),
    .out_row_end       (computed_row_end)
  );

  voxel_queue #(
    .DEPTH (VOXEL_QUEUE_DEPTH)
  ) u_voxels (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .push               (computed_valid),
    .push_first_beam    (computed_first_beam),
    .push_azimuth_phase (computed_azimuth_phase),
    .push_first_sample  (computed_first_sample),
    .push_range_phase   (computed_range_phase),
    .push_row_end       (computed_row_end),
    .pop                (issue),
    .head_valid         (voxel_valid),
    .next_valid         (voxel_next_valid),
    .head_first_beam    (voxel_first_beam),
    .head_azimuth_phase (voxel_azimuth_phase),
    .head_first_sample  (voxel_first_sample),
    .head_range_phase   (voxel_range_phase),
    .head_row_end       (voxel_row_end)
  );

  // Ring of planes
  ring_tracker u_ring (
    .clk             (clk),
    .rst_n           (reset_n),
    .claim           (ring_claim_reg),
    .claim_plane     (ring_claim_plane_reg),
    .claim_volume    (ring_claim_vol_reg),
    .load            (ring_load_reg),
    .load_slot       (ring_load_slot_reg),
    .load_missing    (ring_load_missing_reg),
    .active          (active),
    .active_parity   (active_parity),
    .head_cell       (issue_cell),
    .finished        (finished),
    .planes_m1       (planes_m1),
    .entry_cell      (entry_cell),
    .entry_in_sector (entry_in_sector),
    .entry_ready     (entry_ready),
    .entry_mask      (entry_mask),
    .ring_free       (ring_free)
  );

  // Issue
  issue_control u_issue (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .voxel_valid         (voxel_valid),
    .voxel_next_valid    (voxel_next_valid),
    .voxel_first_beam    (voxel_first_beam),
    .voxel_azimuth_phase (voxel_azimuth_phase),
    .voxel_first_sample  (voxel_first_sample),
    .voxel_range_phase   (voxel_range_phase),
    .voxel_row_end       (voxel_row_end),
    .row_valid           (head_valid),
    .row_y               (head_y),
    .row_z               (head_z),
    .row_cell            (head_cell),
    .row_last            (head_last),
    .row_fe              (head_fe),
    .row_half            (head_half),
    .row_rot             (head_rot),
    .next_row_valid      (next_valid),
    .next_row_cell       (next_cell),
    .row_index           (head_index),
    .entry_ready         (entry_ready),
    .entry_mask          (entry_mask),
    .credit_return       (credit_return_reg),
    .fill_req            (fill_req),
    .issue               (issue),
    .row_advance         (row_advance),
    .volume_done         (volume_done),
    .head_cell           (issue_cell),
    .fill_grant          (fill_grant),
    .win_valid           (win_valid),
    .win_half            (win_half),
    .win_bank_addr       (win_bank_addr),
    .win_beam_lo         (win_beam_lo),
    .win_sample_lo       (win_sample_lo),
    .win_beam_mask       (win_beam_mask),
    .win_sample_mask     (win_sample_mask),
    .win_range_phase     (win_range_phase),
    .win_azimuth_phase   (win_azimuth_phase),
    .win_elev_phase      (win_elev_phase),
    .win_elev_mask       (win_elev_mask),
    .win_elev_rot        (win_elev_rot),
    .win_row_end         (win_row_end),
    .win_vol_end         (win_vol_end),
    .win_row_y           (win_row_y),
    .win_row_z           (win_row_z)
  );

endmodule
