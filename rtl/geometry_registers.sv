// Pending and active geometry. Configuration writes fill the pending set, and
// cfg_start marks it as the next volume's. The set is copied into the active
// set when the previous volume has issued its last voxel, so the planner and
// the voxel pipeline always work from one set.
module geometry_registers (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [2:0]         write_beat,
  input  logic [63:0]        write_data,
  input  logic               start_request,
  input  logic               start_arrived,
  input  logic               volume_done,
  output logic               ready,
  output logic               active,
  output logic               active_parity,
  output logic               start,
  output logic [1:0]         finished,
  output logic [7:0]         nx_m1,
  output logic [7:0]         ny_m1,
  output logic [7:0]         nz_m1,
  output logic [5:0]         planes_m1,
  output logic signed [19:0] x0,
  output logic signed [19:0] dx,
  output logic signed [19:0] y0,
  output logic signed [19:0] dy,
  output logic signed [19:0] z0,
  output logic signed [19:0] dz,
  output logic [17:0]        el_scale,
  output logic signed [31:0] el_offset,
  output logic [17:0]        az_scale,
  output logic signed [31:0] az_offset,
  output logic [17:0]        rg_scale,
  output logic signed [31:0] rg_offset
);

  logic waiting;
  logic next_parity;
  logic take_pending;
  logic active_clk;
  logic [29:0] pending_sizes;
  logic [39:0] pending_x;
  logic [39:0] pending_y;
  logic [39:0] pending_z;
  logic [49:0] pending_elevation;
  logic [49:0] pending_azimuth;
  logic [49:0] pending_range;

  // Pending set, one clock gate per beat, cleared by reset to a 1x1x1 grid of one plane
  logic [7:1] beat_clk;

  for (genvar beat = 1; beat <= 7; beat++) begin : g_beat
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_beat == 3'(beat)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[beat])
    );
  end

  always_ff @(posedge beat_clk[1]) begin
    if (!rst_n) begin
      pending_sizes <= '0;
    end else begin
      pending_sizes <= write_data[29:0];
    end
  end

  always_ff @(posedge beat_clk[2]) begin
    if (!rst_n) begin
      pending_x <= '0;
    end else begin
      pending_x <= {write_data[51:32], write_data[19:0]};
    end
  end

  always_ff @(posedge beat_clk[3]) begin
    if (!rst_n) begin
      pending_y <= '0;
    end else begin
      pending_y <= {write_data[51:32], write_data[19:0]};
    end
  end

  always_ff @(posedge beat_clk[4]) begin
    if (!rst_n) begin
      pending_z <= '0;
    end else begin
      pending_z <= {write_data[51:32], write_data[19:0]};
    end
  end

  always_ff @(posedge beat_clk[5]) begin
    if (!rst_n) begin
      pending_elevation <= '0;
    end else begin
      pending_elevation <= {write_data[63:32], write_data[17:0]};
    end
  end

  always_ff @(posedge beat_clk[6]) begin
    if (!rst_n) begin
      pending_azimuth <= '0;
    end else begin
      pending_azimuth <= {write_data[63:32], write_data[17:0]};
    end
  end

  always_ff @(posedge beat_clk[7]) begin
    if (!rst_n) begin
      pending_range <= '0;
    end else begin
      pending_range <= {write_data[63:32], write_data[17:0]};
    end
  end

  // Volume binding
  assign take_pending = waiting && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      active <= 1'b0;
      active_parity <= 1'b0;
      next_parity <= 1'b0;
      start <= 1'b0;
      ready <= 1'b1;
      finished <= '0;
    end else begin
      start <= take_pending;
      if (start_arrived) begin
        waiting <= 1'b1;
      end else if (take_pending) begin
        waiting <= 1'b0;
      end
      if (take_pending) begin
        active <= 1'b1;
        active_parity <= next_parity;
        next_parity <= !next_parity;
        ready <= 1'b1;
      end else begin
        if (volume_done) begin
          active <= 1'b0;
        end
        if (start_request) begin
          ready <= 1'b0;
        end
      end
      if (volume_done) begin
        finished[active_parity] <= 1'b1;
      end
      if (start_arrived) begin
        finished[next_parity] <= 1'b0;
      end
    end
  end

  // Active set
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take_pending),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    {planes_m1, nz_m1, ny_m1, nx_m1} <= pending_sizes;
    {dx, x0} <= pending_x;
    {dy, y0} <= pending_y;
    {dz, z0} <= pending_z;
    {el_offset, el_scale} <= pending_elevation;
    {az_offset, az_scale} <= pending_azimuth;
    {rg_offset, rg_scale} <= pending_range;
  end

endmodule
