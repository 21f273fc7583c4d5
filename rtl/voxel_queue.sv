// Skid queue between the voxel pipeline and the issue stage
module voxel_queue #(
  parameter int DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic signed [9:0]        push_first_beam,
  input  logic [6:0]               push_azimuth_phase,
  input  logic signed [9:0]        push_first_sample,
  input  logic [6:0]               push_range_phase,
  input  logic                     push_row_end,
  input  logic                     pop,
  output logic                     head_valid,
  output logic                     next_valid,
  output logic signed [9:0]        head_first_beam,
  output logic [6:0]               head_azimuth_phase,
  output logic signed [9:0]        head_first_sample,
  output logic [6:0]               head_range_phase,
  output logic                     head_row_end
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [34:0] entries [DEPTH];

  // Pointers and fill
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign head_valid = count != '0;
  assign next_valid = count_next != '0;

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [34:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_first_beam, push_azimuth_phase, push_first_sample, push_range_phase, push_row_end};
    end

    assign entries[entry] = word;
  end

  // Read port, defined for every pointer value because the depth need not be a power of two
  always_comb begin
    {head_first_beam, head_azimuth_phase, head_first_sample, head_range_phase, head_row_end} = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        {head_first_beam, head_azimuth_phase, head_first_sample, head_range_phase, head_row_end} = entries[entry];
      end
    end
  end

endmodule
