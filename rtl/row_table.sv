// Per-z traversal table: the next row ynext[z] and the cell of that row, clamped to 0..63
module row_table (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write,
  input  logic [7:0] write_z,
  input  logic [8:0] write_next_y,
  input  logic [5:0] write_cell,
  input  logic [7:0] read_z,
  output logic [8:0] read_next_y,
  output logic [5:0] read_cell
);

  logic [14:0] entries [256];

  // One clock gate per entry, so the flops need no load enable
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic entry_clk;
    logic [14:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_z == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {write_next_y, write_cell};
    end

    assign entries[entry] = word;
  end

  assign {read_next_y, read_cell} = entries[read_z];

endmodule
