// The range filter on one clock, for the proof of top mutant 20. The proof's
// job names rst_n and scan_en, so the unit has them, unused.
module top_range_sum_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] samples,
  input  logic [47:0]  taps,
  output logic [55:0]  range_sums
);

  range_filter u_filter (
    .split_clk   (clk),
    .product_clk (clk),
    .sum_clk     (clk),
    .samples     (samples),
    .taps        (taps),
    .range_sums  (range_sums)
  );

endmodule
