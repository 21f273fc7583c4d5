// The clock switch against a mutant copy, both behind one reference-side
// reset synchronizer, with free clocks and a free rst_n whose first pulse
// spans at least RESET_EDGES reference edges and every later one LATER_EDGES
module clock_switch_miter #(
  parameter int RESET_EDGES = 8,
  parameter int LATER_EDGES = RESET_EDGES
) (
  input logic clk_ref,
  input logic clk_pll,
  input logic rst_n,
  input logic scan_mode,
  input logic select_pll
);

  logic ref_rst_n;
  logic original_ref_active;
  logic original_pll_active;
  logic original_clk;
  logic mutant_ref_active;
  logic mutant_pll_active;
  logic mutant_clk;

  reset_sync u_ref_reset (
    .clk       (clk_ref),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ref_rst_n)
  );

  clock_switch u_original (
    .clk_ref    (clk_ref),
    .clk_pll    (clk_pll),
    .rst_n      (rst_n),
    .ref_rst_n  (ref_rst_n),
    .scan_mode  (scan_mode),
    .select_pll (select_pll),
    .ref_active (original_ref_active),
    .pll_active (original_pll_active),
    .clk_out    (original_clk)
  );

  clock_switch_mutant u_mutant (
    .clk_ref    (clk_ref),
    .clk_pll    (clk_pll),
    .rst_n      (rst_n),
    .ref_rst_n  (ref_rst_n),
    .scan_mode  (scan_mode),
    .select_pll (select_pll),
    .ref_active (mutant_ref_active),
    .pll_active (mutant_pll_active),
    .clk_out    (mutant_clk)
  );

  // Environment
  // Time runs on the global clock, so each clock and rst_n may change at any
  // step. The first reset starts at the first step, and scan_mode is a strap.
  logic       ref_before;
  logic       pll_before;
  logic       rst_n_before;
  logic       scan_mode_before;
  logic [3:0] low_edges;
  logic       armed;
  logic       ref_low_seen;
  logic       pll_low_seen;

  initial begin
    low_edges = '0;
    armed = 1'b0;
    ref_low_seen = 1'b0;
    pll_low_seen = 1'b0;
  end

  always @($global_clock) begin
    ref_before <= clk_ref;
    pll_before <= clk_pll;
    rst_n_before <= rst_n;
    scan_mode_before <= scan_mode;

    if (rst_n) begin
      low_edges <= '0;
    end else if (clk_ref && !ref_before && low_edges != 4'hf) begin
      low_edges <= low_edges + 4'd1;
    end

    if (rst_n && !rst_n_before) begin
      armed <= 1'b1;
    end
    ref_low_seen <= armed && (ref_low_seen || !clk_ref);
    pll_low_seen <= armed && (pll_low_seen || !clk_pll);
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else begin
      assume (scan_mode == scan_mode_before);
      if (rst_n && !rst_n_before) begin
        assume (low_edges >= (armed ? LATER_EDGES : RESET_EDGES));
      end
    end
  end

  // Ports
  // pll_active is read only by the PLL control, whose registers all take
  // the reference-side reset first, so it is compared while that reset is off.
  always @* begin
    if (armed) begin
      assert (original_ref_active == mutant_ref_active);
      if (ref_rst_n) begin
        assert (original_pll_active == mutant_pll_active);
      end
      if (ref_low_seen && pll_low_seen) begin
        assert (original_clk == mutant_clk);
      end
    end
  end

  // Reach
  always @* begin
    if (armed && ref_rst_n) begin
      cover (original_pll_active && !original_ref_active);
    end
  end

endmodule
