module scan_converter
  import scv_pkg::*;
(
  input  logic        s_axis_aclk,
  input  logic        s_axis_aresetn,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic        vox_clk,
  output logic [7:0]  vox_data,
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic        vox_row_end,
  output logic        vox_vol_end,
  output logic [7:0]  vox_row_y,
  output logic [7:0]  vox_row_z,

  input  logic        ref_clk,
  output logic        pll_locked,

  input  logic        rst_n,
  input  logic        pll_bypass,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out,
  output logic        status_error
);
endmodule
