// Issue stage, the only stall point of the block. A voxel issues when its
// row's planes are loaded, a credit is left and the cycle is not a write
// slot. Write slots are granted one cycle ahead: every cycle while nothing
// can issue, otherwise at most one in 16 cycles.
module issue_control
  import scv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               voxel_valid,
  input  logic               voxel_next_valid,
  input  logic signed [9:0]  voxel_first_beam,
  input  logic [6:0]         voxel_azimuth_phase,
  input  logic signed [9:0]  voxel_first_sample,
  input  logic [6:0]         voxel_range_phase,
  input  logic               voxel_row_end,
  input  logic               row_valid,
  input  logic [7:0]         row_y,
  input  logic [7:0]         row_z,
  input  logic [5:0]         row_cell,
  input  logic               row_last,
  input  logic [6:0]         row_fe,
  input  logic [3:0]         row_half,
  input  logic [1:0]         row_rot,
  input  logic               next_row_valid,
  input  logic [5:0]         next_row_cell,
  input  logic [1:0]         row_index,
  input  logic               entry_ready [4],
  input  logic [3:0]         entry_mask [4],
  input  logic               credit_return,
  input  logic               fill_req,
  output logic               issue,
  output logic               row_advance,
  output logic               volume_done,
  output logic [5:0]         head_cell,
  output logic               fill_grant,
  output logic               win_valid,
  output logic [3:0]         win_half,
  output logic [55:0]        win_bank_addr,
  output logic [1:0]         win_beam_lo,
  output logic [3:0]         win_sample_lo,
  output logic [3:0]         win_beam_mask,
  output logic [3:0]         win_sample_mask,
  output logic [6:0]         win_range_phase,
  output logic [6:0]         win_azimuth_phase,
  output logic [6:0]         win_elev_phase,
  output logic [3:0]         win_elev_mask,
  output logic [1:0]         win_elev_rot,
  output logic               win_row_end,
  output logic               win_vol_end,
  output logic [7:0]         win_row_y,
  output logic [7:0]         win_row_z
);

  localparam int SLOT_SPACING = 16;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic ready;
  logic [3:0] mask;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic [3:0] spacing;
  logic lane_busy;
  logic lane_free_next;
  logic issuable_next;
  logic grant_next;
  logic slot_due;
  logic output_clk;
  logic [55:0] bank_addr;
  logic [1:0] beam_lo;
  logic [3:0] sample_lo;
  logic [3:0] beam_mask;
  logic [3:0] sample_mask;

  // Issue decision
  assign ready = entry_ready[row_index];
  assign mask = entry_mask[row_index];
  assign lane_busy = RANGE_LANES == 2 && win_valid;
  assign issue = voxel_valid && ready && credits != '0 && !slot_due && !lane_busy;
  assign row_advance = issue && voxel_row_end;
  assign volume_done = row_advance && row_last;

  // Cell of the row at the head, which releases the planes behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_cell <= '0;
    end else begin
      if (volume_done) begin
        head_cell <= '0;
      end else if (row_advance) begin
        if (next_row_valid) begin
          head_cell <= next_row_cell;
        end
      end else if (row_valid) begin
        head_cell <= row_cell;
      end
    end
  end

  // Credits
  assign credits_next = credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Write slots
  // Whether a voxel could issue in the slot is judged from this cycle's
  // readiness, so a grant in the cycle before a waiting row becomes ready
  // costs that row one voxel. Every grant restarts the spacing count.
  assign lane_free_next = RANGE_LANES == 2 && issue;
  assign issuable_next = voxel_next_valid && ready && credits_next != '0;
  assign grant_next = fill_req && ((spacing == '0 && !slot_due) || !issuable_next || lane_free_next);

  // The count starts from the registered grant, so the request port only
  // meets the last gate in front of the grant registers. The port and the
  // issue logic each have their own copy of the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_grant <= 1'b0;
      slot_due <= 1'b0;
      spacing <= '0;
    end else begin
      fill_grant <= grant_next;
      slot_due <= grant_next;
      if (slot_due) begin
        spacing <= 4'(SLOT_SPACING - 2);
      end else if (spacing != '0) begin
        spacing <= spacing - 4'd1;
      end
    end
  end

  // Output register
  window_generator u_window (
    .first_beam   (voxel_first_beam),
    .first_sample (voxel_first_sample),
    .bank_addr    (bank_addr),
    .beam_lo      (beam_lo),
    .sample_lo    (sample_lo),
    .beam_mask    (beam_mask),
    .sample_mask  (sample_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= issue;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    win_half <= row_half;
    win_bank_addr <= bank_addr;
    win_beam_lo <= beam_lo;
    win_sample_lo <= sample_lo;
    win_beam_mask <= beam_mask;
    win_sample_mask <= sample_mask;
    win_range_phase <= voxel_range_phase;
    win_azimuth_phase <= voxel_azimuth_phase;
    win_elev_phase <= row_fe;
    win_elev_mask <= mask;
    win_elev_rot <= row_rot;
    win_row_end <= voxel_row_end;
    win_vol_end <= voxel_row_end && row_last;
    win_row_y <= row_y;
    win_row_z <= row_z;
  end

  // Protocol checks
  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  slot_free: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) fill_grant |=> !win_valid)
    else $error("voxel issued in a write slot");
  credits_bound: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credits <= CREDIT_WIDTH'(CREDITS))
    else $error("more credits returned than spent");

endmodule
