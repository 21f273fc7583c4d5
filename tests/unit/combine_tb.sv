// Unit test of the elevation combine, output FIFO and voxel port
module combine_tb;
  import scv_pkg::*;

  localparam int VOXELS = 6000;

  logic clk = 1'b0;
  int   edge_count = 0;
  logic rst_n = 1'b0;

  logic                                  win_valid = 1'b0;
  logic [6:0]                            win_elev_phase = '0;
  logic [3:0]                            win_elev_mask = '0;
  logic [1:0]                            win_elev_rot = '0;
  logic                                  win_row_end = 1'b0;
  logic                                  win_vol_end = 1'b0;
  logic [7:0]                            win_row_y = '0;
  logic [7:0]                            win_row_z = '0;
  logic [PARTITIONS-1:0][PSUM_WIDTH-1:0] psum_data = '0;
  logic                                  elev_wr = 1'b0;
  logic [6:0]                            elev_addr = '0;
  logic [63:0]                           elev_data = '0;
  logic                                  vox_ready = 1'b0;

  logic       vol_done;
  logic       voxel_write;
  logic [7:0] voxel_data;
  logic       voxel_row_end;
  logic       voxel_vol_end;
  logic [7:0] voxel_row_y;
  logic [7:0] voxel_row_z;
  logic [7:0] vox_data;
  logic       vox_valid;
  logic       vox_row_end;
  logic       vox_vol_end;
  logic [7:0] vox_row_y;
  logic [7:0] vox_row_z;
  logic       credit_return;

  elevation_combine u_combine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  voxel_port u_voxel_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  // Clock with edge count
  // The count changes ahead of the edge so that every process woken by the
  // edge sees the same number.
  initial begin
    forever begin
      #5;
      edge_count++;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
  end

  // Reference
  typedef struct {
    logic [7:0] data;
    logic       row_end;
    logic       vol_end;
    logic [7:0] row_y;
    logic [7:0] row_z;
  } voxel_t;

  logic [63:0] kernel [128];
  voxel_t      expected [$];
  logic [PARTITIONS-1:0][PSUM_WIDTH-1:0] partials [int];
  bit          vol_done_due [int];
  int          errors = 0;
  int          checked = 0;
  int          credits = CREDITS;
  int          issued = 0;
  int          first_transfer = -1;
  int          last_transfer = -1;
  int          transfers = 0;

  function automatic logic [7:0] combine(logic [PARTITIONS-1:0][PSUM_WIDTH-1:0] partial,
                                         logic [6:0] phase, logic [3:0] mask, logic [1:0] rotation);
    longint sum = 0;
    longint rounded;

    for (int part = 0; part < PARTITIONS; part++) begin
      int tap_index;
      longint tap;

      tap_index = (part - rotation) & 3;
      tap = $signed(kernel[phase][12*tap_index +: 12]);

      if (mask[tap_index]) begin
        sum += longint'($signed(partial[part])) * tap;
      end
    end
    rounded = (sum + 2048) >>> 12;
    return (rounded < 0) ? 8'd0 : (rounded > 255) ? 8'd255 : 8'(rounded);
  endfunction

  function automatic logic [PSUM_WIDTH-1:0] random_partial();
    case ($urandom_range(3))
      0: return PSUM_WIDTH'($urandom);
      1: return PSUM_WIDTH'($urandom_range(65535));
      default: return PSUM_WIDTH'($urandom_range(4000));
    endcase
  endfunction

  // Map engine and partitions
  // The stimulus issues voxels against the credit count, as the map engine
  // does, and returns each voxel's partials ten cycles after its issue. Inputs
  // change and outputs are sampled on the falling edge, away from the gated
  // clocks of the design.
  bit issue_enable = 1'b0;
  int issue_percent = 100;
  int ready_percent = 100;

  always @(negedge clk) begin
    int  edge_now;
    bit  issue;
    logic [PARTITIONS-1:0][PSUM_WIDTH-1:0] partial;
    voxel_t voxel;

    edge_now = edge_count;
    if (credit_return === 1'b1) begin
      credits++;
    end

    if (partials.exists(edge_now)) begin
      psum_data = partials[edge_now];
      partials.delete(edge_now);
    end else begin
      psum_data = 'x;
    end

    issue = rst_n && issue_enable && credits > 0 && issued < VOXELS && $urandom_range(99) < issue_percent;
    win_valid = issue;
    if (issue) begin
      logic [3:0] mask;
      logic [1:0] rotation;
      logic [6:0] phase;

      mask = (issued % 7 == 0) ? 4'b0110 : 4'($urandom);
      rotation = 2'($urandom);
      phase = 7'($urandom);

      for (int part = 0; part < PARTITIONS; part++) begin
        // A masked partial may be garbage, and must not reach the voxel.
        partial[part] = mask[(part - rotation) & 3] ? random_partial() : PSUM_WIDTH'('x);
      end
      voxel.data = combine(partial, phase, mask, rotation);
      voxel.row_end = (issued % 37) == 36;
      voxel.vol_end = (issued % 1000) == 999;
      voxel.row_y = 8'($urandom);
      voxel.row_z = 8'($urandom);
      expected.push_back(voxel);
      partials[edge_now + 10] = partial;
      if (voxel.vol_end) begin
        vol_done_due[edge_now + 11] = 1'b1;
      end
      win_elev_phase = phase;
      win_elev_mask = mask;
      win_elev_rot = rotation;
      win_row_end = voxel.row_end;
      win_vol_end = voxel.vol_end;
      win_row_y = voxel.row_y;
      win_row_z = voxel.row_z;
      credits--;
      issued++;
    end else begin
      win_elev_phase = 'x;
      win_elev_mask = 'x;
      win_elev_rot = 'x;
      win_row_end = 'x;
      win_vol_end = 'x;
      win_row_y = 'x;
      win_row_z = 'x;
    end
  end

  // Checks at the port
  // The synchronous reset clears vox_valid at the first edge that sees it.
  logic transfer_seen = 1'b0;
  logic in_reset = 1'b0;

  always @(negedge clk) begin
    int edge_now;

    edge_now = edge_count;
    vox_ready = $urandom_range(99) < ready_percent;
    if (rst_n) begin
      if (vox_valid !== 1'b0 && vox_valid !== 1'b1) begin
        errors++;
        $error("vox_valid unknown after edge %0d", edge_now);
      end

      if (credit_return !== transfer_seen) begin
        errors++;
        $error("credit_return %b after edge %0d, one cycle after a transfer %b", credit_return, edge_now, transfer_seen);
      end

      if (vol_done !== vol_done_due.exists(edge_now)) begin
        errors++;
        $error("vol_done %b after edge %0d", vol_done, edge_now);
      end
      vol_done_due.delete(edge_now);

      transfer_seen = vox_valid && vox_ready;
      if (transfer_seen) begin
        voxel_t voxel;

        if (expected.size() == 0) begin
          errors++;
          $error("unexpected voxel after edge %0d", edge_now);
        end else begin
          voxel = expected.pop_front();
          if ({vox_data, vox_row_end, vox_vol_end, vox_row_y, vox_row_z} !== {voxel.data, voxel.row_end, voxel.vol_end, voxel.row_y, voxel.row_z}) begin
            errors++;
            $error("voxel %0d %b %b %0d %0d after edge %0d, expected %0d %b %b %0d %0d", vox_data, vox_row_end,
                   vox_vol_end, vox_row_y, vox_row_z, edge_now, voxel.data, voxel.row_end, voxel.vol_end,
                   voxel.row_y, voxel.row_z);
          end
          checked++;
        end
        if (first_transfer < 0) begin
          first_transfer = edge_now;
        end
        last_transfer = edge_now;
        transfers++;
      end
    end else begin
      transfer_seen = 1'b0;
      if (vox_valid !== 1'b0 && in_reset) begin
        errors++;
        $error("vox_valid high in reset after edge %0d", edge_now);
      end
    end
    in_reset = !rst_n;
  end

  // Sequence
  task automatic load_kernel();
    for (int phase = 0; phase < 128; phase++) begin
      kernel[phase] = {$urandom, $urandom};
      @(negedge clk);
      elev_wr = 1'b1;
      elev_addr = 7'(phase);
      elev_data = kernel[phase];
    end
    @(negedge clk);
    elev_wr = 1'b0;
    elev_addr = 'x;
    elev_data = 'x;
  endtask

  task automatic drain(input int limit);
    int cycles = 0;

    while ((expected.size() != 0 || partials.num() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (2) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    load_kernel();

    // Full rate: every cycle issued and accepted
    issue_enable = 1'b1;
    wait (issued == 2000);
    issue_enable = 1'b0;
    drain(200);
    if (transfers != 2000 || last_transfer - first_transfer != 1999) begin
      errors++;
      $error("%0d voxels over %0d cycles at full rate", transfers, last_transfer - first_transfer + 1);
    end
    if (credits != CREDITS) begin
      errors++;
      $error("%0d credits after the drain", credits);
    end

    // Backpressure: the credit loop must hold the FIFO below overflow.
    ready_percent = 30;
    issue_percent = 90;
    issue_enable = 1'b1;
    wait (issued == 3000);
    ready_percent = 0;
    repeat (200) @(posedge clk);
    if (credits != 0) begin
      errors++;
      $error("%0d credits left with the port stalled", credits);
    end
    ready_percent = 60;
    wait (issued == 4500);

    // Reset in mid-traffic clears the pipeline, FIFO and port, and the
    // kernel table keeps its contents.
    @(negedge clk);
    rst_n = 1'b0;
    issue_enable = 1'b0;
    @(negedge clk);
    expected.delete();
    partials.delete();
    vol_done_due.delete();
    credits = CREDITS;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 80;
    issue_enable = 1'b1;
    wait (issued == VOXELS);
    issue_enable = 1'b0;
    ready_percent = 100;
    drain(500);
    if (expected.size() != 0) begin
      errors++;
      $error("%0d voxels never left the port", expected.size());
    end

    $display("combine: %0d passed, %0d failed", checked, errors);
    if (errors != 0) begin
      $fatal(1, "combine test failed");
    end
    $finish;
  end

endmodule
