// Stream side of the top: input FIFO, packet parser, pending geometry and refill
module stream_front (
  input  logic        s_axis_aclk,
  input  logic        fabric_rst_n,
  input  logic        fabric_clear_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear_n,
  output logic        cfg_wr,
  output logic [2:0]  cfg_addr,
  output logic [63:0] cfg_data,
  output logic        cfg_start,
  input  logic        cfg_ready,
  input  logic [7:0]  ring_free,
  output logic        ring_claim,
  output logic [5:0]  ring_claim_plane,
  output logic        ring_claim_vol,
  output logic        ring_load,
  output logic [2:0]  ring_load_slot,
  output logic        ring_load_missing,
  output logic        fill_req,
  input  logic        fill_grant,
  output logic [3:0]  fill_en,
  output logic [3:0]  fill_bank,
  output logic [7:0]  fill_addr,
  output logic [63:0] fill_data,
  output logic        elev_wr,
  output logic [6:0]  elev_addr,
  output logic [63:0] elev_data,
  input  logic        vol_done,
  output logic        pll_request,
  output logic [15:0] pll_settings,
  input  logic        pll_done,
  output logic        status_error
);

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_start;
  logic        word_take;

  logic        refill_push;
  logic [3:0]  refill_partitions;
  logic [3:0]  refill_bank;
  logic [7:0]  refill_address;
  logic        refill_room;
  logic        refill_empty;

  logic        geometry_write;
  logic [2:0]  geometry_index;
  logic        geometry_commit;
  logic [2:0]  geometry_read_index;
  logic [63:0] geometry_read_data;
  logic [5:0]  geometry_planes_m1;

  input_fifo u_input_fifo (
    .s_axis_aclk    (s_axis_aclk),
    .fabric_rst_n   (fabric_rst_n),
    .fabric_clear_n (fabric_clear_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_clear_n   (core_clear_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_start     (word_start),
    .word_take      (word_take)
  );

  packet_parser u_packet_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_clear_n        (core_clear_n),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_last           (word_last),
    .word_start          (word_start),
    .word_take           (word_take),
    .refill_push         (refill_push),
    .refill_partitions   (refill_partitions),
    .refill_bank         (refill_bank),
    .refill_address      (refill_address),
    .refill_room         (refill_room),
    .refill_empty        (refill_empty),
    .geometry_write      (geometry_write),
    .geometry_index      (geometry_index),
    .geometry_commit     (geometry_commit),
    .geometry_read_index (geometry_read_index),
    .geometry_read_data  (geometry_read_data),
    .geometry_planes_m1  (geometry_planes_m1),
    .cfg_wr              (cfg_wr),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_start           (cfg_start),
    .cfg_ready           (cfg_ready),
    .ring_free           (ring_free),
    .ring_claim          (ring_claim),
    .ring_claim_plane    (ring_claim_plane),
    .ring_claim_vol      (ring_claim_vol),
    .ring_load           (ring_load),
    .ring_load_slot      (ring_load_slot),
    .ring_load_missing   (ring_load_missing),
    .elev_wr             (elev_wr),
    .elev_addr           (elev_addr),
    .elev_data           (elev_data),
    .vol_done            (vol_done),
    .pll_request         (pll_request),
    .pll_settings        (pll_settings),
    .pll_done            (pll_done),
    .status_error        (status_error)
  );

  geometry_store u_geometry_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_write (geometry_write),
    .beat_index (geometry_index),
    .beat_data  (word_data),
    .commit     (geometry_commit),
    .read_index (geometry_read_index),
    .read_data  (geometry_read_data),
    .planes_m1  (geometry_planes_m1)
  );

  refill_control u_refill_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_push       (refill_push),
    .word_partitions (refill_partitions),
    .word_bank       (refill_bank),
    .word_address    (refill_address),
    .word_data       (word_data),
    .queue_room      (refill_room),
    .queue_empty     (refill_empty),
    .fill_req        (fill_req),
    .fill_grant      (fill_grant),
    .fill_en         (fill_en),
    .fill_bank       (fill_bank),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data)
  );

endmodule
