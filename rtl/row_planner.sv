// Walks the rows of a volume in the order of the traversal: cell by cell, z
// outer, y inner, with the next row of every z kept in a table. The table
// also keeps the cell of that row, so a row that belongs to a later cell is
// evaluated once and then skipped in one cycle per cell. A row that was
// skipped before is evaluated again when it is emitted. The last row of the
// volume is the one that completes the last z still open.
module row_planner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [7:0]         ny_m1,
  input  logic [7:0]         nz_m1,
  input  logic [5:0]         planes_m1,
  input  logic signed [19:0] y0,
  input  logic signed [19:0] dy,
  input  logic signed [19:0] z0,
  input  logic signed [19:0] dz,
  input  logic [17:0]        el_scale,
  input  logic signed [31:0] el_offset,
  input  logic               queue_full,
  output logic               push,
  output logic [7:0]         row_y,
  output logic [7:0]         row_z,
  output logic [5:0]         row_cell,
  output logic               row_last,
  output logic [23:0]        row_rho,
  output logic [6:0]         row_fe,
  output logic               row_in_sector,
  output logic [3:0]         row_half,
  output logic [1:0]         row_rot
);

  typedef enum logic [1:0] {
    IDLE,
    VISIT,
    EVALUATE
  } state_t;

  state_t state;
  logic [5:0] elevation_cell;
  logic [7:0] z;
  logic [8:0] y;
  logic [8:0] closed;
  logic [8:0] table_next_y;
  logic [5:0] table_cell;
  logic table_write;
  logic [8:0] table_write_y;
  logic [5:0] table_write_cell;
  logic engine_start;
  logic [7:0] engine_y;
  logic engine_done;
  logic signed [15:0] pe;
  logic signed [8:0] ce;
  logic last_cell;
  logic skip;
  logic later;
  logic emit;
  logic next_z;
  logic [5:0] ce_clamped;

  assign last_cell = elevation_cell == planes_m1;

  // Visit of (cell, z)
  assign skip = elevation_cell != 6'd0 && (table_next_y > {1'b0, ny_m1} || (table_cell > elevation_cell && !last_cell));

  // Decision on an evaluated row
  assign ce = 9'(pe >>> 7);
  assign later = ce > $signed({3'b000, elevation_cell}) && !last_cell;
  assign emit = state == EVALUATE && engine_done && !later && !queue_full;
  assign push = emit;
  assign row_last = y[7:0] == ny_m1 && closed[7:0] == nz_m1;

  always_comb begin
    if (ce[8]) begin
      ce_clamped = 6'd0;
    end else if (ce > 9'sd63) begin
      ce_clamped = 6'd63;
    end else begin
      ce_clamped = ce[5:0];
    end
  end

  always_comb begin
    table_write = 1'b0;
    table_write_y = y;
    table_write_cell = ce_clamped;
    engine_start = 1'b0;
    engine_y = y[7:0] + 8'd1;
    next_z = 1'b0;
    if (state == VISIT) begin
      engine_start = !skip;
      engine_y = elevation_cell == 6'd0 ? 8'd0 : table_next_y[7:0];
      next_z = skip;
    end else if (state == EVALUATE && engine_done) begin
      if (later) begin
        table_write = 1'b1;
        next_z = 1'b1;
      end else if (emit && !row_last) begin
        if (y[7:0] == ny_m1) begin
          table_write = 1'b1;
          table_write_y = y + 9'd1;
          next_z = 1'b1;
        end else begin
          engine_start = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      elevation_cell <= '0;
      z <= '0;
      y <= '0;
      closed <= '0;
    end else if (start) begin
      state <= VISIT;
      elevation_cell <= '0;
      z <= '0;
      closed <= '0;
    end else begin
      if (engine_start) begin
        state <= EVALUATE;
        y <= {1'b0, engine_y};
      end else if (next_z) begin
        state <= VISIT;
      end else if (emit) begin
        state <= IDLE;
      end
      if (emit && y[7:0] == ny_m1) begin
        closed <= closed + 9'd1;
      end
      if (next_z) begin
        if (z == nz_m1) begin
          z <= '0;
          elevation_cell <= elevation_cell + 6'd1;
        end else begin
          z <= z + 8'd1;
        end
      end
    end
  end

  row_table u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (table_write),
    .write_z      (z),
    .write_next_y (table_write_y),
    .write_cell   (table_write_cell),
    .read_z       (z),
    .read_next_y  (table_next_y),
    .read_cell    (table_cell)
  );

  row_geometry u_geometry (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (engine_start),
    .row_y     (engine_y),
    .row_z     (z),
    .y0        (y0),
    .dy        (dy),
    .z0        (z0),
    .dz        (dz),
    .el_scale  (el_scale),
    .el_offset (el_offset),
    .done      (engine_done),
    .rho       (row_rho),
    .pe        (pe)
  );

  // Row attributes for the issue stage
  assign row_y = y[7:0];
  assign row_z = z;
  assign row_cell = elevation_cell;
  assign row_in_sector = !ce[8] && ce[7:0] <= {2'b00, planes_m1};
  assign row_fe = row_in_sector && ce == $signed({3'b000, elevation_cell}) ? pe[6:0] : 7'd0;
  assign row_rot = elevation_cell[1:0] - 2'd1;

  // Half of the ring that holds the plane of partition k, from plane mod 8
  for (genvar k = 0; k < 4; k++) begin : g_half
    logic [1:0] offset;
    logic [2:0] slot;

    assign offset = 2'(k) - row_rot;
    assign slot = elevation_cell[2:0] - 3'd1 + {1'b0, offset};
    assign row_half[k] = slot[2];
  end

endmodule
