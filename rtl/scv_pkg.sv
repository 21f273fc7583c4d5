// Common sizes of the scan converter
package scv_pkg;

  // range filters per plane partition: 4 (one voxel a cycle) or 2 (one every two cycles)
  localparam int RANGE_LANES = 4;

  localparam int BEAMS = 64;
  localparam int SAMPLES = 128;
  localparam int RING_SLOTS = 8;
  localparam int PARTITIONS = 4;
  localparam int PSUM_WIDTH = 18;
  localparam int OUT_FIFO_DEPTH = 48;
  localparam int CREDITS = 48;
  localparam int SCAN_CHAINS = 14;

  // map engine output register to combine input register
  localparam int PARTIAL_LATENCY = 11;

endpackage
