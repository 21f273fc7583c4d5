`timescale 1ns / 1ps

// Self-checking top-level testbench of the scan converter
module scan_converter_tb;

  localparam int MAX_CASES = 8;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_VOXELS = 1 << 18;
  localparam int MAX_SEGMENTS = 256;
  localparam int REPORT_LIMIT = 10;

  // Throughput checks
  localparam int STEADY_SETTLE_CYCLES = 2048;
  localparam int STEADY_MIN_CYCLES = 1024;
  localparam real THROUGHPUT_TARGET = 0.9375;
  localparam int SLOT_SPACING = 16;

  // A reset reaches the synchronous logic two edges after it is asserted, so a
  // port is held to its reset value from the third edge on.
  localparam int RESET_GRACE_EDGES = 2;

  // Watchdogs and waits
  localparam real PROGRESS_LIMIT_NS = 20000.0;
  localparam real RUN_LIMIT_NS = 20000000.0;
  localparam real LOCK_LIMIT_NS = 200000.0;
  localparam real DRAIN_NS = 500.0;

  // Design ports
  logic        s_axis_aclk = 1'b0;
  logic        s_axis_aresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        vox_clk;
  logic [7:0]  vox_data;
  logic        vox_valid;
  logic        vox_ready = 1'b0;
  logic        vox_row_end;
  logic        vox_vol_end;
  logic [7:0]  vox_row_y;
  logic [7:0]  vox_row_z;
  logic        ref_clk = 1'b0;
  logic        pll_locked;
  logic        rst_n = 1'b0;
  logic        pll_bypass = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;
  logic        status_error;

  scan_converter dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .vox_clk        (vox_clk),
    .vox_data       (vox_data),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_row_end    (vox_row_end),
    .vox_vol_end    (vox_vol_end),
    .vox_row_y      (vox_row_y),
    .vox_row_z      (vox_row_z),
    .ref_clk        (ref_clk),
    .pll_locked     (pll_locked),
    .rst_n          (rst_n),
    .pll_bypass     (pll_bypass),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .status_error   (status_error)
  );

  // Run options
  string       test_name = "workload";
  int unsigned seed = 1;
  real         ref_period = 8.0;
  real         fabric_period = 1.0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", ref_period));
    // A block's own runs pass the core period; the PLL multiplies by nine.
    if (ref_period < 2.0) begin
      ref_period = ref_period * 9.0;
    end
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #0.25;
    forever #(fabric_period / 2.0) s_axis_aclk = ~s_axis_aclk;
  end

  // Failures
  int failures = 0;

  function automatic void fail(input string message, input bit summary = 1'b0);
    failures++;
    if (summary || failures <= 8 * REPORT_LIMIT) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("test %s failed %0d checks", test_name, failures);
    end
    $finish;
  endfunction

  // Random numbers (xorshift, one generator per process)
  function automatic int unsigned draw(inout logic [31:0] state, input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return (range == 0) ? 0 : state % range;
  endfunction

  function automatic logic [31:0] seed_state(input int unsigned stream);
    logic [31:0] state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    return (state == 0) ? 32'h1 : state;
  endfunction

  logic [31:0] main_random;
  logic [31:0] stall_random;
  logic [31:0] ready_random;

  // Delays of the main process, kept off the clock edges
  function automatic real random_ns(input int unsigned range_ps);
    return real'(draw(main_random, range_ps)) / 1000.0 + 0.013;
  endfunction

  // Cases
  logic [64:0] stream_beats [MAX_BEATS];
  logic [25:0] voxel_records [MAX_VOXELS];
  logic [31:0] count_words [3];

  string case_name [MAX_CASES];
  int    case_beat_base [MAX_CASES];
  int    case_beat_count [MAX_CASES];
  int    case_voxel_base [MAX_CASES];
  int    case_voxel_count [MAX_CASES];
  logic  case_error [MAX_CASES];
  int    cases_loaded = 0;
  int    beats_loaded = 0;
  int    voxels_loaded = 0;

  // The cases stand in the tests folder beside the bench's own folder, so that
  // a patched copy of the sources reads its own cases.
  function automatic string case_folder();
    string path;
    path = `__FILE__;
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == "/") begin
        return {path.substr(0, index), "../tests/cases/"};
      end
    end
    return "tests/cases/";
  endfunction

  task automatic load_case(input string name, output int id);
    string prefix;
    prefix = {case_folder(), name};
    id = cases_loaded;
    count_words[0] = 'x;
    count_words[1] = 'x;
    count_words[2] = 'x;
    $readmemh({prefix, ".count.hex"}, count_words);
    if ($isunknown(count_words[0]) || $isunknown(count_words[1]) || $isunknown(count_words[2])
        || count_words[0] == 0 || count_words[1] == 0) begin
      fail($sformatf("case %s: count file unreadable", name));
      finish_run();
    end
    if (beats_loaded + count_words[0] > MAX_BEATS || voxels_loaded + count_words[1] > MAX_VOXELS) begin
      fail($sformatf("case %s: %0d beats and %0d voxels do not fit the bench", name,
                     count_words[0], count_words[1]));
      finish_run();
    end

    case_name[id] = name;
    case_beat_base[id] = beats_loaded;
    case_beat_count[id] = count_words[0];
    case_voxel_base[id] = voxels_loaded;
    case_voxel_count[id] = count_words[1];
    case_error[id] = count_words[2][0];
    $readmemh({prefix, ".stream.hex"}, stream_beats, beats_loaded, beats_loaded + count_words[0] - 1);
    $readmemh({prefix, ".voxels.hex"}, voxel_records, voxels_loaded, voxels_loaded + count_words[1] - 1);
    if ($isunknown(stream_beats[beats_loaded + count_words[0] - 1])
        || $isunknown(voxel_records[voxels_loaded + count_words[1] - 1])) begin
      fail($sformatf("case %s: stream or voxel file shorter than its count", name));
      finish_run();
    end
    beats_loaded += count_words[0];
    voxels_loaded += count_words[1];
    cases_loaded++;
  endtask

  function automatic logic [64:0] case_beat(input int id, input int index);
    return stream_beats[case_beat_base[id] + index];
  endfunction

  // Beat index of a plane packet header, or -1
  function automatic int plane_header(input int id, input int plane);
    logic [64:0] beat;
    logic        packet_start;
    packet_start = 1'b1;
    for (int index = 0; index < case_beat_count[id]; index++) begin
      beat = case_beat(id, index);
      if (packet_start && beat[63:60] == 4'd1 && beat[5:0] == plane[5:0]) begin
        return index;
      end
      packet_start = beat[64];
    end
    return -1;
  endfunction

  // Reset state seen from each port's clock
  logic checks_enabled = 1'b0;
  int   core_reset_edges_fabric = 0;
  int   fabric_reset_edges_fabric = 0;
  int   core_reset_edges_vox = 0;

  // Stream monitor
  int   beats_accepted = 0;
  int   accept_vox_cycle = 0;
  real  last_progress = 0.0;
  int   vox_cycle = 0;

  always @(posedge s_axis_aclk) begin
    core_reset_edges_fabric = rst_n ? 0 : core_reset_edges_fabric + 1;
    fabric_reset_edges_fabric = s_axis_aresetn ? 0 : fabric_reset_edges_fabric + 1;
    if (checks_enabled) begin
      if ((core_reset_edges_fabric > RESET_GRACE_EDGES || fabric_reset_edges_fabric > RESET_GRACE_EDGES)
          && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b while a reset is asserted", s_axis_tready));
      end
      if (rst_n && s_axis_aresetn && $isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_accepted++;
      accept_vox_cycle = vox_cycle;
      last_progress = $realtime;
    end
  end

  // Stream master
  int   stall_percent = 0;
  int   stall_longest = 1;
  logic master_stop = 1'b0;
  logic master_aborted = 1'b0;
  int   master_next = 0;

  // Sends beats first..last of a case. A reset of the fabric side aborts the
  // packet, and master_stop ends the transfer after the next tlast. Inputs
  // change on the falling edge, because a change at the rising edge is seen on
  // that edge by some simulators and on the next by others.
  task automatic send_beats(input int id, input int first, input int last);
    int          index;
    logic        accepted;
    logic [64:0] beat;
    index = first;
    master_aborted = 1'b0;
    if (!s_axis_aresetn) begin
      wait (s_axis_aresetn);
    end
    @(posedge s_axis_aclk);
    while (index <= last && !master_aborted) begin
      @(negedge s_axis_aclk);

      // Idle gap
      if (stall_percent > 0 && draw(stall_random, 100) < stall_percent) begin
        s_axis_tvalid = 1'b0;
        repeat (1 + draw(stall_random, stall_longest)) begin
          @(posedge s_axis_aclk or negedge s_axis_aresetn);
          if (!s_axis_aresetn) begin
            master_aborted = 1'b1;
            break;
          end
        end
        if (master_aborted) begin
          break;
        end
        @(negedge s_axis_aclk);
      end

      // Beat
      beat = case_beat(id, index);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat[63:0];
      s_axis_tlast = beat[64];
      accepted = 1'b0;
      while (!accepted && !master_aborted) begin
        @(posedge s_axis_aclk or negedge s_axis_aresetn);
        if (!s_axis_aresetn) begin
          s_axis_tvalid = 1'b0;
          master_aborted = 1'b1;
        end else if (s_axis_tready === 1'b1) begin
          accepted = 1'b1;
        end
      end
      if (accepted) begin
        index++;
        if (beat[64] && master_stop) begin
          break;
        end
      end
    end
    if (!master_aborted) begin
      @(negedge s_axis_aclk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    master_next = index;
  endtask

  task automatic send_case(input int id);
    send_beats(id, 0, case_beat_count[id] - 1);
  endtask

  // Expected voxels, as a queue of case segments
  int   segment_case [MAX_SEGMENTS];
  int   segments_queued = 0;
  int   segment_current = 0;
  int   segment_position = 0;
  int   segment_skip_to = 0;
  int   segment_loose = -1;
  int   segment_marker = -1;
  int   segment_first_cycle [MAX_SEGMENTS];
  int   segment_last_cycle [MAX_SEGMENTS];
  int   segment_mismatches [MAX_SEGMENTS];
  int   segment_first_mismatch [MAX_SEGMENTS];
  int   unexpected_voxels = 0;

  // A segment of id SKIP_TO_MARKER drops voxels up to the first volume of one
  // voxel, the marker volume of a recovery after a fabric reset, which is then
  // the first voxel of the next segment, compared without its value.
  localparam int SKIP_TO_MARKER = -1;
  logic skip_fresh = 1'b1;
  int   skipped_voxels = 0;
  real  marker_time = -1.0;

  function automatic int expect_case(input int id);
    int segment;
    segment = segments_queued;
    segment_case[segment] = id;
    segment_first_cycle[segment] = -1;
    segment_last_cycle[segment] = -1;
    segment_mismatches[segment] = 0;
    segment_first_mismatch[segment] = -1;
    segments_queued++;
    return segment;
  endfunction

  // Voxel port
  int   ready_mode = 0;
  int   ready_pattern = 0;
  int   ready_left = 0;
  int   ready_percent = 100;
  logic ready_now;
  logic ready_next = 1'b0;
  logic hold_pending = 1'b0;
  logic [25:0] held_record;
  logic [25:0] seen_record;
  logic [25:0] wanted_record;
  int   steady_from_cycle = -1;
  int   steady_voxels = 0;
  int   steady_idle = 0;
  int   last_idle_cycle = -1;
  int   idle_segment = -1;
  int   closest_idle_gap = -1;

  always @(posedge vox_clk) begin
    vox_cycle++;
    ready_now = vox_ready;
    core_reset_edges_vox = rst_n ? 0 : core_reset_edges_vox + 1;

    // Segments dropped by a reset
    if (segment_current < segment_skip_to) begin
      segment_current = segment_skip_to;
      segment_position = 0;
    end

    if (checks_enabled) begin
      if (core_reset_edges_vox > RESET_GRACE_EDGES && vox_valid !== 1'b0) begin
        fail($sformatf("vox_valid is %b while rst_n is asserted", vox_valid));
      end
      if (rst_n && $isunknown(vox_valid)) begin
        fail("vox_valid is unknown");
      end

      // A voxel offered and not taken stays on the port unchanged
      seen_record = {vox_vol_end, vox_row_end, vox_row_z, vox_row_y, vox_data};
      if (hold_pending && rst_n) begin
        if (vox_valid !== 1'b1) begin
          fail("vox_valid fell before the voxel was taken");
        end else if (seen_record !== held_record) begin
          fail($sformatf("voxel changed from %07h to %07h before it was taken", held_record, seen_record));
        end
      end
      hold_pending = rst_n && vox_valid === 1'b1 && !ready_now;
      held_record = seen_record;

      if (vox_valid === 1'b1 && ready_now) begin
        fill_taken++;
        check_voxel(seen_record);
      end else if (ready_now && segment_current < segments_queued
                   && segment_first_cycle[segment_current] >= 0) begin
        if (idle_segment == segment_current
            && (closest_idle_gap < 0 || vox_cycle - last_idle_cycle < closest_idle_gap)) begin
          closest_idle_gap = vox_cycle - last_idle_cycle;
        end
        idle_segment = segment_current;
        last_idle_cycle = vox_cycle;
        if (steady_from_cycle >= 0 && vox_cycle > steady_from_cycle) begin
          steady_idle++;
        end
      end
    end

    ready_next = next_ready();
  end

  always @(negedge vox_clk) begin
    vox_ready = ready_next;
  end

  // A trial whose volume may or may not start takes its one voxel from here.
  int   optional_case = -1;
  int   optional_voxels = 0;

  function automatic void check_voxel(input logic [25:0] record);
    int   id;
    int   index;
    logic [25:0] mask;
    last_progress = $realtime;
    if (segment_current >= segments_queued && optional_case >= 0) begin
      optional_voxels++;
      if (record !== voxel_records[case_voxel_base[optional_case]]) begin
        fail($sformatf("%s: voxel %07h, expected %07h", case_name[optional_case], record,
                       voxel_records[case_voxel_base[optional_case]]));
      end
      return;
    end
    if (segment_current >= segments_queued) begin
      unexpected_voxels++;
      if (unexpected_voxels <= REPORT_LIMIT) begin
        fail($sformatf("unexpected voxel %07h", record));
      end else begin
        failures++;
      end
      return;
    end
    if ($isunknown(record)) begin
      fail($sformatf("voxel %0d of the segment has unknown bits (%07h)", segment_position, record));
    end

    if (segment_case[segment_current] == SKIP_TO_MARKER) begin
      if (!(skip_fresh && record[25])) begin
        skip_fresh = record[25];
        skipped_voxels++;
        return;
      end
      segment_current++;
      segment_position = 0;
      segment_marker = segment_current;
      marker_time = $realtime;
      if (segment_current >= segments_queued) begin
        fail("a marker volume without a segment behind it");
        return;
      end
    end

    id = segment_case[segment_current];
    index = segment_position;
    wanted_record = voxel_records[case_voxel_base[id] + index];
    mask = (segment_current == segment_loose || (segment_current == segment_marker && index == 0))
           ? 26'h3FF_FF00 : 26'h3FF_FFFF;
    if (((record ^ wanted_record) & mask) != 0) begin
      if (segment_mismatches[segment_current] == 0) begin
        segment_first_mismatch[segment_current] = index;
      end
      segment_mismatches[segment_current]++;
      if (segment_mismatches[segment_current] <= REPORT_LIMIT) begin
        fail($sformatf("%s voxel %0d: got value %0d y %0d z %0d row_end %b vol_end %b, expected value %0d y %0d z %0d row_end %b vol_end %b",
                       case_name[id], index,
                       record[7:0], record[15:8], record[23:16], record[24], record[25],
                       wanted_record[7:0], wanted_record[15:8], wanted_record[23:16],
                       wanted_record[24], wanted_record[25]));
      end else begin
        failures++;
      end
    end

    if (segment_first_cycle[segment_current] < 0) begin
      segment_first_cycle[segment_current] = vox_cycle;
    end
    segment_last_cycle[segment_current] = vox_cycle;
    if (steady_from_cycle >= 0 && vox_cycle > steady_from_cycle) begin
      steady_voxels++;
    end
    segment_position++;
    if (segment_position == case_voxel_count[id]) begin
      segment_current++;
      segment_position = 0;
    end
  endfunction

  // Port fill pattern: FILL_BURST voxels taken, then vox_ready low for
  // FILL_HOLD cycles, which fills the output FIFO. A burst one longer than the
  // register file moves the stall by one entry each time.
  localparam int FILL_BURST = 47;
  localparam int FILL_HOLD = 64;
  localparam int FILL_STALLS = 46;

  int fill_taken = 0;
  int fill_left = 0;
  int fill_stalls = 0;

  // vox_ready patterns: 0 high, 1 a random mix of rates and bursts, 2 low,
  // 3 port fill
  function automatic logic next_ready();
    if (ready_mode == 0) begin
      return 1'b1;
    end
    if (ready_mode == 2) begin
      return 1'b0;
    end
    if (ready_mode == 3) begin
      if (fill_left > 0) begin
        fill_left--;
        return 1'b0;
      end
      if (fill_taken >= FILL_BURST && fill_stalls < FILL_STALLS) begin
        fill_taken = 0;
        fill_stalls++;
        fill_left = FILL_HOLD - 1;
        return 1'b0;
      end
      return 1'b1;
    end
    if (ready_left == 0) begin
      ready_pattern = draw(ready_random, 6);
      ready_left = 64 + draw(ready_random, 512);
      ready_percent = 10 + draw(ready_random, 85);
    end
    ready_left--;
    case (ready_pattern)
      0: return draw(ready_random, 100) < ready_percent;
      1: return 1'b1;
      2: return (ready_left % 2) == 0;
      3: return (ready_left % 64) < 8;
      4: return (ready_left / 40) % 2 == 0;
      default: return draw(ready_random, 100) < 50;
    endcase
  endfunction

  // PLL lock monitor
  logic lock_seen = 1'b0;
  int   lock_rises = 0;
  int   lock_falls = 0;

  always @(posedge ref_clk) begin
    if (checks_enabled && rst_n) begin
      if ($isunknown(pll_locked)) begin
        fail("pll_locked is unknown");
      end
      if ($isunknown(status_error)) begin
        fail("status_error is unknown");
      end
      if (pll_bypass && pll_locked !== 1'b0) begin
        fail("pll_locked rose with pll_bypass strapped high");
      end
    end
    if (checks_enabled && pll_locked === 1'b1 && !lock_seen) begin
      lock_rises++;
    end
    if (checks_enabled && pll_locked !== 1'b1 && lock_seen) begin
      lock_falls++;
    end
    lock_seen = pll_locked === 1'b1;
  end

  // Core clock after rst_n
  // The PLL control cannot move the switch until lock has been seen for 16
  // ref_clk cycles, so for that long after rst_n rises every vox_clk edge must
  // be a ref_clk edge. The short wait lets the ref_clk process of the same
  // instant record its edge first.
  localparam int REFERENCE_CYCLES_AFTER_RESET = 16;

  real last_ref_edge = -1.0;
  real vox_edge;
  int  reference_cycles_left = 0;

  always @(posedge rst_n) begin
    reference_cycles_left = REFERENCE_CYCLES_AFTER_RESET;
  end

  always @(posedge ref_clk) begin
    last_ref_edge = $realtime;
    if (reference_cycles_left > 0) begin
      reference_cycles_left--;
    end
  end

  always @(posedge vox_clk) begin
    if (reference_cycles_left > 0 && rst_n) begin
      vox_edge = $realtime;
      #0.1;
      if (vox_edge - last_ref_edge > 0.001) begin
        fail($sformatf("vox_clk rose at %0.3f ns, %0.3f ns after the last ref_clk edge, within %0d ref_clk cycles of rst_n rising",
                       vox_edge, vox_edge - last_ref_edge, REFERENCE_CYCLES_AFTER_RESET));
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime - last_progress > PROGRESS_LIMIT_NS) begin
        fail($sformatf("no beat or voxel for %0.0f ns (%0d beats accepted, segment %0d of %0d at voxel %0d)",
                       $realtime - last_progress, beats_accepted, segment_current, segments_queued,
                       segment_position));
        finish_run();
      end
      if ($realtime > RUN_LIMIT_NS) begin
        fail("run time limit");
        finish_run();
      end
    end
  end

  // Resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    s_axis_aresetn = 1'b0;
    #(16.0 * ref_period + 1.3);
    rst_n = 1'b1;
    @(negedge s_axis_aclk);
    s_axis_aresetn = 1'b1;
    @(posedge s_axis_aclk);
    checks_enabled = 1'b1;
    last_progress = $realtime;
  endtask

  // The PLL control restarts with the core, so pll_locked must be low when rst_n ends.
  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    if (pll_locked !== 1'b0) begin
      fail("pll_locked still high at the end of rst_n");
    end
    segment_skip_to = segments_queued;
    rst_n = 1'b1;
    last_progress = $realtime;
  endtask

  task automatic fabric_reset(input real length);
    s_axis_aresetn = 1'b0;
    #(length);
    s_axis_aresetn = 1'b1;
    last_progress = $realtime;
  endtask

  task automatic both_resets(input real length);
    rst_n = 1'b0;
    s_axis_aresetn = 1'b0;
    #(length);
    if (pll_locked !== 1'b0) begin
      fail("pll_locked still high at the end of rst_n");
    end
    segment_skip_to = segments_queued;
    rst_n = 1'b1;
    s_axis_aresetn = 1'b1;
    last_progress = $realtime;
  endtask

  // Waits
  task automatic wait_voxels();
    wait (segment_current >= segments_queued);
  endtask

  task automatic wait_lock();
    real start;
    start = $realtime;
    while (pll_locked !== 1'b1 && $realtime - start < LOCK_LIMIT_NS) begin
      @(posedge ref_clk);
    end
    if (pll_locked !== 1'b1) begin
      fail("pll_locked did not rise");
    end
    last_progress = $realtime;
  endtask

  // No voxel may follow the last expected one, and status_error must match.
  task automatic drain(input int expected_error, input string label, input real length = DRAIN_NS);
    #(length);
    if (expected_error >= 0 && status_error !== expected_error[0]) begin
      fail($sformatf("%s: status_error is %b, expected %b", label, status_error, expected_error));
    end
  endtask

  task automatic report_segment(input int segment);
    int id;
    id = segment_case[segment];
    if (segment_mismatches[segment] > 0) begin
      fail($sformatf("%s: %0d of %0d voxels differ, the first at index %0d", case_name[id],
                     segment_mismatches[segment], case_voxel_count[id], segment_first_mismatch[segment]),
           1'b1);
    end
  endtask

  // Period of vox_clk over the next 8 cycles
  task automatic check_vox_period(input real expected, input string label);
    real start;
    real vox_period;
    @(posedge vox_clk);
    start = $realtime;
    repeat (8) @(posedge vox_clk);
    vox_period = ($realtime - start) / 8.0;
    $display("%s: vox_clk period %0.4f ns, expected %0.4f ns", label, vox_period, expected);
    if (vox_period < 0.99 * expected || vox_period > 1.01 * expected) begin
      fail($sformatf("%s: vox_clk period %0.4f ns, expected %0.4f ns", label, vox_period, expected));
    end
  endtask

  // One case from a clean start, with the stalls and vox_ready pattern set
  task automatic run_case(input int id);
    int segment;
    segment = expect_case(id);
    send_case(id);
    wait_voxels();
    drain(int'(case_error[id]), case_name[id]);
    report_segment(segment);
  endtask

  // Runs
  int workload_id;
  int restart_id;

  task automatic run_workload();
    int   segment;
    real  figure;
    int   cycles;
    load_case("workload", workload_id);
    segment = expect_case(workload_id);
    ready_mode = 0;
    send_case(workload_id);
    wait_voxels();
    drain(int'(case_error[workload_id]), "workload");
    report_segment(segment);

    cycles = segment_last_cycle[segment] - segment_first_cycle[segment] + 1;
    figure = real'(case_voxel_count[workload_id]) / real'(cycles);
    $display("workload: %0d voxels in %0d vox_clk cycles", case_voxel_count[workload_id], cycles);
    $display("FIGURE voxels_per_cycle %0.6f", figure);
    if (figure < THROUGHPUT_TARGET) begin
      fail($sformatf("voxels_per_cycle %0.6f is below %0.4f", figure, THROUGHPUT_TARGET));
    end

    // The ring stays ahead of the workload after its first voxel, so every
    // port cycle without a voxel is a write slot.
    $display("workload: the closest idle cycles are %0d vox_clk cycles apart", closest_idle_gap);
    if (closest_idle_gap >= 0 && closest_idle_gap < SLOT_SPACING) begin
      fail($sformatf("workload: two idle cycles %0d cycles apart, write slots must be %0d apart",
                     closest_idle_gap, SLOT_SPACING));
    end

    if (pll_locked !== 1'b1) begin
      fail("pll_locked is low at the end of the workload");
    end
    check_vox_period(ref_period / 9.0, "workload");
  endtask

  task automatic run_steady();
    int id;
    int segment;
    int cycles;
    load_case("steady", id);
    segment = expect_case(id);
    ready_mode = 0;
    send_case(id);
    steady_from_cycle = accept_vox_cycle + STEADY_SETTLE_CYCLES;
    wait_voxels();
    drain(int'(case_error[id]), "steady");
    report_segment(segment);

    cycles = segment_last_cycle[segment] - steady_from_cycle;
    $display("steady: stream accepted at vox_clk cycle %0d, voxels from cycle %0d to %0d",
             accept_vox_cycle, segment_first_cycle[segment], segment_last_cycle[segment]);
    $display("steady: %0d voxels and %0d idle cycles after cycle %0d, the last idle cycle %0d",
             steady_voxels, steady_idle, steady_from_cycle, last_idle_cycle);
    if (cycles < STEADY_MIN_CYCLES) begin
      fail($sformatf("steady: only %0d cycles after the settle time, at least %0d needed",
                     cycles, STEADY_MIN_CYCLES));
    end else begin
      $display("FIGURE steady_voxels_per_cycle %0.6f", real'(steady_voxels) / real'(cycles));
      if (steady_idle != 0 || steady_voxels != cycles) begin
        fail($sformatf("steady: %0d voxels in %0d cycles after the settle time", steady_voxels, cycles));
      end
    end
  endtask

  task automatic run_backpressure();
    int id;
    load_case("config", id);
    ready_mode = 1;
    stall_percent = 5;
    stall_longest = 8;
    run_case(id);
  endtask

  // fb_div 8 in the case's PLL settings packet, with ref_div and out_div 0,
  // which count as one
  task automatic run_config();
    int   id;
    int   segment;
    int   falls;
    load_case("config", id);
    segment = expect_case(id);
    ready_mode = 0;
    send_case(id);
    wait_voxels();
    drain(int'(case_error[id]), "config");
    report_segment(segment);
    if (lock_rises < 1 || lock_falls < 1) begin
      fail($sformatf("config: pll_locked rose %0d and fell %0d times, a drop and a return expected",
                     lock_rises, lock_falls));
    end
    wait_lock();
    if (lock_rises < 2) begin
      fail("config: pll_locked did not return after the PLL settings");
    end
    check_vox_period(ref_period / 8.0, "config");

    // The settings apply once, so the next volume start keeps the PLL locked.
    // status_error stays set from the config case.
    load_case("restart", restart_id);
    falls = lock_falls;
    segment = expect_case(restart_id);
    send_case(restart_id);
    wait_voxels();
    drain(1, "config, next volume");
    report_segment(segment);
    if (lock_falls != falls) begin
      fail("config: pll_locked fell at a volume start with no PLL settings pending");
    end
    check_vox_period(ref_period / 8.0, "config, next volume");
  endtask

  task automatic run_single(input string name);
    int id;
    load_case(name, id);
    ready_mode = 0;
    run_case(id);
  endtask

  // Stalls that fill the output FIFO with its write pointer at every entry in turn
  task automatic run_port_fill();
    int id;
    load_case("port_fill", id);
    ready_mode = 3;
    fill_taken = 0;
    fill_stalls = 0;
    run_case(id);
    if (fill_stalls < FILL_STALLS) begin
      fail($sformatf("port_fill: only %0d stalls", fill_stalls));
    end
  endtask

  task automatic run_bypass();
    load_case("restart", restart_id);
    ready_mode = 0;
    run_case(restart_id);
    if (lock_rises != 0) begin
      fail("bypass: pll_locked rose");
    end
    check_vox_period(ref_period, "bypass");
  endtask

  // rst_n in mid-traffic, then with a header waiting on the port
  task automatic run_reset_core();
    int   target;
    real  offset;
    int   first_segment;
    int   segment;
    load_case("workload", workload_id);
    load_case("restart", restart_id);
    ready_mode = 0;

    // Inside plane 3 or 4, while voxels of the first cell leave
    target = plane_header(workload_id, 3);
    if (target < 0) begin
      fail("reset_core: workload plane 3 not found");
      finish_run();
    end
    target += 2 + draw(main_random, 2040);
    while (case_beat(workload_id, target - 1)[64] || case_beat(workload_id, target)[64]) begin
      target++;
    end
    offset = random_ns(4000);
    first_segment = expect_case(workload_id);
    fork
      send_case(workload_id);
      begin
        wait (beats_accepted >= target);
        #(offset);
        master_stop = 1'b1;
        $display("reset_core: rst_n after beat %0d of the workload, with %0d voxels out", target,
                 segment_position);
        core_reset(8.0 * ref_period);
      end
    join
    master_stop = 1'b0;
    report_segment(first_segment);
    if (master_next >= case_beat_count[workload_id]) begin
      fail("reset_core: the workload ended before the reset");
    end

    // The rest of the cut packet is dropped, and whether that is flagged is left open.
    segment = expect_case(restart_id);
    send_case(restart_id);
    wait_voxels();
    drain(-1, "restart after rst_n in a packet");
    report_segment(segment);
    wait_lock();

    // Header offered through the reset, so it is taken in the first cycle after
    #(random_ns(4000));
    fork
      begin
        #(1.0 + random_ns(20000));
        send_case(restart_id);
      end
      begin
        core_reset(8.0 * ref_period + real'(draw(main_random, 20)));
        segment = expect_case(restart_id);
      end
    join
    wait_voxels();
    drain(0, "restart with its header offered through rst_n");
    report_segment(segment);
    wait_lock();
  endtask

  // s_axis_aresetn inside a plane packet of the steady case. Its volume must
  // still end with the right voxel count and markers, but which planes go
  // missing depends on the input FIFO, so voxel values after the reset are not
  // compared.
  task automatic run_reset_fabric();
    int   id;
    int   plane;
    int   header;
    int   target;
    int   resume;
    real  offset;
    int   first_segment;
    int   segment;
    int   falls;
    load_case("steady", id);
    load_case("restart", restart_id);
    ready_mode = 0;

    // Plane E-1 must arrive whole, or the restart kernels fall inside the volume.
    plane = 1 + draw(main_random, 2);
    header = plane_header(id, plane);
    resume = plane_header(id, plane + 1);
    if (header < 0 || resume < 0) begin
      fail("reset_fabric: planes of the steady case not found");
      finish_run();
    end
    target = header + 2 + draw(main_random, 1000);
    offset = random_ns(4000);
    first_segment = expect_case(id);
    fork
      send_case(id);
      begin
        wait (beats_accepted >= target);
        #(offset);
        $display("reset_fabric: s_axis_aresetn at beat %0d of plane %0d, with %0d voxels out",
                 target - header, plane, segment_position);
        if (status_error !== 1'b0) begin
          fail("reset_fabric: status_error set before the reset");
        end
        falls = lock_falls;
        segment_loose = first_segment;
        fabric_reset(8.0 * ref_period + real'(draw(main_random, 40)));
      end
    join
    if (!master_aborted) begin
      fail("reset_fabric: the stream was not cut");
    end

    // Remaining planes from the next header, offered in the first cycle after the reset
    send_beats(id, resume, case_beat_count[id] - 1);
    segment = expect_case(restart_id);
    send_case(restart_id);
    wait_voxels();
    drain(1, "restart after s_axis_aresetn");
    report_segment(first_segment);
    report_segment(segment);
    if (lock_falls != falls) begin
      fail("reset_fabric: pll_locked fell");
    end
  endtask

  // Both resets at their minimum length, alone and together, swept over the
  // first transfer of a stream through the input FIFO
  task automatic run_reset_min();
    int   kind;
    int   step;
    int   start;
    real  offset;
    real  length;
    int   segment;
    string label;
    load_case("restart", restart_id);
    ready_mode = 0;
    length = 8.0 * ref_period;

    for (int trial = 0; trial < 12; trial++) begin
      kind = trial % 3;
      step = trial / 3;
      offset = 1.1 * step + 0.37 * kind + random_ns(200);
      label = $sformatf("reset_min trial %0d, %s %0.3f ns after the first beat", trial,
                        (kind == 0) ? "rst_n" : (kind == 1) ? "s_axis_aresetn" : "both resets", offset);
      wait_lock();
      #(random_ns(8000));
      start = beats_accepted;
      fork
        send_case(restart_id);
        begin
          wait (beats_accepted > start);
          #(offset);
          case (kind)
            0: begin
              master_stop = 1'b1;
              core_reset(length);
            end
            1: fabric_reset(length);
            default: both_resets(length);
          endcase
        end
      join
      master_stop = 1'b0;

      // Only both resets together leave no cut packet behind
      segment = expect_case(restart_id);
      send_case(restart_id);
      wait_voxels();
      drain((kind == 2) ? 0 : -1, label);
      report_segment(segment);
    end
  endtask

  // Stalls on both ports: steady and restart for even seeds, malformed for odd ones
  task automatic run_soak();
    int ids [2];
    int count;
    if (seed % 2 == 0) begin
      load_case("steady", ids[0]);
      load_case("restart", ids[1]);
      count = 2;
    end else begin
      load_case("malformed", ids[0]);
      count = 1;
    end
    ready_mode = 1;
    stall_percent = 10;
    stall_longest = 8;
    for (int index = 0; index < count; index++) begin
      both_resets(8.0 * ref_period + random_ns(50000));
      run_case(ids[index]);
    end
  endtask

  // Status packets
  localparam real STATUS_WAIT_NS = 4000.0;
  localparam real STATUS_SETTLE_NS = 200.0;
  localparam int  SWEEP_TRIALS = 22;

  // Packet number n of a case starts at this beat, and one past the last
  // packet gives the beat count.
  function automatic int packet_beat(input int id, input int number);
    int count;
    count = 0;
    if (number == 0) begin
      return 0;
    end
    for (int index = 0; index < case_beat_count[id]; index++) begin
      if (case_beat(id, index)[64]) begin
        count++;
        if (count == number) begin
          return index + 1;
        end
      end
    end
    return case_beat_count[id];
  endfunction

  task automatic send_packets(input int id, input int first, input int last);
    send_beats(id, packet_beat(id, first), packet_beat(id, last + 1) - 1);
  endtask

  task automatic wait_error(input logic expected, input string label);
    real start;
    start = $realtime;
    while (status_error !== expected && $realtime - start < STATUS_WAIT_NS) begin
      @(posedge s_axis_aclk);
    end
    if (status_error !== expected) begin
      fail($sformatf("%s: status_error is %b after %0.0f ns, expected %b", label, status_error,
                     STATUS_WAIT_NS, expected));
    end
  endtask

  // Sends a case in steps, each up to a packet number, and checks status_error
  // after each step. The last step ends the case.
  task automatic run_status_steps(input string name, input int last_packets[$], input int errors[$]);
    int id;
    int segment;
    int first;
    load_case(name, id);
    ready_mode = 0;
    segment = expect_case(id);
    first = 0;
    foreach (last_packets[step]) begin
      send_packets(id, first, last_packets[step]);
      if (step == last_packets.size() - 1) begin
        wait_voxels();
      end
      drain(errors[step], $sformatf("%s: packets %0d to %0d", name, first, last_packets[step]),
            STATUS_SETTLE_NS);
      first = last_packets[step] + 1;
    end
    if (packet_beat(id, first) != case_beat_count[id]) begin
      fail($sformatf("%s: the steps end at packet %0d, before the end of the case", name, first));
    end
    drain(int'(case_error[id]), name);
    report_segment(segment);
  endtask

  // A clear in mid-volume. vox_ready is held low until the clear has been
  // seen, so that voxels of the volume are in flight when it is taken.
  task automatic run_status_volume();
    int id;
    int segment;
    load_case("status_volume", id);
    ready_mode = 2;
    segment = expect_case(id);

    // Planes 0 to 2 and plane 1 again, which is dropped
    send_packets(id, 0, 7);
    wait_error(1'b1, "status_volume: repeated plane");
    if (vox_valid !== 1'b1) begin
      fail("status_volume: no voxel waits at the port before the status packet");
    end
    send_packets(id, 8, 8);
    wait_error(1'b0, "status_volume: status packet in the volume");
    $display("status_volume: status_error cleared with vox_valid %b, %0d voxels out", vox_valid,
             segment_position);
    if (vox_valid !== 1'b1 || segment_position != 0) begin
      fail("status_volume: the voxels were not held in flight over the clear");
    end

    // Further status packets in the volume, between volumes and among kernels
    ready_mode = 1;
    send_packets(id, 9, 29);
    wait_voxels();
    drain(int'(case_error[id]), "status_volume");
    report_segment(segment);
  endtask

  // Acceptance time of the first packet end after the watch is armed
  logic watch_armed = 1'b0;
  real  watched_time = -1.0;

  always @(posedge s_axis_aclk) begin
    if (watch_armed && s_axis_tvalid && s_axis_tlast && s_axis_tready === 1'b1) begin
      watched_time = $realtime;
      watch_armed = 1'b0;
    end
  end

  // Edges of status_error
  int  error_rises = 0;
  int  error_falls = 0;
  real error_rise_time = -1.0;
  real error_fall_time = -1.0;

  always @(posedge status_error) begin
    error_rises++;
    error_rise_time = $realtime;
  end

  always @(negedge status_error) begin
    error_falls++;
    error_fall_time = $realtime;
  end

  function automatic string error_edges(input int rises, input int falls, input real reset_time);
    if (rises == 0 && falls == 0) begin
      return $sformatf("status_error did not change and is %b at the end", status_error);
    end
    if (rises == 1 && falls == 1) begin
      return $sformatf("status_error rose %0.3f ns after s_axis_aresetn fell, fell %0.3f ns after that and is %b at the end",
                       error_rise_time - reset_time, error_fall_time - error_rise_time, status_error);
    end
    return $sformatf("status_error rose %0d times and fell %0d times and is %b at the end", rises,
                     falls, status_error);
  endfunction

  // s_axis_aresetn swept in steps of about one fabric cycle over the end of a
  // plane packet and the status packet behind it, then a status packet as the
  // first packet after the reset. Every trial starts with status_error clear,
  // so that the error of a cut shows as a rise at the port. A cut must raise
  // the bit while s_axis_aresetn is low and the status packet after the reset
  // must then clear it. A plane whose last beat never entered the FIFO is
  // surely cut, and one whose last beat was accepted STATUS_SETTLE_NS before
  // the reset has surely been read whole, which must leave the bit alone.
  // Between the two either outcome is allowed, but nothing else. The run is
  // named for the set-over-clear rule, which it cannot reach, because the cut
  // is raised before any packet after the reset is taken.
  task automatic run_status_same_cycle();
    int    id;
    int    trigger;
    int    start;
    int    segment;
    int    rises;
    int    falls;
    real   offset;
    real   reset_time;
    real   reset_end;
    logic  cut;
    logic  settled;
    logic  raised;
    logic  untouched;
    string outcome;
    string edges;
    int    cut_trials;
    int    settled_trials;
    int    open_cut;
    int    open_whole;
    real   rise_first;
    real   rise_last;
    string rises_seen;
    load_case("status_sweep", id);
    ready_mode = 0;
    trigger = packet_beat(id, 4) - packet_beat(id, 3) - 8;
    cut_trials = 0;
    settled_trials = 0;
    open_cut = 0;
    open_whole = 0;
    rise_first = -1.0;
    rise_last = -1.0;
    send_packets(id, 0, 2);

    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      if (trial < SWEEP_TRIALS - 2) begin
        offset = 0.2 + real'(trial) + random_ns(600);
      end else begin
        offset = 300.0 * real'(trial - SWEEP_TRIALS + 3);
      end
      send_packets(id, 4, 4);
      wait_error(1'b0, $sformatf("status_same_cycle trial %0d: before the plane", trial));

      // Plane and status packet, with the reset over their end
      segment = expect_case(id);
      start = beats_accepted;
      rises = error_rises;
      falls = error_falls;
      watched_time = -1.0;
      watch_armed = 1'b1;
      fork
        send_packets(id, 3, 4);
        begin
          wait (beats_accepted >= start + trigger);
          #(offset);
          reset_time = $realtime;
          fabric_reset(8.0 * ref_period);
          reset_end = $realtime;
        end
      join
      watch_armed = 1'b0;

      // Status packet after the reset
      send_packets(id, 4, 4);
      wait_voxels();
      #(STATUS_SETTLE_NS);
      report_segment(segment);

      rises = error_rises - rises;
      falls = error_falls - falls;
      cut = watched_time < 0.0;
      settled = !cut && reset_time - watched_time >= STATUS_SETTLE_NS;
      raised = rises == 1 && falls == 1 && status_error === 1'b0
               && error_rise_time > reset_time && error_rise_time < reset_end
               && error_fall_time > error_rise_time;
      untouched = rises == 0 && falls == 0 && status_error === 1'b0;
      edges = error_edges(rises, falls, reset_time);
      if (cut) begin
        outcome = "plane cut";
      end else begin
        outcome = $sformatf("%0.3f ns after the plane's last beat", reset_time - watched_time);
      end
      $display("status_same_cycle trial %0d: s_axis_aresetn %0.3f ns after beat %0d, %s, %s", trial,
               offset, trigger, outcome, edges);

      if (raised) begin
        if (rise_first < 0.0 || error_rise_time - reset_time < rise_first) begin
          rise_first = error_rise_time - reset_time;
        end
        if (error_rise_time - reset_time > rise_last) begin
          rise_last = error_rise_time - reset_time;
        end
      end
      if (cut) begin
        cut_trials++;
        if (!raised) begin
          fail($sformatf("status_same_cycle trial %0d: the plane was cut and %s, expected a rise while s_axis_aresetn is low and a fall to 0 after it",
                         trial, edges));
        end
      end else if (settled) begin
        settled_trials++;
        if (!untouched) begin
          fail($sformatf("status_same_cycle trial %0d: the plane was read whole and %s, expected no change",
                         trial, edges));
        end
      end else if (raised) begin
        open_cut++;
      end else if (untouched) begin
        open_whole++;
      end else begin
        fail($sformatf("status_same_cycle trial %0d: %s, which is neither a cut nor a whole plane", trial,
                       edges));
      end
    end
    if (rise_first < 0.0) begin
      rises_seen = "no error rose";
    end else begin
      rises_seen = $sformatf("errors rose %0.3f to %0.3f ns after s_axis_aresetn fell", rise_first,
                             rise_last);
    end
    $display("status_same_cycle: %0d trials cut, %0d read whole, %0d in between (%0d cut, %0d whole), %s",
             cut_trials, settled_trials, open_cut + open_whole, open_cut, open_whole, rises_seen);
    if (cut_trials == 0 || settled_trials == 0) begin
      fail("status_same_cycle: the sweep missed the cut or the whole plane");
    end
  endtask

  // A status packet offered through each reset, so that it is the first
  // packet after it, with status_error set by the packet ahead of it
  task automatic run_status_reset();
    int    id;
    int    segment;
    real   length;
    string label;
    load_case("status_reset", id);
    ready_mode = 0;
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: label = "status_reset after rst_n";
        1: label = "status_reset after s_axis_aresetn";
        default: label = "status_reset after both resets";
      endcase
      length = 8.0 * ref_period + real'(draw(main_random, 20));
      wait_lock();
      send_packets(id, 0, 0);
      wait_error(1'b1, {label, ": error packet"});
      #(random_ns(4000));
      fork
        begin
          #(1.0 + random_ns(20000));
          send_packets(id, 1, 1);
        end
        begin
          case (kind)
            0: core_reset(length);
            1: fabric_reset(length);
            default: both_resets(length);
          endcase

          // Of the two resets only rst_n clears status_error.
          if (status_error !== ((kind == 1) ? 1'b1 : 1'b0)) begin
            fail($sformatf("%s: status_error is %b at the end of the reset", label, status_error));
          end
        end
      join
      drain(0, label);

      // Kernels, geometry and a volume, exact
      segment = expect_case(id);
      send_packets(id, 2, 8);
      wait_voxels();
      drain(int'(case_error[id]), label);
      report_segment(segment);
    end
  endtask

  // s_axis_aresetn swept over a status packet and the plane header behind
  // it, with status_error set by the packet ahead. Packets still in the input
  // FIFO are lost without an error, so a trial may end only in one of three
  // ways: nothing reached the parser (the bit stays set), the status packet
  // did and the plane was lost (the bit falls and no voxel leaves), or the
  // plane header did too and the plane was cut (the bit falls, rises again
  // and the one-voxel volume leaves).
  localparam int LOST_TRIALS = 12;

  task automatic run_status_lost();
    int    id;
    int    start;
    int    rises;
    int    falls;
    int    voxels;
    int    taken;
    real   offset;
    real   fall_time;
    real   rise_time;
    string outcome;
    int    kept;
    int    lost;
    int    lost_in_fifo;
    int    cut;
    int    most_taken;
    load_case("status_lost", id);
    ready_mode = 0;
    kept = 0;
    lost = 0;
    lost_in_fifo = 0;
    cut = 0;
    most_taken = 0;
    send_packets(id, 0, 2);

    for (int trial = 0; trial < LOST_TRIALS; trial++) begin
      offset = 1.5 + 0.25 * real'(trial) + random_ns(100);
      send_packets(id, 3, 3);
      wait_error(1'b1, $sformatf("status_lost trial %0d: error packet", trial));

      start = beats_accepted;
      rises = error_rises;
      falls = error_falls;
      voxels = optional_voxels;
      optional_case = id;
      fork
        send_packets(id, 4, 5);
        begin
          wait (beats_accepted >= start + 1);
          #(offset);
          taken = beats_accepted - start;
          fabric_reset(8.0 * ref_period);
        end
      join
      #(STATUS_SETTLE_NS);

      rises = error_rises - rises;
      falls = error_falls - falls;
      voxels = optional_voxels - voxels;
      fall_time = error_fall_time;
      rise_time = error_rise_time;
      if (rises == 0 && falls == 0 && voxels == 0 && status_error === 1'b1) begin
        outcome = "nothing reached the parser";
        kept++;
      end else if (rises == 0 && falls == 1 && voxels == 0 && status_error === 1'b0) begin
        outcome = "the status packet cleared the bit and the plane was lost";
        lost++;
        if (taken >= 2) begin
          lost_in_fifo++;
          most_taken = (taken > most_taken) ? taken : most_taken;
        end
      end else if (rises == 1 && falls == 1 && voxels == 1 && status_error === 1'b1
                   && rise_time > fall_time && taken >= 2) begin
        outcome = "the status packet cleared the bit and the plane was cut";
        cut++;
      end else begin
        outcome = "not a permitted outcome";
        fail($sformatf("status_lost trial %0d: s_axis_aresetn %0.3f ns after the status packet, %0d beats taken, status_error rose %0d and fell %0d times, %0d voxels",
                       trial, offset, taken, rises, falls, voxels));
      end
      $display("status_lost trial %0d: s_axis_aresetn %0.3f ns after the status packet, %0d beats taken, %s",
               trial, offset, taken, outcome);

      // Status packet as the first packet after the reset
      send_packets(id, 6, 6);
      wait_error(1'b0, $sformatf("status_lost trial %0d: status packet after the reset", trial));
      optional_case = -1;
    end
    $display("status_lost: %0d trials kept the bit, %0d lost the plane (%0d with its header and up to %0d data beats taken at the port), %0d cut it",
             kept, lost, lost_in_fifo, most_taken - 2, cut);
    if (lost_in_fifo == 0) begin
      fail("status_lost: no trial lost a plane whose header was in the input FIFO");
    end
  endtask

  // Plane 0 of the next volume waits for its ring slot behind a volume whose
  // voxels are held at the port, when s_axis_aresetn cuts it. Its error must
  // wait until the slot frees, and must still come before the status packet
  // sent after the reset is taken.
  localparam real SLOT_HOLD_NS = 1000.0;

  task automatic run_status_slot();
    int  id;
    int  segment;
    int  rises;
    int  falls;
    real release_time;
    load_case("status_slot", id);
    ready_mode = 2;
    segment = expect_case(id);
    send_packets(id, 0, 6);
    send_beats(id, packet_beat(id, 7), packet_beat(id, 8) - 2);
    #(STATUS_SETTLE_NS);
    if (status_error !== 1'b0 || vox_valid !== 1'b1) begin
      fail($sformatf("status_slot: status_error %b and vox_valid %b before the reset, expected 0 and 1",
                     status_error, vox_valid));
    end

    rises = error_rises;
    falls = error_falls;
    fabric_reset(8.0 * ref_period);
    fork
      send_packets(id, 8, 10);
      begin
        #(SLOT_HOLD_NS);
        if (s_axis_tready !== 1'b0) begin
          fail("status_slot: the stream was not held behind the cut plane");
        end
        if (error_rises != rises) begin
          fail("status_slot: status_error rose while the cut plane still waited for its slot");
        end
        release_time = $realtime;
        ready_mode = 0;
      end
    join
    wait_voxels();
    drain(int'(case_error[id]), "status_slot");
    report_segment(segment);

    rises = error_rises - rises;
    falls = error_falls - falls;
    $display("status_slot: status_error rose %0d and fell %0d times, the last rise %0.3f ns and fall %0.3f ns after vox_ready was released",
             rises, falls, error_rise_time - release_time, error_fall_time - release_time);
    if (rises != 1 || falls != 1 || error_rise_time < release_time || error_fall_time < error_rise_time) begin
      fail("status_slot: expected one rise after vox_ready was released, then one fall");
    end
  endtask

  // Recovery after a fabric reset (specification, Status). The core runs on
  // ref_clk, so the input FIFO is full. The port takes the case's sent beats,
  // and s_axis_aresetn falls right after the last of them, cutting the packet
  // that the parser holds. The host then sends the recovery: the marker
  // volume, the kernels and geometry, and every packet from the restart
  // point on. The volumes started before the restart point must come out
  // exactly, then first copies are dropped up to the marker volume's voxel,
  // and every voxel after it must be exact. status_error must have risen
  // before the marker voxel left the port and stay set to the end.
  task automatic run_recovery(input string name);
    int  sent_id;
    int  resent_id;
    int  before_segment;
    int  skip_segment;
    int  after_segment;
    int  target;
    int  rises;
    int  falls;
    real reset_time;
    load_case({name, "_sent"}, sent_id);
    load_case({name, "_resent"}, resent_id);
    ready_mode = 0;
    before_segment = expect_case(sent_id);
    skip_segment = expect_case(0);
    segment_case[skip_segment] = SKIP_TO_MARKER;
    skip_fresh = 1'b1;
    skipped_voxels = 0;
    marker_time = -1.0;
    after_segment = expect_case(resent_id);

    target = beats_accepted + case_beat_count[sent_id];
    send_beats(sent_id, 0, case_beat_count[sent_id] - 1);
    if (beats_accepted != target) begin
      fail($sformatf("%s: %0d beats taken before the reset, expected %0d", name,
                     beats_accepted - target + case_beat_count[sent_id], case_beat_count[sent_id]));
    end
    if (status_error !== 1'b0) begin
      fail($sformatf("%s: status_error set before the reset", name));
    end
    rises = error_rises;
    falls = error_falls;
    reset_time = $realtime;
    fabric_reset(8.0 * ref_period);
    send_case(resent_id);
    wait_voxels();
    drain(1, name);
    report_segment(before_segment);
    report_segment(after_segment);

    $display("%s: %0d voxels of first copies dropped, marker voxel %0.3f ns after s_axis_aresetn fell, status_error rose %0d and fell %0d times, the last rise %0.3f ns after it fell",
             name, skipped_voxels, marker_time - reset_time, error_rises - rises, error_falls - falls,
             error_rise_time - reset_time);
    if (marker_time < 0.0) begin
      fail($sformatf("%s: no marker volume left the port", name));
    end
    if (error_rises - rises < 1 || error_falls != falls || error_rise_time < reset_time
        || error_rise_time > marker_time) begin
      fail($sformatf("%s: status_error must rise after the reset and before the marker voxel leaves, and stay set",
                     name));
    end
  endtask

  // A run may list several tests, separated by commas. Each later test
  // starts after both resets, with the port patterns back at their defaults.
  task automatic next_test();
    ready_mode = 0;
    stall_percent = 0;
    master_stop = 1'b0;
    segment_loose = -1;
    segment_marker = -1;
    lock_rises = 0;
    lock_falls = 0;
    both_resets(8.0 * ref_period);
    @(posedge s_axis_aclk);
  endtask

  function automatic void split_tests(input string list, output string names[$]);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "steady": run_steady();
      "backpressure": run_backpressure();
      "config": run_config();
      "malformed": run_single("malformed");
      "edges": run_single("edges");
      "bypass": run_bypass();
      "port_fill": run_port_fill();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_min": run_reset_min();
      "soak": run_soak();
      "status_set": run_status_steps("status_set", '{5, 6, 10}, '{1, 0, 0});
      "status_idle": run_status_steps("status_idle", '{0, 2, 5, 7, 9, 12}, '{0, 0, 0, 0, 0, 0});
      "status_behind": run_status_steps("status_behind", '{5, 7, 9, 10, 15}, '{1, 0, 1, 0, 1});
      "status_length": run_status_steps("status_length", '{4, 5, 6, 7, 8, 12}, '{1, 1, 0, 1, 0, 1});
      "status_volume": run_status_volume();
      "status_same_cycle": run_status_same_cycle();
      "status_reset": run_status_reset();
      "status_lost": run_status_lost();
      "status_slot": run_status_slot();
      "recovery_open": run_recovery("recovery_open");
      "recovery_kernel": run_recovery("recovery_kernel");
      "recovery_last_plane": run_recovery("recovery_last_plane");
      "recovery_in_plane": run_recovery("recovery_in_plane");
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random = seed_state(1);
    stall_random = seed_state(2);
    ready_random = seed_state(3);
    pll_bypass = test_name == "bypass" || test_name.substr(0, 7) == "recovery";
    $display("test %s, seed %0d, ref_clk %0.3f ns, s_axis_aclk %0.3f ns", test_name, seed,
             ref_period, fabric_period);
    power_on_reset();

    split_tests(test_name, names);
    foreach (names[index]) begin
      if (index > 0) begin
        next_test();
      end
      run_test(names[index]);
    end
    finish_run();
  end

endmodule
