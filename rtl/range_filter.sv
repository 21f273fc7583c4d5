// The range filter weights the four samples of each window beam with the range
// taps and sums them. Every 8x12 product is split on the sample nibbles, so the
// first stage holds two 4x12 products and the second joins them. The third stage
// adds the four products and rounds the sum to 14 bits.
module range_filter #(
  parameter int LANES = 4
) (
  input  logic                  split_clk,
  input  logic                  product_clk,
  input  logic                  sum_clk,
  input  logic [32*LANES-1:0]   samples,
  input  logic [47:0]           taps,
  output logic [14*LANES-1:0]   range_sums
);

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_filter
    logic signed [19:0] product [4];
    logic signed [21:0] rounded;

    // Split products
    for (genvar tap = 0; tap < 4; tap++) begin : tap_product
      logic        [7:0]  sample;
      logic signed [11:0] weight;
      logic signed [15:0] low_product;
      logic signed [15:0] high_product;

      assign sample = samples[8*(4*lane+tap) +: 8];
      assign weight = taps[12*tap +: 12];

      always_ff @(posedge split_clk) begin
        low_product <= $signed({1'b0, sample[3:0]}) * weight;
        high_product <= $signed({1'b0, sample[7:4]}) * weight;
      end

      always_ff @(posedge product_clk) begin
        product[tap] <= (20'(high_product) <<< 4) + 20'(low_product);
      end
    end

    // Four-tap sum and rounding
    assign rounded = 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3]) + 22'sd128;

    always_ff @(posedge sum_clk) begin
      range_sums[14*lane +: 14] <= rounded[21:8];
    end
  end

endmodule
