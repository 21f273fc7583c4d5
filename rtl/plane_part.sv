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
endmodule
