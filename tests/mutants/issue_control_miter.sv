// The issue stage against a mutant copy, from a start of zeros, with free
// inputs and a free rst_n. From the first edge of every reset the voxel inputs
// stay low for QUIET cycles, as the map engine gives them.
module issue_control_miter
  import scv_pkg::*;
#(
  parameter int QUIET = 16
) (
  input logic              clk,
  input logic              rst_n,
  input logic              voxel_valid,
  input logic              voxel_next_valid,
  input logic signed [9:0] voxel_first_beam,
  input logic [6:0]        voxel_azimuth_phase,
  input logic signed [9:0] voxel_first_sample,
  input logic [6:0]        voxel_range_phase,
  input logic              voxel_row_end,
  input logic              row_valid,
  input logic [7:0]        row_y,
  input logic [7:0]        row_z,
  input logic [5:0]        row_cell,
  input logic              row_last,
  input logic [6:0]        row_fe,
  input logic [3:0]        row_half,
  input logic [1:0]        row_rot,
  input logic              next_row_valid,
  input logic [5:0]        next_row_cell,
  input logic [1:0]        row_index,
  input logic [3:0]        entry_ready,
  input logic [15:0]       entry_mask,
  input logic              credit_return,
  input logic              fill_req
);

  logic       ready [4];
  logic [3:0] mask [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign ready[entry] = entry_ready[entry];
    assign mask[entry] = entry_mask[4*entry +: 4];
  end

  // Both copies, outputs packed side by side
  localparam int OUTPUT_BITS = 130;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  issue_control u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .voxel_valid (voxel_valid), .voxel_next_valid (voxel_next_valid),
    .voxel_first_beam (voxel_first_beam), .voxel_azimuth_phase (voxel_azimuth_phase),
    .voxel_first_sample (voxel_first_sample), .voxel_range_phase (voxel_range_phase),
    .voxel_row_end (voxel_row_end), .row_valid (row_valid), .row_y (row_y), .row_z (row_z),
    .row_cell (row_cell), .row_last (row_last), .row_fe (row_fe), .row_half (row_half),
    .row_rot (row_rot), .next_row_valid (next_row_valid), .next_row_cell (next_row_cell),
    .row_index (row_index), .entry_ready (ready), .entry_mask (mask),
    .credit_return (credit_return), .fill_req (fill_req),
    .issue (original_outputs[0]), .row_advance (original_outputs[1]),
    .volume_done (original_outputs[2]), .fill_grant (original_outputs[3]),
    .head_cell (original_outputs[9:4]), .win_valid (original_outputs[10]),
    .win_half (original_outputs[14:11]), .win_bank_addr (original_outputs[70:15]),
    .win_beam_lo (original_outputs[72:71]), .win_sample_lo (original_outputs[76:73]),
    .win_beam_mask (original_outputs[80:77]), .win_sample_mask (original_outputs[84:81]),
    .win_range_phase (original_outputs[91:85]), .win_azimuth_phase (original_outputs[98:92]),
    .win_elev_phase (original_outputs[105:99]), .win_elev_mask (original_outputs[109:106]),
    .win_elev_rot (original_outputs[111:110]), .win_row_end (original_outputs[112]),
    .win_vol_end (original_outputs[113]), .win_row_y (original_outputs[121:114]),
    .win_row_z (original_outputs[129:122])
  );

  issue_control_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .voxel_valid (voxel_valid), .voxel_next_valid (voxel_next_valid),
    .voxel_first_beam (voxel_first_beam), .voxel_azimuth_phase (voxel_azimuth_phase),
    .voxel_first_sample (voxel_first_sample), .voxel_range_phase (voxel_range_phase),
    .voxel_row_end (voxel_row_end), .row_valid (row_valid), .row_y (row_y), .row_z (row_z),
    .row_cell (row_cell), .row_last (row_last), .row_fe (row_fe), .row_half (row_half),
    .row_rot (row_rot), .next_row_valid (next_row_valid), .next_row_cell (next_row_cell),
    .row_index (row_index), .entry_ready (ready), .entry_mask (mask),
    .credit_return (credit_return), .fill_req (fill_req),
    .issue (mutant_outputs[0]), .row_advance (mutant_outputs[1]),
    .volume_done (mutant_outputs[2]), .fill_grant (mutant_outputs[3]),
    .head_cell (mutant_outputs[9:4]), .win_valid (mutant_outputs[10]),
    .win_half (mutant_outputs[14:11]), .win_bank_addr (mutant_outputs[70:15]),
    .win_beam_lo (mutant_outputs[72:71]), .win_sample_lo (mutant_outputs[76:73]),
    .win_beam_mask (mutant_outputs[80:77]), .win_sample_mask (mutant_outputs[84:81]),
    .win_range_phase (mutant_outputs[91:85]), .win_azimuth_phase (mutant_outputs[98:92]),
    .win_elev_phase (mutant_outputs[105:99]), .win_elev_mask (mutant_outputs[109:106]),
    .win_elev_rot (mutant_outputs[111:110]), .win_row_end (mutant_outputs[112]),
    .win_vol_end (mutant_outputs[113]), .win_row_y (mutant_outputs[121:114]),
    .win_row_z (mutant_outputs[129:122])
  );

  // Quiet window after each reset edge
  logic [4:0] since_reset = 5'(QUIET);

  always @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset < 5'(QUIET)) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  always @* begin
    if (since_reset < 5'(QUIET)) begin
      assume (!voxel_valid && !voxel_next_valid);
    end
    assert (original_outputs == mutant_outputs);
  end

endmodule
