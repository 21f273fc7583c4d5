// The azimuth filter weights the range sums of the window beams with the azimuth
// taps and rounds the total to the 18-bit partial. Every 14x12 product is split
// into the low seven bits of the range sum, taken unsigned, and the signed high
// seven bits. The second stage adds the split products of each pair of beams and
// the third stage adds the pairs and rounds.
module azimuth_filter #(
  parameter int LANES = 4
) (
  input  logic                  split_clk,
  input  logic                  pair_clk,
  input  logic                  partial_clk,
  input  logic [14*LANES-1:0]   range_sums,
  input  logic [12*LANES-1:0]   taps,
  output logic [17:0]           partial
);

  // Split products
  logic signed [27:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_product
    logic        [13:0] range_sum;
    logic signed [11:0] weight;
    logic signed [18:0] low_product;
    logic signed [18:0] high_product;

    assign range_sum = range_sums[14*lane +: 14];
    assign weight = taps[12*lane +: 12];

    always_ff @(posedge split_clk) begin
      low_product <= $signed({1'b0, range_sum[6:0]}) * weight;
      high_product <= $signed(range_sum[13:7]) * weight;
    end

    assign product[lane] = (28'(high_product) <<< 7) + 28'(low_product);
  end

  // Pair sums and rounding
  logic signed [27:0] rounded;

  if (LANES == 4) begin : four_lanes
    logic signed [27:0] pair_sum [2];

    always_ff @(posedge pair_clk) begin
      pair_sum[0] <= product[0] + product[1];
      pair_sum[1] <= product[2] + product[3];
    end

    assign rounded = pair_sum[0] + pair_sum[1] + 28'sd512;
  end else begin : two_lanes
    logic signed [27:0] pair_sum;

    always_ff @(posedge pair_clk) begin
      pair_sum <= product[0] + product[1];
    end

    // The second beam pair reaches the split products one cycle after the
    // first, so its two products go straight into the final sum.
    assign rounded = pair_sum + product[0] + product[1] + 28'sd512;
  end

  always_ff @(posedge partial_clk) begin
    partial <= rounded[27:10];
  end

endmodule
