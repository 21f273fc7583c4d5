// Pending geometry, staged beat by beat and taken over only from a whole packet
module geometry_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_write,
  input  logic [2:0]  beat_index,
  input  logic [63:0] beat_data,
  input  logic        commit,

  input  logic [2:0]  read_index,
  output logic [63:0] read_data,
  output logic [5:0]  planes_m1
);

  // Beat 1 keeps bits 29:0, beats 2 to 4 keep {51:32, 19:0} and beats 5 to 7
  // keep {63:32, 17:0}. Reserved bits read back as zero.
  logic [29:0] grid_staged;
  logic [39:0] axis_staged [2:4];
  logic [49:0] mapping_staged [5:6];

  logic [29:0] grid;
  logic [39:0] axis [2:4];
  logic [49:0] mapping [5:7];

  // Staging
  always_ff @(posedge clk) begin
    if (beat_write) begin
      case (beat_index)
        3'd1: grid_staged <= beat_data[29:0];
        3'd2: axis_staged[2] <= {beat_data[51:32], beat_data[19:0]};
        3'd3: axis_staged[3] <= {beat_data[51:32], beat_data[19:0]};
        3'd4: axis_staged[4] <= {beat_data[51:32], beat_data[19:0]};
        3'd5: mapping_staged[5] <= {beat_data[63:32], beat_data[17:0]};
        3'd6: mapping_staged[6] <= {beat_data[63:32], beat_data[17:0]};
        default: ;
      endcase
    end
  end

  // Pending geometry
  // Until the first whole packet the store reads as zeros, which is the
  // geometry after reset, so the 300 pending bits need no reset of their own.
  logic        written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (commit) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      grid <= grid_staged;
      axis[2] <= axis_staged[2];
      axis[3] <= axis_staged[3];
      axis[4] <= axis_staged[4];
      mapping[5] <= mapping_staged[5];
      mapping[6] <= mapping_staged[6];
      mapping[7] <= {beat_data[63:32], beat_data[17:0]};
    end
  end

  assign planes_m1 = written ? grid[29:24] : 6'd0;

  // Register port view
  always_comb begin
    read_data = '0;
    if (written) begin
      case (read_index)
        3'd1: read_data[29:0] = grid;
        3'd2: {read_data[51:32], read_data[19:0]} = axis[2];
        3'd3: {read_data[51:32], read_data[19:0]} = axis[3];
        3'd4: {read_data[51:32], read_data[19:0]} = axis[4];
        3'd5: {read_data[63:32], read_data[17:0]} = mapping[5];
        3'd6: {read_data[63:32], read_data[17:0]} = mapping[6];
        3'd7: {read_data[63:32], read_data[17:0]} = mapping[7];
        default: ;
      endcase
    end
  end

endmodule
