// Iterative row engine: Y and Z of row (y, z), the CORDIC vectoring on
// (Z, Y), then rho and the elevation position pe. Each iteration takes two
// cycles, one to shift and one to add, so that the variable shift and the
// adder are not one path. A start loads the two products, the next cycle the
// CORDIC inputs, 32 cycles iterate and three more scale the results, so done
// rises 36 cycles after the start.
module row_geometry (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [7:0]         row_y,
  input  logic [7:0]         row_z,
  input  logic signed [19:0] y0,
  input  logic signed [19:0] dy,
  input  logic signed [19:0] z0,
  input  logic signed [19:0] dz,
  input  logic [17:0]        el_scale,
  input  logic signed [31:0] el_offset,
  output logic               done,
  output logic [23:0]        rho,
  output logic signed [15:0] pe
);

  localparam int LAST_STEP = 36;

  logic busy;
  logic [5:0] step;
  logic setup_clk;
  logic iterate_clk;
  logic rho_product_clk;
  logic rho_sum_clk;
  logic load_inputs;
  logic shifting;
  logic adding;
  logic shift_clk;
  logic load_product;
  logic load_sum;
  logic load_total;
  logic signed [19:0] y_product;
  logic signed [19:0] z_product;
  logic signed [19:0] y_position;
  logic signed [19:0] z_position;
  logic signed [23:0] x_reg;
  logic signed [23:0] y_reg;
  logic signed [19:0] angle_reg;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic signed [19:0] angle_next;
  logic signed [19:0] angle_step;
  logic [3:0] iteration;
  logic signed [31:0] rho_product_high;
  logic signed [31:0] rho_product_low;
  logic signed [39:0] rho_high_wide;
  logic signed [39:0] rho_low_wide;
  logic signed [39:0] rho_total;

  // Step sequence
  assign load_inputs = busy && step == 6'd0;
  assign shifting = busy && step >= 6'd1 && step <= 6'd32 && step[0];
  assign adding = busy && step >= 6'd1 && step <= 6'd32 && !step[0];
  assign load_product = busy && step == 6'd33;
  assign load_sum = busy && step == 6'd34;
  assign load_total = busy && step == 6'd35;
  assign iteration = 4'((step - 6'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == 6'(LAST_STEP - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  clock_gate u_iterate_gate (
    .clk         (clk),
    .enable      (load_inputs | adding),
    .test_enable (scan_en),
    .gated_clk   (iterate_clk)
  );

  // Row position products, kept to 20 bits
  always_ff @(posedge setup_clk) begin
    y_product <= 20'($signed({1'b0, row_y}) * dy);
    z_product <= 20'($signed({1'b0, row_z}) * dz);
  end

  assign y_position = y0 + y_product;
  assign z_position = z0 + z_product;

  // CORDIC on (Z, Y)
  cordic_angle u_angle (
    .iteration (iteration),
    .angle     (angle_step)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shifting),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    x_shifted <= x_reg >>> iteration;
    y_shifted <= y_reg >>> iteration;
  end

  cordic_step u_step (
    .x_in       (x_reg),
    .y_in       (y_reg),
    .angle_in   (angle_reg),
    .x_shifted  (x_shifted),
    .y_shifted  (y_shifted),
    .angle_step (angle_step),
    .y_negative ({3{y_reg[23]}}),
    .x_out      (x_next),
    .y_out      (y_next),
    .angle_out  (angle_next)
  );

  always_ff @(posedge iterate_clk) begin
    if (load_inputs) begin
      x_reg <= 24'(z_position);
      y_reg <= 24'(y_position);
      angle_reg <= '0;
    end else begin
      x_reg <= x_next;
      y_reg <= y_next;
      angle_reg <= angle_next;
    end
  end

  // Elevation position
  position_scale #(
    .WIDTH (20)
  ) u_elevation (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     ({load_total, load_sum, load_product}),
    .value    (angle_reg),
    .scale    (el_scale),
    .offset   (el_offset),
    .position (pe)
  );

  // Gain removal, (m * 39797) >> 16 with 39797 = 155 * 256 + 117
  clock_gate u_rho_product_gate (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gated_clk   (rho_product_clk)
  );

  clock_gate u_rho_sum_gate (
    .clk         (clk),
    .enable      (load_sum),
    .test_enable (scan_en),
    .gated_clk   (rho_sum_clk)
  );

  always_ff @(posedge rho_product_clk) begin
    rho_product_high <= x_reg * 32'sd155;
    rho_product_low <= x_reg * 32'sd117;
  end

  assign rho_high_wide = rho_product_high;
  assign rho_low_wide = rho_product_low;
  assign rho_total = (rho_high_wide <<< 8) + rho_low_wide;

  always_ff @(posedge rho_sum_clk) begin
    rho <= rho_total[39:16];
  end

endmodule
