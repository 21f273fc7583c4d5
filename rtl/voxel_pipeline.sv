// Voxel positions: X = x0 + x*dx, a sixteen-stage CORDIC on (rho, X), the
// azimuth and range scaling, and the split into window start and phase. The
// pipeline never stalls. A voxel is launched only while the queue behind it
// has room for every voxel in flight, so the issue stage can hold without
// stopping it.
module voxel_pipeline #(
  parameter int QUEUE_DEPTH = 22
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               row_valid,
  input  logic [23:0]        row_rho,
  output logic               row_done,
  input  logic [7:0]         nx_m1,
  input  logic signed [19:0] x0,
  input  logic signed [19:0] dx,
  input  logic [17:0]        az_scale,
  input  logic signed [31:0] az_offset,
  input  logic [17:0]        rg_scale,
  input  logic signed [31:0] rg_offset,
  input  logic               issue,
  output logic               out_valid,
  output logic signed [9:0]  out_first_beam,
  output logic [6:0]         out_azimuth_phase,
  output logic signed [9:0]  out_first_sample,
  output logic [6:0]         out_range_phase,
  output logic               out_row_end
);

  localparam int STAGES = 16;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_WIDTH-1:0] reserved;
  logic launch;
  logic [7:0] column;
  logic signed [19:0] x_accumulator;
  logic signed [19:0] x_position;
  logic launch_clk;
  logic launch_valid;
  logic signed [19:0] launch_x;
  logic [23:0] launch_rho;
  logic launch_row_end;
  logic stage_valid [STAGES];
  logic signed [23:0] stage_x [STAGES];
  logic signed [23:0] stage_y [STAGES];
  logic signed [19:0] stage_angle [STAGES];
  logic stage_row_end [STAGES];
  logic [2:0] stage_y_negative [STAGES];
  logic [2:0] scale_valid;
  logic [2:0] scale_row_end;
  logic [2:0] scale_clk;
  logic signed [15:0] pa;
  logic signed [15:0] pr;

  // Launch while every voxel in flight has a queue entry
  assign launch = row_valid && reserved < COUNT_WIDTH'(QUEUE_DEPTH);
  assign row_done = launch && column == nx_m1;
  assign x_position = column == 8'd0 ? x0 : x_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      column <= '0;
    end else begin
      reserved <= reserved + COUNT_WIDTH'(launch) - COUNT_WIDTH'(issue);
      if (launch) begin
        column <= row_done ? 8'd0 : column + 8'd1;
      end
    end
  end

  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    x_accumulator <= x_position + dx;
    launch_x <= x_position;
    launch_rho <= row_rho;
    launch_row_end <= row_done;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      scale_valid <= '0;
    end else begin
      launch_valid <= launch;
      stage_valid[0] <= launch_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      scale_valid <= {scale_valid[1:0], stage_valid[STAGES-1]};
    end
  end

  // CORDIC on (rho, X), one iteration per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_cordic
    logic stage_clk;
    logic enable;
    logic signed [23:0] x_in;
    logic signed [23:0] y_in;
    logic signed [19:0] angle_in;
    logic [2:0] y_negative_in;
    logic row_end_in;
    logic signed [19:0] angle_step;
    logic signed [23:0] x_out;
    logic signed [23:0] y_out;
    logic signed [19:0] angle_out;
    logic signed [23:0] x_reg;
    logic signed [23:0] y_reg;
    logic signed [19:0] angle_reg;
    logic [2:0] y_negative_reg;
    logic row_end_reg;

    if (stage == 0) begin : g_first
      assign enable = launch_valid;
      assign x_in = launch_rho;
      assign y_in = 24'(launch_x);
      assign angle_in = '0;
      assign y_negative_in = {3{launch_x[19]}};
      assign row_end_in = launch_row_end;
    end else begin : g_next
      assign enable = stage_valid[stage-1];
      assign x_in = stage_x[stage-1];
      assign y_in = stage_y[stage-1];
      assign angle_in = stage_angle[stage-1];
      assign y_negative_in = stage_y_negative[stage-1];
      assign row_end_in = stage_row_end[stage-1];
    end

    cordic_angle u_angle (
      .iteration (4'(stage)),
      .angle     (angle_step)
    );

    cordic_step u_step (
      .x_in       (x_in),
      .y_in       (y_in),
      .angle_in   (angle_in),
      .x_shifted  (x_in >>> stage),
      .y_shifted  (y_in >>> stage),
      .angle_step (angle_step),
      .y_negative (y_negative_in),
      .x_out      (x_out),
      .y_out      (y_out),
      .angle_out  (angle_out)
    );

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      x_reg <= x_out;
      angle_reg <= angle_out;
      row_end_reg <= row_end_in;
    end

    // The last stage passes on only the magnitude and the angle
    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge stage_clk) begin
        y_reg <= y_out;
        y_negative_reg <= {3{y_out[23]}};
      end
    end else begin : g_last
      assign y_reg = '0;
      assign y_negative_reg = '0;
    end

    assign stage_x[stage] = x_reg;
    assign stage_y[stage] = y_reg;
    assign stage_angle[stage] = angle_reg;
    assign stage_y_negative[stage] = y_negative_reg;
    assign stage_row_end[stage] = row_end_reg;
  end

  // Azimuth and range positions
  position_scale #(
    .WIDTH (20)
  ) u_azimuth (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     ({scale_valid[1:0], stage_valid[STAGES-1]}),
    .value    (stage_angle[STAGES-1]),
    .scale    (az_scale),
    .offset   (az_offset),
    .position (pa)
  );

  position_scale #(
    .WIDTH (24)
  ) u_range (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     ({scale_valid[1:0], stage_valid[STAGES-1]}),
    .value    (stage_x[STAGES-1]),
    .scale    (rg_scale),
    .offset   (rg_offset),
    .position (pr)
  );

  // Row end alongside the scaling
  for (genvar stage = 0; stage < 3; stage++) begin : g_scale
    logic enable;
    logic row_end_in;

    if (stage == 0) begin : g_first
      assign enable = stage_valid[STAGES-1];
      assign row_end_in = stage_row_end[STAGES-1];
    end else begin : g_next
      assign enable = scale_valid[stage-1];
      assign row_end_in = scale_row_end[stage-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (scale_clk[stage])
    );

    always_ff @(posedge scale_clk[stage]) begin
      scale_row_end[stage] <= row_end_in;
    end
  end

  // Window start one below the integer part
  assign out_valid = scale_valid[2];
  assign out_first_beam = 10'(pa >>> 7) - 10'sd1;
  assign out_azimuth_phase = pa[6:0];
  assign out_first_sample = 10'(pr >>> 7) - 10'sd1;
  assign out_range_phase = pr[6:0];
  assign out_row_end = scale_row_end[2];

endmodule
