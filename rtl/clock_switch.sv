// Glitch-free switch between the reference clock and the PLL output.
// Each side gates its clock with an integrated clock gate and enables it only
// after the other side reports that its own gate has been off for a whole cycle
// of its clock, so the two gated clocks never overlap. The PLL side is cleared
// asynchronously by rst_n, which lets the reference side take over even when
// the PLL output has stopped.
module clock_switch (
  input  logic clk_ref,
  input  logic clk_pll,
  input  logic rst_n,
  input  logic ref_rst_n,
  input  logic scan_mode,
  input  logic select_pll,
  output logic ref_active,
  output logic pll_active,
  output logic clk_out
);

  logic clear_n;
  logic want_pll;
  logic pll_allowed;
  logic [2:0] pll_stage;
  logic pll_enable;
  logic pll_report;
  logic [1:0] pll_seen;
  logic ref_enable;
  logic ref_report;
  logic ref_gated;
  logic pll_gated;

  assign clear_n = rst_n & ~scan_mode;
  assign want_pll = select_pll & ~scan_mode;

  // reference side
  // The reference side also forgets the PLL side in its own reset. The
  // asynchronous clear already empties the PLL side, but a PLL side that
  // holds a stale report behind a stopped clock would otherwise keep the core
  // without any clock.
  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      pll_seen <= 2'b00;
      ref_enable <= 1'b1;
      ref_report <= 1'b1;
      pll_allowed <= 1'b0;
    end else begin
      pll_seen <= {pll_seen[0], pll_report};
      ref_enable <= ~want_pll & ~pll_seen[1];
      ref_report <= ref_enable;
      pll_allowed <= want_pll & ~ref_report;
    end
  end

  // PLL side
  always_ff @(posedge clk_pll or negedge clear_n) begin
    if (!clear_n) begin
      pll_stage <= 3'b000;
    end else begin
      pll_stage <= {pll_stage[1:0], pll_allowed};
    end
  end

  assign pll_enable = pll_stage[1];
  assign pll_report = pll_stage[2];

  // gates and merge
  clock_gate u_ref_gate (
    .clk         (clk_ref),
    .enable      (ref_enable),
    .test_enable (1'b0),
    .gated_clk   (ref_gated)
  );

  clock_gate u_pll_gate (
    .clk         (clk_pll),
    .enable      (pll_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_gated)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (ref_gated),
    .B (pll_gated),
    .Y (clk_out)
  );

  assign ref_active = ref_enable;
  assign pll_active = pll_seen[1];

endmodule
