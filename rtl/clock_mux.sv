// Static core clock select: the reference clock in bypass and scan
module clock_mux (
  input  logic clk_switched,
  input  logic clk_ref,
  input  logic pll_bypass,
  input  logic scan_mode,
  output logic clk_out
);

  logic select_ref;
  logic select_switched;

  assign select_ref = pll_bypass | scan_mode;
  assign select_switched = ~select_ref;

  // An instantiated cell keeps the mux apart from the switch's merge gate,
  // so that case analysis on the straps cuts the unused leg.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_ref),
    .A2 (select_ref),
    .B1 (clk_switched),
    .B2 (select_switched),
    .Y  (clk_out)
  );

endmodule
