// Map engine with the refill queue that drives its fill_req, wired and reset as in the top
module map_engine_refill (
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
  input  logic        credit_return,

  input  logic        word_push,
  input  logic [3:0]  word_partitions,
  input  logic [3:0]  word_bank,
  input  logic [7:0]  word_address,
  input  logic [63:0] word_data,
  output logic        queue_room,
  output logic        queue_empty,
  output logic        fill_req,
  output logic        fill_grant,
  output logic [3:0]  fill_en,
  output logic [3:0]  fill_bank,
  output logic [7:0]  fill_addr,
  output logic [63:0] fill_data,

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

  refill_control u_refill (.*);

  map_engine u_map (.*);

endmodule
