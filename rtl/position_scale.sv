// Scales an angle or radius into a 16-bit position,
// clamp16((value * scale + offset) >>> 16), in three register stages that
// load on their own enables
module position_scale #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [2:0]              load,
  input  logic signed [WIDTH-1:0] value,
  input  logic [17:0]             scale,
  input  logic signed [31:0]      offset,
  output logic signed [15:0]      position
);

  localparam int SUM_WIDTH = WIDTH + 19;
  localparam logic signed [WIDTH+2:0] POSITION_MAX = 32767;
  localparam logic signed [WIDTH+2:0] POSITION_MIN = -32768;

  logic product_clk;
  logic partial_clk;
  logic total_clk;
  logic signed [WIDTH+6:0] product [3];
  logic signed [SUM_WIDTH-1:0] product_wide [3];
  logic signed [SUM_WIDTH-1:0] offset_wide;
  logic signed [SUM_WIDTH-1:0] partial_low;
  logic signed [SUM_WIDTH-1:0] partial_high;
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [WIDTH+2:0] shifted;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // Three products of six scale bits each
  always_ff @(posedge product_clk) begin
    for (int part = 0; part < 3; part++) begin
      product[part] <= value * $signed({1'b0, scale[6*part +: 6]});
    end
  end

  // Two partial sums, the offset in the upper one
  for (genvar part = 0; part < 3; part++) begin : g_widen
    assign product_wide[part] = product[part];
  end

  assign offset_wide = offset;

  always_ff @(posedge partial_clk) begin
    partial_low <= product_wide[0] + (product_wide[1] <<< 6);
    partial_high <= (product_wide[2] <<< 12) + offset_wide;
  end

  // Total and floor shift
  assign total = partial_low + partial_high;

  always_ff @(posedge total_clk) begin
    shifted <= total[SUM_WIDTH-1:16];
  end

  // Clamp to 16 bits
  always_comb begin
    if (shifted > POSITION_MAX) begin
      position = 16'sh7fff;
    end else if (shifted < POSITION_MIN) begin
      position = 16'sh8000;
    end else begin
      position = shifted[15:0];
    end
  end

endmodule
