// Scan converter top: clocks, resets, PLL control, stream side, map engine,
// four plane partitions, elevation combine and the voxel port
module scan_converter
  import scv_pkg::*;
(
  input  logic        s_axis_aclk,
  input  logic        s_axis_aresetn,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic        vox_clk,
  output logic [7:0]  vox_data,
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic        vox_row_end,
  output logic        vox_vol_end,
  output logic [7:0]  vox_row_y,
  output logic [7:0]  vox_row_z,

  input  logic        ref_clk,
  output logic        pll_locked,

  input  logic        rst_n,
  input  logic        pll_bypass,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out,
  output logic        status_error
);

  // Clocks
  logic       clk_pll;
  logic       clk_switched;
  logic       clk_core;
  logic       pll_lock;
  logic       pll_pd;
  logic [7:0] pll_fb_div;
  logic [3:0] pll_ref_div;
  logic [3:0] pll_out_div;
  logic       select_pll;
  logic       ref_active;
  logic       pll_active;
  logic       ref_rst_n;

  imaging_pll u_pll (
    .ref_clk (ref_clk),
    .pd      (pll_pd),
    .fb_div  (pll_fb_div),
    .ref_div (pll_ref_div),
    .out_div (pll_out_div),
    .clk_out (clk_pll),
    .lock    (pll_lock)
  );

  clock_switch u_clock_switch (
    .clk_ref    (ref_clk),
    .clk_pll    (clk_pll),
    .rst_n      (rst_n),
    .ref_rst_n  (ref_rst_n),
    .scan_mode  (scan_mode),
    .select_pll (select_pll),
    .ref_active (ref_active),
    .pll_active (pll_active),
    .clk_out    (clk_switched)
  );

  clock_mux u_clock_mux (
    .clk_switched (clk_switched),
    .clk_ref      (ref_clk),
    .pll_bypass   (pll_bypass),
    .scan_mode    (scan_mode),
    .clk_out      (clk_core)
  );

  // The forwarded clock is the net that clocks the voxel port registers.
  assign vox_clk = clk_core;

  // Resets
  logic core_rst_n;
  logic core_clear_n;
  logic fabric_rst_n;
  logic fabric_clear_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_core_clear (
    .clk       (clk_core),
    .rst_in_n  (s_axis_aresetn),
    .scan_mode (scan_mode),
    .rst_out_n (core_clear_n)
  );

  reset_sync u_ref_reset (
    .clk       (ref_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ref_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (s_axis_aclk),
    .rst_in_n  (s_axis_aresetn),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  reset_sync u_fabric_clear (
    .clk       (s_axis_aclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_clear_n)
  );

  // PLL control
  logic        pll_request;
  logic [15:0] pll_settings;
  logic        pll_done_ref;
  logic        pll_done;

  pll_control u_pll_control (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .pll_bypass (pll_bypass),
    .lock       (pll_lock),
    .ref_active (ref_active),
    .pll_active (pll_active),
    .request    (pll_request),
    .settings   (pll_settings),
    .done       (pll_done_ref),
    .pd         (pll_pd),
    .fb_div     (pll_fb_div),
    .ref_div    (pll_ref_div),
    .out_div    (pll_out_div),
    .select_pll (select_pll),
    .pll_locked (pll_locked)
  );

  sync_bit u_pll_done_sync (
    .clk (clk_core),
    .d   (pll_done_ref),
    .q   (pll_done)
  );

  // Stream side
  logic        cfg_wr;
  logic [2:0]  cfg_addr;
  logic [63:0] cfg_data;
  logic        cfg_start;
  logic        cfg_ready;
  logic [7:0]  ring_free;
  logic        ring_claim;
  logic [5:0]  ring_claim_plane;
  logic        ring_claim_vol;
  logic        ring_load;
  logic [2:0]  ring_load_slot;
  logic        ring_load_missing;
  logic        fill_req;
  logic        fill_grant;
  logic [3:0]  fill_en;
  logic [3:0]  fill_bank;
  logic [7:0]  fill_addr;
  logic [63:0] fill_data;
  logic        elev_wr;
  logic [6:0]  elev_addr;
  logic [63:0] elev_data;
  logic        vol_done;

  stream_front u_stream (
    .s_axis_aclk       (s_axis_aclk),
    .fabric_rst_n      (fabric_rst_n),
    .fabric_clear_n    (fabric_clear_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .core_clear_n      (core_clear_n),
    .cfg_wr            (cfg_wr),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_start         (cfg_start),
    .cfg_ready         (cfg_ready),
    .ring_free         (ring_free),
    .ring_claim        (ring_claim),
    .ring_claim_plane  (ring_claim_plane),
    .ring_claim_vol    (ring_claim_vol),
    .ring_load         (ring_load),
    .ring_load_slot    (ring_load_slot),
    .ring_load_missing (ring_load_missing),
    .fill_req          (fill_req),
    .fill_grant        (fill_grant),
    .fill_en           (fill_en),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .elev_wr           (elev_wr),
    .elev_addr         (elev_addr),
    .elev_data         (elev_data),
    .vol_done          (vol_done),
    .pll_request       (pll_request),
    .pll_settings      (pll_settings),
    .pll_done          (pll_done),
    .status_error      (status_error)
  );

  // Map engine
  logic        credit_return;
  logic        win_valid;
  logic [3:0]  win_half;
  logic [55:0] win_bank_addr;
  logic [1:0]  win_beam_lo;
  logic [3:0]  win_sample_lo;
  logic [3:0]  win_beam_mask;
  logic [3:0]  win_sample_mask;
  logic [6:0]  win_range_phase;
  logic [6:0]  win_azimuth_phase;
  logic [6:0]  win_elev_phase;
  logic [3:0]  win_elev_mask;
  logic [1:0]  win_elev_rot;
  logic        win_row_end;
  logic        win_vol_end;
  logic [7:0]  win_row_y;
  logic [7:0]  win_row_z;

  map_engine u_map (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .cfg_wr            (cfg_wr),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_start         (cfg_start),
    .cfg_ready         (cfg_ready),
    .ring_free         (ring_free),
    .ring_claim        (ring_claim),
    .ring_claim_plane  (ring_claim_plane),
    .ring_claim_vol    (ring_claim_vol),
    .ring_load         (ring_load),
    .ring_load_slot    (ring_load_slot),
    .ring_load_missing (ring_load_missing),
    .fill_req          (fill_req),
    .fill_grant        (fill_grant),
    .credit_return     (credit_return),
    .win_valid         (win_valid),
    .win_half          (win_half),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .win_elev_phase    (win_elev_phase),
    .win_elev_mask     (win_elev_mask),
    .win_elev_rot      (win_elev_rot),
    .win_row_end       (win_row_end),
    .win_vol_end       (win_vol_end),
    .win_row_y         (win_row_y),
    .win_row_z         (win_row_z)
  );

  // Plane partitions
  logic [PARTITIONS-1:0] psum_valid;
  logic [PARTITIONS-1:0][PSUM_WIDTH-1:0] psum_data;

  plane_part u_plane0 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .win_valid         (win_valid),
    .win_half          (win_half[0]),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .fill_en           (fill_en[0]),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .psum_valid        (psum_valid[0]),
    .psum_data         (psum_data[0])
  );

  plane_part u_plane1 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .win_valid         (win_valid),
    .win_half          (win_half[1]),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .fill_en           (fill_en[1]),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .psum_valid        (psum_valid[1]),
    .psum_data         (psum_data[1])
  );

  plane_part u_plane2 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .win_valid         (win_valid),
    .win_half          (win_half[2]),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .fill_en           (fill_en[2]),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .psum_valid        (psum_valid[2]),
    .psum_data         (psum_data[2])
  );

  plane_part u_plane3 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .win_valid         (win_valid),
    .win_half          (win_half[3]),
    .win_bank_addr     (win_bank_addr),
    .win_beam_lo       (win_beam_lo),
    .win_sample_lo     (win_sample_lo),
    .win_beam_mask     (win_beam_mask),
    .win_sample_mask   (win_sample_mask),
    .win_range_phase   (win_range_phase),
    .win_azimuth_phase (win_azimuth_phase),
    .fill_en           (fill_en[3]),
    .fill_bank         (fill_bank),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .psum_valid        (psum_valid[3]),
    .psum_data         (psum_data[3])
  );

  // Checks start once a reset has been seen, because in a simulation from a
  // random start the state before the first reset means nothing.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Every partial must reach the combine input register exactly
  // PARTIAL_LATENCY cycles after its issue, because the combine takes the
  // elevation side data from its own fixed delay line. A reset during the
  // flight clears the partitions' pipelines, so those partials are skipped.
  for (genvar part = 0; part < PARTITIONS; part++) begin : partial_alignment
    partial_on_time: assert property (
      @(posedge clk_core) disable iff (!checks_armed || core_rst_n !== 1'b1)
      $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4)
        && $past(core_rst_n, 5) && $past(core_rst_n, 6) && $past(core_rst_n, 7) && $past(core_rst_n, 8)
        && $past(core_rst_n, 9) && $past(core_rst_n, PARTIAL_LATENCY - 1)
        |-> psum_valid[part] == $past(win_valid, PARTIAL_LATENCY - 1)
    );
  end

  // Elevation combine
  logic       voxel_write;
  logic [7:0] voxel_data;
  logic       voxel_row_end;
  logic       voxel_vol_end;
  logic [7:0] voxel_row_y;
  logic [7:0] voxel_row_z;

  elevation_combine u_combine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_elev_phase (win_elev_phase),
    .win_elev_mask  (win_elev_mask),
    .win_elev_rot   (win_elev_rot),
    .win_row_end    (win_row_end),
    .win_vol_end    (win_vol_end),
    .win_row_y      (win_row_y),
    .win_row_z      (win_row_z),
    .psum_data      (psum_data),
    .elev_wr        (elev_wr),
    .elev_addr      (elev_addr),
    .elev_data      (elev_data),
    .vol_done       (vol_done),
    .voxel_write    (voxel_write),
    .voxel_data     (voxel_data),
    .voxel_row_end  (voxel_row_end),
    .voxel_vol_end  (voxel_vol_end),
    .voxel_row_y    (voxel_row_y),
    .voxel_row_z    (voxel_row_z)
  );

  // Output FIFO and voxel port
  voxel_port u_voxel_port (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .voxel_write   (voxel_write),
    .voxel_data    (voxel_data),
    .voxel_row_end (voxel_row_end),
    .voxel_vol_end (voxel_vol_end),
    .voxel_row_y   (voxel_row_y),
    .voxel_row_z   (voxel_row_z),
    .vox_data      (vox_data),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_row_end   (vox_row_end),
    .vox_vol_end   (vox_vol_end),
    .vox_row_y     (vox_row_y),
    .vox_row_z     (vox_row_z),
    .credit_return (credit_return)
  );

  // The top's own chains are stitched in the layout database.
  assign scan_out[3:0] = '0;

endmodule
