// Output FIFO and voxel port. Voxels from the combine are written into a
// register file. Two registers at the port hold the last entries of the
// FIFO: the port register, which drives the outputs, and a skid register,
// which catches the voxel read in the cycle that vox_ready falls. The
// register file reads whenever the skid register is empty, a decision made
// from flops alone, so vox_ready reaches only the port and skid registers'
// enables and a few control flops. The register file and its read multiplexer
// can then stand away from the east pins, a whole cycle from the port.
// The register file holds two fewer entries than the FIFO.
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

  localparam int WORDS = OUT_FIFO_DEPTH - 2;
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
  // The register file reads while the skid register is empty. The voxel read
  // goes to the port register if that is empty or being emptied, and to the
  // skid register otherwise.
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     read_lap;
  logic                     empty;
  logic                     full;
  logic                     read;
  logic                     skid_valid;
  voxel_t                   head;
  voxel_t                   skid;

  assign empty = (write_pointer == read_pointer) && (write_lap == read_lap);
  assign full = (write_pointer == read_pointer) && (write_lap != read_lap);
  assign read = !empty && !skid_valid;
  assign head = word[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_lap <= 1'b0;
    end else if (read) begin
      read_pointer <= (read_pointer == POINTER_WIDTH'(WORDS - 1)) ? '0 : read_pointer + 1'b1;
      read_lap <= read_lap ^ (read_pointer == POINTER_WIDTH'(WORDS - 1));
    end
  end

  // Port and skid registers
  // Both load through enables on the free-running clock. A clock gate would
  // need its enable well ahead of the registers' clock, which the short
  // budget of vox_ready can't spare.
  logic   port_free;
  logic   port_load;
  logic   skid_load;
  voxel_t port_next;

  assign port_free = !vox_valid || vox_ready;
  assign port_load = port_free && (skid_valid || read);
  assign skid_load = !port_free && read;
  assign port_next = skid_valid ? skid : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        vox_valid <= skid_valid || read;
      end
      if (port_free) begin
        skid_valid <= 1'b0;
      end else if (read) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The data registers have no reset. The markers are control outputs, so
  // they clear in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_row_end <= 1'b0;
      vox_vol_end <= 1'b0;
    end else if (port_load) begin
      vox_row_end <= port_next.row_end;
      vox_vol_end <= port_next.vol_end;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      vox_data <= port_next.data;
      vox_row_y <= port_next.row_y;
      vox_row_z <= port_next.row_z;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid <= head;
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

  // The skid register fills only while the port register holds a voxel.
  skid_behind_port: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(skid_valid && !vox_valid));

endmodule
