// Output FIFO and voxel port. Voxels from the combine are written into a
// register file, and the port register takes the oldest one whenever it is
// empty or its voxel is accepted. The port register is the last of the FIFO's
// entries, so the register file holds one fewer. The port data and the read
// pointer load through one clock gate, so that vox_ready reaches only that
// gate, vox_valid and the credit flop.
module voxel_port
  import scv_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       voxel_write,
  input  logic [7:0] voxel_data,
  input  logic       voxel_row_end,
  input  logic       voxel_vol_end,
  input  logic [7:0] voxel_row_y,
  input  logic [7:0] voxel_row_z,

  output logic [7:0] vox_data,
  output logic       vox_valid,
  input  logic       vox_ready,
  output logic       vox_row_end,
  output logic       vox_vol_end,
  output logic [7:0] vox_row_y,
  output logic [7:0] vox_row_z,

  output logic       credit_return
);

  localparam int WORDS = OUT_FIFO_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(WORDS);

  typedef struct packed {
    logic [7:0] data;
    logic       row_end;
    logic       vol_end;
    logic [7:0] row_y;
    logic [7:0] row_z;
  } voxel_t;

  // Write pointer
  // Each pointer carries a lap bit, so equal addresses tell empty from full.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     write_lap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_lap <= 1'b0;
    end else if (voxel_write) begin
      write_pointer <= (write_pointer == POINTER_WIDTH'(WORDS - 1)) ? '0 : write_pointer + 1'b1;
      write_lap <= write_lap ^ (write_pointer == POINTER_WIDTH'(WORDS - 1));
    end
  end

  // Register file
  voxel_t [WORDS-1:0] word;

  for (genvar index = 0; index < WORDS; index++) begin : entry
    logic   load;
    logic   entry_clk;
    voxel_t value;

    assign load = voxel_write && (write_pointer == POINTER_WIDTH'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= '{voxel_data, voxel_row_end, voxel_vol_end, voxel_row_y, voxel_row_z};
    end

    assign word[index] = value;
  end

  // Read side
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     read_lap;
  logic                     empty;
  logic                     full;
  logic                     take;
  logic                     port_load;
  logic                     port_clk;
  voxel_t                   head;

  assign empty = (write_pointer == read_pointer) && (write_lap == read_lap);
  assign full = (write_pointer == read_pointer) && (write_lap != read_lap);
  assign take = !empty && (vox_ready || !vox_valid);
  assign port_load = take || !rst_n;
  assign head = word[read_pointer];

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_lap <= 1'b0;
    end else begin
      read_pointer <= (read_pointer == POINTER_WIDTH'(WORDS - 1)) ? '0 : read_pointer + 1'b1;
      read_lap <= read_lap ^ (read_pointer == POINTER_WIDTH'(WORDS - 1));
    end
  end

  // Port register
  // The markers are control outputs, so they clear in reset even though the
  // register file behind them has no reset.
  always_ff @(posedge port_clk) begin
    vox_data <= head.data;
    vox_row_end <= rst_n && head.row_end;
    vox_vol_end <= rst_n && head.vol_end;
    vox_row_y <= head.row_y;
    vox_row_z <= head.row_z;
  end

  // vox_valid stays on the free-running clock, because it must also clear
  // when the last voxel leaves and nothing is loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
    end else if (vox_ready || !vox_valid) begin
      vox_valid <= !empty;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= vox_valid && vox_ready;
    end
  end

  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The credit loop keeps the FIFO from overflowing.
  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(voxel_write && full));

endmodule
