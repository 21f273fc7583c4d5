// Clock switch with its reference-side reset synchronizer, as in the top
module clock_switch_reset (
  input  logic clk_ref,
  input  logic clk_pll,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic select_pll,
  output logic ref_active,
  output logic pll_active,
  output logic clk_out
);

  logic ref_rst_n;

  reset_sync u_ref_reset (
    .clk       (clk_ref),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ref_rst_n)
  );

  clock_switch u_clock_switch (
    .clk_ref    (clk_ref),
    .clk_pll    (clk_pll),
    .rst_n      (rst_n),
    .ref_rst_n  (ref_rst_n),
    .scan_mode  (scan_mode),
    .select_pll (select_pll),
    .ref_active (ref_active),
    .pll_active (pll_active),
    .clk_out    (clk_out)
  );

endmodule
