// Unit bench of stream_front against a packet model and a map engine stand-in
`timescale 1ps / 1ps

module stream_front_tb;

  localparam int FABRIC_HALF_PERIOD = 500;
  localparam int RESET_LENGTH = 64000;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        first;
  } beat_t;

  typedef struct packed {
    logic [3:0]  partitions;
    logic [3:0]  bank;
    logic [7:0]  address;
    logic [63:0] data;
  } fill_t;

  typedef struct packed {
    logic       is_load;
    logic [5:0] plane;
    logic       parity;
    logic [2:0] slot;
    logic       missing;
  } ring_t;

  typedef struct packed {
    logic [6:0]  address;
    logic [63:0] data;
  } elevation_t;

  // Reference behaviour of the parser, fed with the words that it takes
  class stream_model;
    bit          error;
    bit          volume_open;
    bit          parity;
    int          planes;
    int          next_plane;
    logic [63:0] pending [1:7];
    logic [63:0] staging [1:7];
    bit          pll_pending;
    logic [15:0] pll_value;
    int          packet;
    int          count;
    int          plane;
    int          fills_made;

    fill_t       fills [$];
    ring_t       rings [$];
    int          ring_marks [$];
    logic [63:0] configs [$];
    elevation_t  elevations [$];
    logic [15:0] plls [$];

    function new();
      reset();
    endfunction

    function void reset();
      error = 0;
      volume_open = 0;
      parity = 0;
      planes = 1;
      next_plane = 0;
      for (int index = 1; index <= 7; index++) begin
        pending[index] = '0;
      end
      pll_pending = 0;
      packet = 0;
      fills_made = 0;
      fills.delete();
      rings.delete();
      ring_marks.delete();
      configs.delete();
      elevations.delete();
      plls.delete();
    endfunction

    function logic [63:0] geometry_mask(int index);
      if (index == 1) begin
        return 64'h0000_0000_3FFF_FFFF;
      end else if (index <= 4) begin
        return 64'h000F_FFFF_000F_FFFF;
      end
      return 64'hFFFF_FFFF_0003_FFFF;
    endfunction

    function void claim(int index);
      ring_t item;
      item = '0;
      item.plane = 6'(index);
      item.parity = parity;
      rings.push_back(item);
      ring_marks.push_back(fills_made);
    endfunction

    function void load(int index, bit missing);
      ring_t item;
      item = '0;
      item.is_load = 1;
      item.slot = 3'(index % 8);
      item.missing = missing;
      rings.push_back(item);
      ring_marks.push_back(fills_made);
    endfunction

    function void fill(logic [3:0] partitions, logic [3:0] bank, logic [7:0] address,
                       logic [63:0] data);
      fills.push_back('{partitions, bank, address, data});
      fills_made++;
    endfunction

    function void cut();
      if (packet != 0) begin
        error = 1;
        if (packet == 1) begin
          load(plane, 1);
        end
      end
      packet = 0;
    endfunction

    function void take_plane(int index, bit last);
      for (int skipped = next_plane; skipped < index; skipped++) begin
        claim(skipped);
        load(skipped, 1);
      end
      claim(index);
      next_plane = index + 1;
      plane = index;
      count = 0;
      packet = 1;
      if (last) begin
        error = 1;
        load(index, 1);
        packet = 0;
      end
    endfunction

    function void header(logic [63:0] data, bit last);
      int kind;
      int index;
      kind = int'(data[63:60]);
      index = int'(data[5:0]);
      packet = 0;
      count = 0;
      case (kind)
        1: begin
          if (data[8]) begin
            if (volume_open) begin
              for (int missing = next_plane; missing < planes; missing++) begin
                claim(missing);
                load(missing, 1);
              end
            end
            if (pll_pending) begin
              plls.push_back(pll_value);
              pll_pending = 0;
            end
            for (int beat = 1; beat <= 7; beat++) begin
              configs.push_back(pending[beat]);
            end
            parity = volume_open ? !parity : 1'b0;
            volume_open = 1;
            planes = int'(pending[1][29:24]) + 1;
            next_plane = 0;
            if (index >= planes) begin
              error = 1;
            end else begin
              take_plane(index, last);
            end
          end else if (!volume_open || index < next_plane || index >= planes) begin
            error = 1;
          end else begin
            take_plane(index, last);
          end
        end
        2, 6: begin
          if (last) begin
            error = 1;
          end else begin
            packet = kind;
          end
        end
        3, 4, 5: begin
          if (last || (volume_open && next_plane < planes)) begin
            error = 1;
          end else begin
            packet = kind;
          end
        end
        default: begin
          error = 1;
        end
      endcase
    endfunction

    function void word(logic [63:0] data, bit last, bit start);
      if (start) begin
        cut();
        header(data, last);
        return;
      end
      case (packet)
        1: begin
          fill(4'b0001 << (plane % 4), {1'b0, data_bank(count)}, {1'(plane[2]), 4'(count >> 6), 3'((count >> 1) & 7)}, data);
          count++;
          if (last || count == 1024) begin
            if (!(last && count == 1024)) begin
              error = 1;
            end
            load(plane, !(last && count == 1024));
            packet = 0;
          end
        end
        2: begin
          count++;
          staging[count] = data & geometry_mask(count);
          if (count == 7) begin
            if (last) begin
              for (int beat = 1; beat <= 7; beat++) begin
                pending[beat] = staging[beat];
              end
            end else begin
              error = 1;
            end
            packet = 0;
          end else if (last) begin
            error = 1;
            packet = 0;
          end
        end
        3, 4, 5: begin
          if (packet == 5) begin
            elevations.push_back('{7'(count), data});
          end else begin
            fill(4'b1111, (packet == 3) ? 4'd8 : 4'd9, 8'(count), data);
          end
          count++;
          if (last || count == 128) begin
            if (!(last && count == 128)) begin
              error = 1;
            end
            packet = 0;
          end
        end
        6: begin
          if (last) begin
            pll_value = data[15:0];
            pll_pending = 1;
          end else begin
            error = 1;
          end
          packet = 0;
        end
        default: ;
      endcase
    endfunction

    // Bank of data beat n
    function logic [2:0] data_bank(int beat);
      int beam;
      int octet;
      beam = beat / 16;
      octet = beat % 16;
      return 3'((beam % 4) + 4 * (octet % 2));
    endfunction
  endclass

  // Clocks and resets
  logic s_axis_aclk = 1'b0;
  logic clk = 1'b0;
  int   core_half_period = 444;

  always #(FABRIC_HALF_PERIOD) s_axis_aclk = !s_axis_aclk;
  always #(core_half_period) clk = !clk;

  logic chip_rst_n;
  logic chip_aresetn;
  logic fabric_rst_n;
  logic fabric_clear_n;
  logic rst_n;
  logic core_clear_n;

  // Reset synchronizers as the top builds them: two flops that clear at once
  // and release on the clock, then one plain flop
  logic [1:0] fabric_stream_hold;
  logic [1:0] fabric_core_hold;
  logic [1:0] core_core_hold;
  logic [1:0] core_stream_hold;

  always @(posedge s_axis_aclk or negedge chip_aresetn) begin
    if (!chip_aresetn) begin
      fabric_stream_hold <= 2'b00;
    end else begin
      fabric_stream_hold <= {fabric_stream_hold[0], 1'b1};
    end
  end

  always @(posedge s_axis_aclk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      fabric_core_hold <= 2'b00;
    end else begin
      fabric_core_hold <= {fabric_core_hold[0], 1'b1};
    end
  end

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      core_core_hold <= 2'b00;
    end else begin
      core_core_hold <= {core_core_hold[0], 1'b1};
    end
  end

  always @(posedge clk or negedge chip_aresetn) begin
    if (!chip_aresetn) begin
      core_stream_hold <= 2'b00;
    end else begin
      core_stream_hold <= {core_stream_hold[0], 1'b1};
    end
  end

  always @(posedge s_axis_aclk) begin
    fabric_rst_n <= fabric_stream_hold[1];
    fabric_clear_n <= fabric_core_hold[1];
  end

  always @(posedge clk) begin
    rst_n <= core_core_hold[1];
    core_clear_n <= core_stream_hold[1];
  end

  // Device under test
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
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
  logic        pll_request;
  logic [15:0] pll_settings;
  logic        pll_done;
  logic        status_error;

  stream_front u_dut (.*);

  // Bench state
  stream_model model = new();
  beat_t       send_queue [$];
  int          valid_percent = 100;
  int          grant_percent = 100;
  bit          grant_sparse = 0;
  int          errors = 0;
  int          accepted_beats = 0;
  int          fabric_cycles = 0;
  int          checked [string];
  bit          reset_seen = 0;

  function void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // Stream driver
  // A master in stream reset drops the rest of its packet and starts again at
  // the next one.
  always @(posedge s_axis_aclk) begin
    fabric_cycles <= fabric_cycles + 1;
    if (!chip_aresetn) begin
      s_axis_tvalid <= 1'b0;
      while ((send_queue.size() != 0) && !send_queue[0].first) begin
        void'(send_queue.pop_front());
      end
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        void'(send_queue.pop_front());
        accepted_beats <= accepted_beats + 1;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if ((send_queue.size() != 0) && (($urandom % 100) < valid_percent)) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= send_queue[0].data;
          s_axis_tlast <= send_queue[0].last;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // Every word read must be the next accepted beat. Beats from before a
  // reset may still be read until the reset reaches the core side, and never
  // after that.
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        start;
  } word_t;

  word_t fifo_expected [$];
  word_t fifo_stale [$];
  bit    next_start = 1'b1;
  int    core_reset_edges = 0;

  always @(posedge s_axis_aclk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      fifo_expected.push_back('{s_axis_tdata, s_axis_tlast, next_start});
      next_start = s_axis_tlast;
    end
    if (!fabric_rst_n || !fabric_clear_n) begin
      if (fifo_expected.size() != 0) begin
        fifo_stale = fifo_expected;
      end
      fifo_expected.delete();
    end
    if (!fabric_rst_n) begin
      next_start = 1'b1;
    end
    if (s_axis_tready && (!fabric_rst_n || !fabric_clear_n)) begin
      fail("s_axis_tready high in a fabric reset");
    end
    if (!rst_n || !core_clear_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (s_axis_tready && (core_reset_edges > 4)) begin
      fail("s_axis_tready high with the core side in reset");
    end
  end

  always @(posedge clk) begin
    word_t seen;
    if (!rst_n || !core_clear_n || !reset_seen) begin
      fifo_stale.delete();
    end else if (u_dut.word_valid && u_dut.word_take) begin
      seen = '{u_dut.word_data, u_dut.word_last, u_dut.word_start};
      if (fifo_stale.size() != 0) begin
        if (seen != fifo_stale[0]) begin
          fail($sformatf("FIFO word %h/%0d/%0d is not the next stale beat", seen.data, seen.last, seen.start));
        end
        void'(fifo_stale.pop_front());
        checked["words read after a reset began"]++;
      end else if (fifo_expected.size() == 0) begin
        fail("FIFO word with no accepted beat");
      end else begin
        if (seen != fifo_expected[0]) begin
          fail($sformatf("FIFO word %h/%0d/%0d, expected %h/%0d/%0d", seen.data, seen.last, seen.start,
                         fifo_expected[0].data, fifo_expected[0].last, fifo_expected[0].start));
        end
        void'(fifo_expected.pop_front());
      end
    end
  end

  // Map engine stand-in
  typedef struct {
    int planes;
    bit parity;
    int loads;
  } volume_t;

  logic [5:0]  config_planes_m1;
  volume_t     volumes [$];
  bit          busy [8];
  bit          loaded [8];
  int          slot_plane [8];
  bit          slot_parity [8];
  logic [7:0]  free_delay [32];
  logic [7:0]  ready_delay;
  int          release_countdown [8];
  int          free_latency = 2;
  int          ready_latency = 2;
  bit          hold_ring = 0;
  bit          eager_release = 0;
  int          done_countdown = -1;
  int          pll_countdown = -1;
  int          grant_gap;
  bit          next_parity;

  function void free_volume(bit parity);
    for (int slot = 0; slot < 8; slot++) begin
      if (busy[slot] && loaded[slot] && (slot_parity[slot] == parity)) begin
        busy[slot] = 0;
        release_countdown[slot] = -1;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [7:0] free_now;
    if ((rst_n !== 1'b1) || !reset_seen) begin
      volumes.delete();
      for (int slot = 0; slot < 8; slot++) begin
        busy[slot] = 0;
        loaded[slot] = 0;
        release_countdown[slot] = -1;
      end
      for (int stage = 0; stage < 32; stage++) begin
        free_delay[stage] <= 8'hFF;
      end
      ring_free <= 8'hFF;
      ready_delay <= 8'hFF;
      cfg_ready <= 1'b1;
      fill_grant <= 1'b0;
      vol_done <= 1'b0;
      pll_done <= 1'b0;
      done_countdown = -1;
      pll_countdown = -1;
      grant_gap = 0;
      next_parity = 0;
    end else begin
      // Claims and loads
      if (ring_claim) begin
        int slot;
        slot = int'(ring_claim_plane[2:0]);
        if (busy[slot]) begin
          fail($sformatf("claim of busy slot %0d", slot));
        end
        busy[slot] = 1;
        loaded[slot] = 0;
        release_countdown[slot] = -1;
        slot_plane[slot] = int'(ring_claim_plane);
        slot_parity[slot] = ring_claim_vol;
      end
      if (ring_load) begin
        int slot;
        slot = int'(ring_load_slot);
        if (!busy[slot] || loaded[slot]) begin
          fail($sformatf("load of slot %0d that is not claimed", slot));
        end
        loaded[slot] = 1;
        if (eager_release) begin
          release_countdown[slot] = $urandom % 4;
        end
        foreach (volumes[index]) begin
          if (volumes[index].parity == slot_parity[slot]) begin
            volumes[index].loads++;
          end
        end
        for (int other = 0; other < 8; other++) begin
          if (busy[other] && loaded[other] && (slot_parity[other] == slot_parity[slot])
              && (slot_plane[other] + 3 <= slot_plane[slot])) begin
            if (release_countdown[other] < 0) begin
              release_countdown[other] = $urandom % 30;
            end
          end
        end
      end

      // Volumes
      if (cfg_start) begin
        if (volumes.size() >= 2) begin
          fail("cfg_start while the map engine holds two volumes");
        end
        volumes.push_back('{int'(config_planes_m1) + 1, next_parity, 0});
        next_parity = !next_parity;
      end
      vol_done <= 1'b0;
      if (done_countdown > 0) begin
        done_countdown--;
      end else if (done_countdown == 0) begin
        vol_done <= 1'b1;
        free_volume(volumes[0].parity);
        void'(volumes.pop_front());
        done_countdown = -1;
      end else if ((volumes.size() != 0) && (volumes[0].loads >= volumes[0].planes)) begin
        done_countdown = 5 + ($urandom % 40);
      end
      ready_delay <= {ready_delay[6:0], volumes.size() < 2};
      cfg_ready <= ready_delay[ready_latency - 1];

      for (int slot = 0; slot < 8; slot++) begin
        if (release_countdown[slot] == 0) begin
          busy[slot] = 0;
        end
        if (release_countdown[slot] >= 0) begin
          release_countdown[slot]--;
        end
        free_now[slot] = !busy[slot];
      end
      free_delay[0] <= free_now;
      for (int stage = 1; stage < 32; stage++) begin
        free_delay[stage] <= free_delay[stage-1];
      end
      ring_free <= hold_ring ? 8'h00 : free_delay[free_latency - 1];

      // Write slots
      if (grant_sparse) begin
        grant_gap = (grant_gap == 15) ? 0 : grant_gap + 1;
        fill_grant <= (grant_gap == 0);
      end else begin
        fill_grant <= ($urandom % 100) < grant_percent;
      end

      // PLL control
      if (pll_request && !pll_done) begin
        if (pll_countdown < 0) begin
          pll_countdown = 3 + ($urandom % 20);
        end else if (pll_countdown == 0) begin
          pll_done <= 1'b1;
          pll_countdown = -1;
        end else begin
          pll_countdown--;
        end
      end else if (!pll_request && pll_done) begin
        if (pll_countdown < 0) begin
          pll_countdown = 2 + ($urandom % 6);
        end else if (pll_countdown == 0) begin
          pll_done <= 1'b0;
          pll_countdown = -1;
        end else begin
          pll_countdown--;
        end
      end
    end
  end

  // Plane count of the geometry on cfg_
  always @(posedge clk) begin
    if (cfg_wr && (cfg_addr == 3'd1)) begin
      config_planes_m1 <= cfg_data[29:24];
    end
  end

  // Output checks against the model
  logic previous_grant = 1'b0;
  int   fills_seen = 0;
  int   config_beat = 1;
  bit   request_seen = 0;

  // Outputs count only from the first reset on, because the device may start
  // from any state.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1;
    end
    if ((rst_n !== 1'b1) || !reset_seen) begin
      model.reset();
      fills_seen = 0;
      config_beat = 1;
      request_seen = 0;
      previous_grant <= 1'b0;
    end else begin
      if (u_dut.word_valid && u_dut.word_take) begin
        model.word(u_dut.word_data, u_dut.word_last, u_dut.word_start);
      end
      if (!core_clear_n) begin
        if (model.packet != 0) begin
          checked["packets cut by a stream reset"]++;
        end
        model.cut();
      end

      previous_grant <= fill_grant;
      if (fill_en != 4'b0000) begin
        fill_t seen;
        seen = '{fill_en, fill_bank, fill_addr, fill_data};
        if (!previous_grant) begin
          fail("fill_en without a grant in the cycle before");
        end
        if (model.fills.size() == 0) begin
          fail($sformatf("unexpected fill %h", seen));
        end else begin
          if (seen != model.fills[0]) begin
            fail($sformatf("fill %h, expected %h", seen, model.fills[0]));
          end
          void'(model.fills.pop_front());
        end
        fills_seen++;
        checked["fill writes"]++;
      end

      if (ring_claim || ring_load) begin
        ring_t seen;
        seen = '0;
        seen.is_load = ring_load;
        if (ring_claim && ring_load) begin
          fail("claim and load in one cycle");
        end
        if (ring_claim) begin
          seen.plane = ring_claim_plane;
          seen.parity = ring_claim_vol;
        end else begin
          seen.slot = ring_load_slot;
          seen.missing = ring_load_missing;
        end
        if (model.rings.size() == 0) begin
          fail($sformatf("unexpected ring event %p", seen));
        end else begin
          if (seen != model.rings[0]) begin
            fail($sformatf("ring event %p, expected %p", seen, model.rings[0]));
          end
          if (ring_load && !ring_load_missing && (fills_seen < model.ring_marks[0])) begin
            fail("plane loaded before its last write left the fill register");
          end
          void'(model.rings.pop_front());
          void'(model.ring_marks.pop_front());
          checked[ring_claim ? "claims" : (ring_load_missing ? "missing loads" : "loads")]++;
        end
      end

      if (cfg_wr) begin
        if (int'(cfg_addr) != config_beat) begin
          fail($sformatf("cfg_addr %0d, expected %0d", cfg_addr, config_beat));
        end
        if (model.configs.size() == 0) begin
          fail("unexpected cfg_wr");
        end else begin
          if (cfg_data != model.configs[0]) begin
            fail($sformatf("cfg_data %h, expected %h", cfg_data, model.configs[0]));
          end
          void'(model.configs.pop_front());
          checked["geometry writes"]++;
        end
        config_beat++;
      end
      if (cfg_start) begin
        if (config_beat != 8) begin
          fail("cfg_start before seven writes");
        end
        config_beat = 1;
      end

      if (elev_wr) begin
        if (volumes.size() != 0) begin
          fail("elevation write with a volume in flight");
        end
        if (model.elevations.size() == 0) begin
          fail("unexpected elevation write");
        end else begin
          if ({elev_addr, elev_data} != model.elevations[0]) begin
            fail($sformatf("elevation write %h, expected %h", {elev_addr, elev_data}, model.elevations[0]));
          end
          void'(model.elevations.pop_front());
          checked["elevation writes"]++;
        end
      end

      if (pll_request && !request_seen) begin
        if (volumes.size() != 0) begin
          fail("PLL request with a volume in flight");
        end
        if (model.plls.size() == 0) begin
          fail("unexpected PLL request");
        end else begin
          if (pll_settings != model.plls[0]) begin
            fail($sformatf("PLL settings %h, expected %h", pll_settings, model.plls[0]));
          end
          void'(model.plls.pop_front());
          checked["PLL requests"]++;
        end
      end
      request_seen = pll_request;
    end
  end

  // Packets
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic void send(logic [63:0] header, int beats);
    send_queue.push_back('{header, beats == 0, 1'b1});
    for (int beat = 0; beat < beats; beat++) begin
      send_queue.push_back('{random_word(), beat == beats - 1, 1'b0});
    end
  endfunction

  function automatic void send_plane(int index, bit volume_start, int beats = 1024);
    send({4'd1, 51'd0, volume_start, 2'd0, 6'(index)}, beats);
  endfunction

  function automatic void send_geometry(int planes_m1, int beats = 7);
    logic [63:0] first;
    first = random_word();
    first[29:24] = 6'(planes_m1);
    send_queue.push_back('{{4'd2, 60'd0}, beats == 0, 1'b1});
    for (int beat = 0; beat < beats; beat++) begin
      send_queue.push_back('{(beat == 0) ? first : random_word(), beat == beats - 1, 1'b0});
    end
  endfunction

  function automatic void send_kernel(int kind, int beats = 128);
    send({4'(kind), 60'd0}, beats);
  endfunction

  function automatic void send_pll(logic [15:0] settings, int beats = 1);
    send_queue.push_back('{{4'd6, 60'd0}, beats == 0, 1'b1});
    for (int beat = 0; beat < beats; beat++) begin
      send_queue.push_back('{{48'd0, settings}, beat == beats - 1, 1'b0});
    end
  endfunction

  function automatic void send_volume(int planes, bit kernels);
    if (kernels) begin
      send_kernel(3);
      send_kernel(4);
      send_kernel(5);
    end
    for (int index = 0; index < planes; index++) begin
      send_plane(index, index == 0);
    end
  endfunction

  // A stream that is mostly legal, with a broken packet now and then
  function automatic void send_random(int packets, int faults);
    int pending_planes = 1;
    int planes = 1;
    int next = 0;
    bit open = 0;
    for (int packet = 0; packet < packets; packet++) begin
      if (($urandom % 100) < faults) begin
        case ($urandom % 10)
          0: send_plane(next, 0, $urandom % 1024);
          1: send_plane(next, 0, 1025 + $urandom % 3);
          2: send_plane(next + 1 + $urandom % 2, 0);
          3: send_plane((next == 0) ? 0 : next - 1, 0);
          4: send_kernel(3 + $urandom % 3, $urandom % 130);
          5: send_geometry($urandom % 4, $urandom % 9);
          6: send_pll(16'($urandom), $urandom % 3);
          7: send({4'(7 + $urandom % 9), 60'd0}, $urandom % 4);
          8: send_plane($urandom % 8, 1'($urandom % 2), $urandom % 4);
          default: send_kernel(3 + $urandom % 3);
        endcase
        next++;
      end else if (!open || (next >= planes)) begin
        case ($urandom % 6)
          0: begin
            pending_planes = 1 + $urandom % 5;
            send_geometry(pending_planes - 1);
          end
          1: send_pll(16'($urandom));
          2: send_kernel(3 + $urandom % 3);
          default: begin
            send_plane(0, 1);
            planes = pending_planes;
            open = 1;
            next = 1;
          end
        endcase
      end else begin
        case ($urandom % 12)
          0: begin
            pending_planes = 1 + $urandom % 5;
            send_geometry(pending_planes - 1);
          end
          1: send_pll(16'($urandom));
          2: begin
            send_plane(0, 1);
            planes = pending_planes;
            next = 1;
          end
          default: begin
            send_plane(next, 0);
            next++;
          end
        endcase
      end
    end
  endfunction

  // Phases
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 200) begin
      @(posedge clk);
      cycles++;
      if (cycles > 1000000) begin
        fail("the stream did not drain");
        break;
      end
      if ((send_queue.size() == 0) && !u_dut.word_valid && !fill_req && (model.rings.size() == 0)
          && (model.fills.size() == 0) && (model.configs.size() == 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_phase(string name);
    wait_drained();
    if ((model.fills.size() != 0) || (model.rings.size() != 0) || (model.configs.size() != 0)
        || (model.elevations.size() != 0) || (model.plls.size() != 0)) begin
      fail($sformatf("%s: %0d fills, %0d ring events, %0d config writes, %0d elevation writes, %0d PLL requests left",
                     name, model.fills.size(), model.rings.size(), model.configs.size(),
                     model.elevations.size(), model.plls.size()));
    end
    if (status_error !== model.error) begin
      fail($sformatf("%s: status_error %0d, expected %0d", name, status_error, model.error));
    end
    $display("%0t phase %s done, status_error %0d, %0d errors so far", $time, name, status_error, errors);
  endtask

  task automatic reset_both();
    chip_rst_n = 1'b0;
    chip_aresetn = 1'b0;
    #(RESET_LENGTH);
    chip_rst_n = 1'b1;
    chip_aresetn = 1'b1;
    wait_cycles(20);
  endtask

  // One broken packet after a clean start, in a volume of four planes, and a
  // volume on the pending geometry after it. Every case starts from reset, so
  // status_error tells about this packet alone. Cases 11, 16 and 17 leave
  // planes missing without an error.
  task automatic fault_case(int kind);
    int resume;
    reset_both();
    send_geometry(3);
    send_pll(16'h0333);
    send_plane(0, 1);
    send_plane(1, 0);
    resume = 2;
    case (kind)
      0: send({4'd9, 60'd0}, 3);
      1: send({4'd0, 60'd0}, 0);
      2: send_geometry(1, 5);
      3: send_geometry(1, 8);
      4: send_geometry(1, 0);
      5: send_pll(16'h0abc, 2);
      6: send_pll(16'h0abc, 0);
      7: send_kernel(4);
      8: send_plane(1, 0);
      9: send_plane(0, 0);
      10: send_plane(4, 0);
      11: begin
        send_plane(3, 0);
        resume = 4;
      end
      12: send_plane(2, 0, 300);
      13: send_plane(2, 0, 1030);
      14: send_plane(2, 0, 0);
      15: send_plane(2, 0, 1023);
      16: begin
        send_plane(0, 1);
        resume = 1;
      end
      17: begin
        send_plane(3, 1);
        resume = 4;
      end
      default: ;
    endcase
    if ((kind >= 12) && (kind <= 15)) begin
      resume = 3;
    end
    for (int index = resume; index < 4; index++) begin
      send_plane(index, 0);
    end
    case (kind)
      18: send_kernel(3, 50);
      19: send_kernel(4, 0);
      20: send_kernel(5, 200);
      21: send_kernel(5, 127);
      default: send_kernel(4);
    endcase
    send_volume(4, 0);
    send_geometry(1);
    send_volume(2, 0);
    check_phase($sformatf("fault %0d", kind));
    if (status_error != !((kind == 11) || (kind == 16) || (kind == 17))) begin
      fail($sformatf("fault %0d: status_error %0d against the rules", kind, status_error));
    end
  endtask

  // One reset at a random moment of a running stream (kind 0 stream, 1 core, 2 both)
  task automatic random_reset(int kind);
    #((1 + $urandom % 3000) * 1000 + $urandom % 1000);
    if (kind != 1) begin
      chip_aresetn = 1'b0;
    end
    if (kind == 2) begin
      #($urandom % 5000);
    end
    if (kind != 0) begin
      chip_rst_n = 1'b0;
    end
    #(RESET_LENGTH);
    chip_aresetn = 1'b1;
    if (kind == 2) begin
      #($urandom % 5000);
    end
    chip_rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    int resets;
    real rate;
    if ($value$plusargs("core_half_period=%d", core_half_period)) begin
      $display("core half period %0d ps", core_half_period);
    end
    resets = 24;
    void'($value$plusargs("resets=%d", resets));

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    chip_rst_n = 1'b0;
    chip_aresetn = 1'b0;
    #(RESET_LENGTH);
    if ($isunknown({s_axis_tready, cfg_wr, cfg_start, ring_claim, ring_load, fill_req, fill_en,
                    elev_wr, pll_request, status_error})) begin
      fail("control output unknown in reset");
    end
    chip_rst_n = 1'b1;
    chip_aresetn = 1'b1;
    wait_cycles(20);

    // Full-rate plane stream
    valid_percent = 100;
    grant_percent = 100;
    send_geometry(3);
    send_volume(4, 1);
    wait (send_queue.size() < 3000);
    begin
      int start_beats;
      int start_cycles;
      start_beats = accepted_beats;
      start_cycles = fabric_cycles;
      wait (send_queue.size() < 200);
      rate = real'(accepted_beats - start_beats) / real'(fabric_cycles - start_cycles);
      $display("stream rate %0.3f beats per fabric cycle", rate);
      if ((rate < 0.95) && (2 * core_half_period < 2 * FABRIC_HALF_PERIOD)) begin
        fail("stream rate below 0.95 beats per cycle");
      end
    end
    check_phase("rate");

    // Configuration between planes 20 and 21 of a 24-plane volume
    valid_percent = 70;
    grant_percent = 40;
    send_geometry(23);
    send_plane(0, 1);
    send_kernel(3);
    for (int index = 1; index < 24; index++) begin
      send_plane(index, 0);
      if (index == 20) begin
        send_geometry(1);
        send_pll(16'h1234);
      end
    end
    send_kernel(4);
    send_volume(2, 0);
    send_volume(2, 1);
    check_phase("config");

    // Broken packets, one kind after another
    reset_both();
    grant_sparse = 1;
    send_plane(0, 0);
    send_geometry(3);
    send_geometry(1, 5);
    send_geometry(1, 8);
    send_pll(16'h0abc, 2);
    send({4'd9, 60'd0}, 3);
    send_plane(0, 1);
    send_kernel(5);
    send_plane(2, 0);
    send_plane(2, 0);
    send_plane(1, 0);
    send_plane(7, 0);
    send_plane(0, 1, 300);
    send_plane(1, 0, 1030);
    send_plane(2, 0, 0);
    send_kernel(3, 50);
    send_kernel(4, 0);
    send_plane(5, 1);
    send_geometry(0);
    send_plane(1, 1);
    send_plane(0, 1);
    send_kernel(5, 200);
    send_pll(16'h2222);
    send_plane(0, 1);
    check_phase("malformed");
    for (int kind = 0; kind < 22; kind++) begin
      fault_case(kind);
    end
    grant_sparse = 0;

    // Stream reset while the plane header waits for its slot
    reset_both();
    hold_ring = 1;
    send_plane(0, 1);
    wait_cycles(400);
    chip_aresetn = 1'b0;
    #(RESET_LENGTH);
    chip_aresetn = 1'b1;
    wait_cycles(100);
    hold_ring = 0;
    check_phase("reset while claiming");

    // Volume starts back to back, with slots released as soon as loaded
    for (int latency = 2; latency <= 24; latency += 22) begin
      reset_both();
      ready_latency = 4;
      free_latency = latency;
      eager_release = 1;
      send_geometry(0);
      for (int index = 0; index < 8; index++) begin
        send_plane(0, 1, 0);
        send_plane(3, 1, 0);
      end
      send_volume(1, 1);
      check_phase($sformatf("short volumes, ring latency %0d", latency));
    end
    eager_release = 0;

    // Random streams with faults
    for (int round = 0; round < 4; round++) begin
      reset_both();
      valid_percent = 50 + $urandom % 51;
      grant_percent = 10 + $urandom % 91;
      free_latency = (($urandom % 2) != 0) ? 24 : 2;
      ready_latency = 1 + $urandom % 4;
      send_random(40, 15);
      check_phase($sformatf("random %0d", round));
    end

    // Resets of either side in mid-traffic
    for (int round = 0; round < resets; round++) begin
      reset_both();
      valid_percent = 60 + $urandom % 41;
      grant_percent = 20 + $urandom % 81;
      free_latency = (($urandom % 2) != 0) ? 24 : 2;
      ready_latency = 1 + $urandom % 4;
      send_random(12, 10);
      random_reset(round % 3);
      wait_cycles(50);
      send_geometry(2);
      send_volume(3, 1);
      check_phase($sformatf("reset %0d kind %0d", round, round % 3));
    end

    foreach (checked[name]) begin
      $display("checked %0d %s", checked[name], name);
    end
    if (errors == 0) begin
      $display("PASS stream_front_tb");
    end else begin
      $error("FAIL stream_front_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait_cycles(40000000);
    $error("FAIL stream_front_tb: timeout");
    $finish;
  end

endmodule
