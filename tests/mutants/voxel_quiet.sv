// The voxel pipeline and voxel queue of the map engine, wired as there, from
// any state with free inputs and a reset at the first step. The issue stage
// pops only a valid head, as its issue term asks. The queue then offers nothing
// for QUIET cycles from every edge at which the reset is low.
module voxel_quiet
  import scv_pkg::*;
#(
  parameter int QUIET = 16
) (
  input logic               clk,
  input logic               rst_n,
  input logic               row_valid,
  input logic [23:0]        row_rho,
  input logic [7:0]         nx_m1,
  input logic signed [19:0] x0,
  input logic signed [19:0] dx,
  input logic [17:0]        az_scale,
  input logic signed [31:0] az_offset,
  input logic [17:0]        rg_scale,
  input logic signed [31:0] rg_offset,
  input logic               issue
);

  localparam int DEPTH = 22;

  logic               row_done;
  logic               computed_valid;
  logic signed [9:0]  computed_first_beam;
  logic [6:0]         computed_azimuth_phase;
  logic signed [9:0]  computed_first_sample;
  logic [6:0]         computed_range_phase;
  logic               computed_row_end;
  logic               voxel_valid;
  logic               voxel_next_valid;
  logic signed [9:0]  voxel_first_beam;
  logic [6:0]         voxel_azimuth_phase;
  logic signed [9:0]  voxel_first_sample;
  logic [6:0]         voxel_range_phase;
  logic               voxel_row_end;

  voxel_pipeline #(
    .QUEUE_DEPTH (DEPTH)
  ) u_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .row_valid         (row_valid),
    .row_rho           (row_rho),
    .row_done          (row_done),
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
    .DEPTH (DEPTH)
  ) u_voxels (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  // Cycles since the last edge with the reset low, saturating
  logic [4:0] since_reset = 5'(QUIET);
  logic       first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset < 5'(QUIET)) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
    if (issue) begin
      assume (voxel_valid);
    end
    if (since_reset < 5'(QUIET)) begin
      assert (!voxel_valid && !voxel_next_valid);
    end
  end

endmodule
