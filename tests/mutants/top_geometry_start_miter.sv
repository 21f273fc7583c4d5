// The geometry registers against top mutant 19, whose start register is not
// reset. The row planner alone reads start, and only while its own reset,
// the same rst_n, is off, so start is compared while rst_n is high. Every
// rst_n pulse spans at least LATER_EDGES rising clock edges, which the
// reset synchronizer gives the core.
module top_geometry_start_miter #(
  parameter int LATER_EDGES = 2
) (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic [2:0]  write_beat,
  input logic [63:0] write_data,
  input logic        start_request,
  input logic        start_arrived,
  input logic        volume_done
);

  logic original_start;
  logic mutant_start;

  geometry_registers u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write         (write),
    .write_beat    (write_beat),
    .write_data    (write_data),
    .start_request (start_request),
    .start_arrived (start_arrived),
    .volume_done   (volume_done),
    .ready         (),
    .active        (),
    .active_parity (),
    .start         (original_start),
    .finished      (),
    .nx_m1         (),
    .ny_m1         (),
    .nz_m1         (),
    .planes_m1     (),
    .x0            (),
    .dx            (),
    .y0            (),
    .dy            (),
    .z0            (),
    .dz            (),
    .el_scale      (),
    .el_offset     (),
    .az_scale      (),
    .az_offset     (),
    .rg_scale      (),
    .rg_offset     ()
  );

  geometry_registers_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write         (write),
    .write_beat    (write_beat),
    .write_data    (write_data),
    .start_request (start_request),
    .start_arrived (start_arrived),
    .volume_done   (volume_done),
    .ready         (),
    .active        (),
    .active_parity (),
    .start         (mutant_start),
    .finished      (),
    .nx_m1         (),
    .ny_m1         (),
    .nz_m1         (),
    .planes_m1     (),
    .x0            (),
    .dx            (),
    .y0            (),
    .dy            (),
    .z0            (),
    .dz            (),
    .el_scale      (),
    .el_offset     (),
    .az_scale      (),
    .az_offset     (),
    .rg_scale      (),
    .rg_offset     ()
  );

  // Environment
  // Time runs on the global clock, so clk and every input may change at any
  // step. The first reset starts at the first step.
  logic       clk_before;
  logic       rst_n_before;
  logic [3:0] low_edges;
  logic       armed;
  logic       started;

  initial begin
    low_edges = '0;
    armed = 1'b0;
    started = 1'b0;
  end

  always @($global_clock) begin
    clk_before <= clk;
    rst_n_before <= rst_n;
    started <= 1'b1;

    // A register samples rst_n as it was in the step before its edge, and
    // the first step has no edge.
    if (rst_n) begin
      low_edges <= '0;
    end else if (started && clk && !clk_before && !rst_n_before && low_edges != 4'hf) begin
      low_edges <= low_edges + 4'd1;
    end

    if (rst_n && !rst_n_before) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else if (rst_n && !rst_n_before) begin
      assume (low_edges >= (armed ? LATER_EDGES : 2));
    end
  end

  // start as the planner sees it
  always @* begin
    if (armed && rst_n) begin
      assert (original_start == mutant_start);
    end
  end

  // The mutant differs inside a reset
  always @* begin
    if (armed && !rst_n) begin
      cover (original_start != mutant_start);
    end
  end

endmodule
