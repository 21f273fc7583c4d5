// Rows between the planner and the issue stage. The voxel generator reads
// the row at its own pointer, and an entry is freed only when the issue stage
// has sent the last voxel of its row, so the issue stage reads the row
// attributes from the same entry.
module row_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_y,
  input  logic [7:0]  push_z,
  input  logic [5:0]  push_cell,
  input  logic        push_last,
  input  logic [23:0] push_rho,
  input  logic [6:0]  push_fe,
  input  logic        push_in_sector,
  input  logic [3:0]  push_half,
  input  logic [1:0]  push_rot,
  output logic        full,
  input  logic        generate_advance,
  output logic        generate_valid,
  output logic [23:0] generate_rho,
  input  logic        issue_advance,
  output logic        head_valid,
  output logic [7:0]  head_y,
  output logic [7:0]  head_z,
  output logic [5:0]  head_cell,
  output logic        head_last,
  output logic [6:0]  head_fe,
  output logic [3:0]  head_half,
  output logic [1:0]  head_rot,
  output logic        next_valid,
  output logic [5:0]  next_cell,
  output logic [1:0]  head_index,
  output logic [5:0]  entry_cell [4],
  output logic        entry_in_sector [4]
);

  localparam int DEPTH = 4;

  logic [2:0] write_pointer;
  logic [2:0] generate_pointer;
  logic [2:0] issue_pointer;
  logic [1:0] next_index;
  logic [2:0] used;
  logic [7:0] y_entry [DEPTH];
  logic [7:0] z_entry [DEPTH];
  logic [5:0] cell_entry [DEPTH];
  logic last_entry [DEPTH];
  logic [23:0] rho_entry [DEPTH];
  logic [6:0] fe_entry [DEPTH];
  logic in_sector_entry [DEPTH];
  logic [3:0] half_entry [DEPTH];
  logic [1:0] rot_entry [DEPTH];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      generate_pointer <= '0;
      issue_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (generate_advance) begin
        generate_pointer <= generate_pointer + 3'd1;
      end
      if (issue_advance) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
    end
  end

  assign used = write_pointer - issue_pointer;
  assign full = used == 3'(DEPTH);
  assign generate_valid = generate_pointer != write_pointer;
  assign head_valid = used != 3'd0;
  assign next_valid = used >= 3'd2;
  assign next_index = issue_pointer[1:0] + 2'd1;

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [7:0] y;
    logic [7:0] z;
    logic [5:0] cell_index;
    logic last;
    logic [23:0] rho;
    logic [6:0] fe;
    logic in_sector;
    logic [3:0] half;
    logic [1:0] rot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      y <= push_y;
      z <= push_z;
      cell_index <= push_cell;
      last <= push_last;
      rho <= push_rho;
      fe <= push_fe;
      in_sector <= push_in_sector;
      half <= push_half;
      rot <= push_rot;
    end

    assign y_entry[entry] = y;
    assign z_entry[entry] = z;
    assign cell_entry[entry] = cell_index;
    assign last_entry[entry] = last;
    assign rho_entry[entry] = rho;
    assign fe_entry[entry] = fe;
    assign in_sector_entry[entry] = in_sector;
    assign half_entry[entry] = half;
    assign rot_entry[entry] = rot;
  end

  // Read ports
  assign generate_rho = rho_entry[generate_pointer[1:0]];
  assign head_y = y_entry[issue_pointer[1:0]];
  assign head_z = z_entry[issue_pointer[1:0]];
  assign head_cell = cell_entry[issue_pointer[1:0]];
  assign head_last = last_entry[issue_pointer[1:0]];
  assign head_fe = fe_entry[issue_pointer[1:0]];
  assign head_half = half_entry[issue_pointer[1:0]];
  assign head_rot = rot_entry[issue_pointer[1:0]];
  assign next_cell = cell_entry[next_index];
  assign head_index = issue_pointer[1:0];
  assign entry_cell = cell_entry;
  assign entry_in_sector = in_sector_entry;

endmodule
