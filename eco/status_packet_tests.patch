diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
 
 from host import (Grid, Scan, geometry_for, geometry_packet, kernel_packet,
                   kernel_packets, lanczos_table, linear_table, packet, plane_packet,
-                  pll_packet)
+                  pll_packet, status_packet)
 from scv_model import AZIMUTH_KERNEL, BEAMS, ELEVATION_KERNEL, PHASES, RANGE_KERNEL, SAMPLES, run
 
 CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
@@ -282,6 +282,126 @@
     return beats
 
 
+# Status packet cases of release 1.2. The testbench splits each stream at
+# packet numbers that the comments give, so keep the packet order.
+
+UNLISTED = packet(9, 0, [])
+
+
+def small_volume(rng, planes=3):
+    scan = Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
+                first_plane=-4.0, plane_step=2.5, planes=planes)
+    grid = Grid(size=(8, 6, 3), origin=(-12.0, -3.0, 40.0), step=(3.0, 1.0, 8.0))
+    return geometry_for(scan, grid), [tissue_plane(rng, index) for index in range(planes)]
+
+
+def status_set_case():
+    # 0-2 kernels, 3-5 three errors, 6 status, 7 geometry, 8-10 volume
+    rng = random.Random(11)
+    geometry, planes = small_volume(rng)
+    cut_geometry = geometry_packet(geometry)[:4]
+    cut_geometry[-1] = (cut_geometry[-1][0], True)
+    beats = standard_kernels() + UNLISTED + cut_geometry + plane_packet(0, planes[0])
+    beats += status_packet()
+    return beats + geometry_packet(geometry) + volume_packets(planes)
+
+
+def status_idle_case():
+    # 0 status, 1 range kernel, 2 status, 3-4 kernels, 5 status, 6 geometry,
+    # 7 status, 8 plane 0, 9 status, 10-11 planes 1 and 2, 12 status
+    rng = random.Random(12)
+    geometry, planes = small_volume(rng)
+    kernels = standard_kernels()
+    beats = status_packet() + kernels[:129] + status_packet() + kernels[129:] + status_packet()
+    beats += geometry_packet(geometry) + status_packet()
+    beats += plane_packet(0, planes[0], volume_start=True) + status_packet()
+    beats += plane_packet(1, planes[1]) + plane_packet(2, planes[2]) + status_packet()
+    return beats
+
+
+def status_behind_case():
+    # 0-2 kernels, 3 geometry, 4-5 status then error, 6-7 error then status,
+    # 8-9 status then a PLL packet too long, 10 status, 11-12 planes 0 and 1,
+    # 13-14 status then plane 1 again, 15 plane 2
+    rng = random.Random(13)
+    geometry, planes = small_volume(rng)
+    long_pll = packet(6, 0, [9 | 1 << 8 | 1 << 12, 0])
+    beats = standard_kernels() + geometry_packet(geometry)
+    beats += status_packet() + UNLISTED
+    beats += UNLISTED + status_packet()
+    beats += status_packet() + long_pll
+    beats += status_packet()
+    beats += plane_packet(0, planes[0], volume_start=True) + plane_packet(1, planes[1])
+    beats += status_packet() + plane_packet(1, constant_plane(255))
+    return beats + plane_packet(2, planes[2])
+
+
+def status_length_case():
+    # 0-2 kernels, 3 geometry, 4 status with one data beat, 5 with two,
+    # 6 status, 7 with three data beats that look like headers, 8 status,
+    # 9-10 planes 0 and 1, 11 status with one data beat, 12 plane 2
+    rng = random.Random(14)
+    geometry, planes = small_volume(rng)
+    volume_start_header = 1 << 60 | 1 << 8
+    status_header = 7 << 60
+    beats = standard_kernels() + geometry_packet(geometry)
+    beats += status_packet([0])
+    beats += status_packet([status_header, status_header])
+    beats += status_packet()
+    beats += status_packet([volume_start_header, 0x0123_4567_89AB_CDEF, status_header])
+    beats += status_packet()
+    beats += plane_packet(0, planes[0], volume_start=True) + plane_packet(1, planes[1])
+    beats += status_packet([status_header])
+    return beats + plane_packet(2, planes[2])
+
+
+def status_volume_case():
+    # 0-2 kernels, 3 geometry, 4-6 planes 0 to 2, 7 plane 1 again, 8 status,
+    # 9 plane 3, 10 status, 11 plane 4, 12 geometry of volume 1, 13 status,
+    # 14-15 planes 5 and 6, 16 status, 17 plane 7, 18 status, 19 range kernel,
+    # 20 status, 21-22 kernels, 23 status, 24 plane 0 of volume 1, 25 status,
+    # 26-28 planes 1 to 3, 29 status
+    rng = random.Random(15)
+    scan = Scan(sample_spacing=0.45, first_sample=30.0, first_beam=-31.5, beam_step=1.0,
+                first_plane=-10.0, plane_step=2.5, planes=8)
+    grid = Grid(size=(24, 20, 6), origin=(-30.0, -11.5, 60.0), step=(2.5, 23.0 / 19, 3.0))
+    first = [tissue_plane(rng, index) for index in range(8)]
+    scan_b = Scan(sample_spacing=0.4, first_sample=5.0, first_beam=-20.0, beam_step=0.6,
+                  first_plane=-6.0, plane_step=3.0, planes=4)
+    grid_b = Grid(size=(12, 10, 3), origin=(-12.0, -6.0, 30.0), step=(2.0, 1.4, 5.0))
+    second = [smooth_plane(rng, index) for index in range(4)]
+
+    beats = standard_kernels() + geometry_packet(geometry_for(scan, grid))
+    beats += volume_packets(first[:3])
+    beats += plane_packet(1, constant_plane(255)) + status_packet()
+    beats += plane_packet(3, first[3]) + status_packet() + plane_packet(4, first[4])
+    beats += geometry_packet(geometry_for(scan_b, grid_b)) + status_packet()
+    beats += plane_packet(5, first[5]) + plane_packet(6, first[6]) + status_packet()
+    beats += plane_packet(7, first[7]) + status_packet()
+    beats += kernel_packet(RANGE_KERNEL, linear_table()) + status_packet()
+    beats += kernel_packet(AZIMUTH_KERNEL, lanczos_table(0.6))
+    beats += kernel_packet(ELEVATION_KERNEL, lanczos_table(1.0)) + status_packet()
+    beats += plane_packet(0, second[0], volume_start=True) + status_packet()
+    for index in range(1, 4):
+        beats += plane_packet(index, second[index])
+    return beats + status_packet()
+
+
+def status_sweep_case():
+    # 0-2 kernels, 3 plane 0 of a one-voxel volume of the reset geometry,
+    # all zero so that it gives the same voxel whole or missing, 4 status
+    beats = standard_kernels() + plane_packet(0, constant_plane(0), volume_start=True)
+    return beats + status_packet()
+
+
+def status_reset_case():
+    # 0 error, 1 status, 2-4 kernels, 5 geometry, 6-8 volume
+    rng = random.Random(16)
+    geometry, planes = small_volume(rng)
+    beats = UNLISTED + status_packet() + standard_kernels()
+    return beats + geometry_packet(geometry) + volume_packets(planes)
+
+
 CASES = {
     "restart": restart_case,
     "edges": edges_case,
@@ -289,6 +409,13 @@
     "config": config_case,
     "steady": steady_case,
     "workload": workload_case,
+    "status_set": status_set_case,
+    "status_idle": status_idle_case,
+    "status_behind": status_behind_case,
+    "status_length": status_length_case,
+    "status_volume": status_volume_case,
+    "status_sweep": status_sweep_case,
+    "status_reset": status_reset_case,
 }
 
 
diff -ruN a/model/host.py b/model/host.py
--- a/model/host.py
+++ b/model/host.py
@@ -4,7 +4,7 @@
 from dataclasses import dataclass
 
 from scv_model import (AZIMUTH_KERNEL, BEAMS, ELEVATION_KERNEL, GEOMETRY, PHASES,
-                       PLANE, PLL_SETTINGS, RANGE_KERNEL, SAMPLES, Geometry)
+                       PLANE, PLL_SETTINGS, RANGE_KERNEL, SAMPLES, STATUS, Geometry)
 
 MASK64 = (1 << 64) - 1
 
@@ -102,6 +102,10 @@
     return packet(PLL_SETTINGS, 0, [fb_div | ref_div << 8 | out_div << 12])
 
 
+def status_packet(words=()):
+    return packet(STATUS, 0, list(words))
+
+
 # Kernel tables
 
 def sinc(x):
diff -ruN a/model/scv_model.py b/model/scv_model.py
--- a/model/scv_model.py
+++ b/model/scv_model.py
@@ -11,6 +11,7 @@
 AZIMUTH_KERNEL = 4
 ELEVATION_KERNEL = 5
 PLL_SETTINGS = 6
+STATUS = 7
 
 DATA_BEATS = {
     PLANE: 1024,
@@ -19,6 +20,7 @@
     AZIMUTH_KERNEL: 128,
     ELEVATION_KERNEL: 128,
     PLL_SETTINGS: 1,
+    STATUS: 0,
 }
 KERNEL_TYPES = (RANGE_KERNEL, AZIMUTH_KERNEL, ELEVATION_KERNEL)
 
@@ -304,6 +306,8 @@
             self.pending_geometry = decode_geometry(data)
         elif kind == PLL_SETTINGS:
             self.pending_pll = decode_pll_settings(data[0])
+        elif kind == STATUS:
+            self.status_error = False
 
     def start_volume(self):
         self.close_volume()
diff -ruN a/tb/scan_converter_tb.sv b/tb/scan_converter_tb.sv
--- a/tb/scan_converter_tb.sv
+++ b/tb/scan_converter_tb.sv
@@ -156,9 +156,22 @@
   int    beats_loaded = 0;
   int    voxels_loaded = 0;
 
+  // The cases stand in the tests folder beside the bench's own folder, so that
+  // a patched copy of the sources reads its own cases.
+  function automatic string case_folder();
+    string path;
+    path = `__FILE__;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/") begin
+        return {path.substr(0, index), "../tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(input string name, output int id);
     string prefix;
-    prefix = {"tests/cases/", name};
+    prefix = {case_folder(), name};
     id = cases_loaded;
     count_words[0] = 'x;
     count_words[1] = 'x;
@@ -466,11 +479,14 @@
     end
   endfunction
 
-  // vox_ready patterns: 0 high, 1 a random mix of rates and bursts
+  // vox_ready patterns: 0 high, 1 a random mix of rates and bursts, 2 low
   function automatic logic next_ready();
     if (ready_mode == 0) begin
       return 1'b1;
     end
+    if (ready_mode == 2) begin
+      return 1'b0;
+    end
     if (ready_left == 0) begin
       ready_pattern = draw(ready_random, 6);
       ready_left = 64 + draw(ready_random, 512);
@@ -979,6 +995,328 @@
     end
   endtask
 
+  // Status packets (release 1.2)
+  localparam real STATUS_WAIT_NS = 4000.0;
+  localparam real STATUS_SETTLE_NS = 200.0;
+  localparam int  SWEEP_TRIALS = 34;
+
+  // Packet number n of a case starts at this beat, and one past the last
+  // packet gives the beat count.
+  function automatic int packet_beat(input int id, input int number);
+    int count;
+    count = 0;
+    if (number == 0) begin
+      return 0;
+    end
+    for (int index = 0; index < case_beat_count[id]; index++) begin
+      if (case_beat(id, index)[64]) begin
+        count++;
+        if (count == number) begin
+          return index + 1;
+        end
+      end
+    end
+    return case_beat_count[id];
+  endfunction
+
+  task automatic send_packets(input int id, input int first, input int last);
+    send_beats(id, packet_beat(id, first), packet_beat(id, last + 1) - 1);
+  endtask
+
+  task automatic wait_error(input logic expected, input string label);
+    real start;
+    start = $realtime;
+    while (status_error !== expected && $realtime - start < STATUS_WAIT_NS) begin
+      @(posedge s_axis_aclk);
+    end
+    if (status_error !== expected) begin
+      fail($sformatf("%s: status_error is %b after %0.0f ns, expected %b", label, status_error,
+                     STATUS_WAIT_NS, expected));
+    end
+  endtask
+
+  // Sends a case in steps, each up to a packet number, and checks status_error
+  // after each step. The last step ends the case.
+  task automatic run_status_steps(input string name, input int last_packets[$], input int errors[$]);
+    int id;
+    int segment;
+    int first;
+    load_case(name, id);
+    ready_mode = 0;
+    segment = expect_case(id);
+    first = 0;
+    foreach (last_packets[step]) begin
+      send_packets(id, first, last_packets[step]);
+      if (step == last_packets.size() - 1) begin
+        wait_voxels();
+      end
+      drain(errors[step], $sformatf("%s: packets %0d to %0d", name, first, last_packets[step]));
+      first = last_packets[step] + 1;
+    end
+    if (packet_beat(id, first) != case_beat_count[id]) begin
+      fail($sformatf("%s: the steps end at packet %0d, before the end of the case", name, first));
+    end
+    drain(int'(case_error[id]), name);
+    report_segment(segment);
+  endtask
+
+  // A clear in mid-volume. vox_ready is held low until the clear has been
+  // seen, so that voxels of the volume are in flight when it is taken.
+  task automatic run_status_volume();
+    int id;
+    int segment;
+    load_case("status_volume", id);
+    ready_mode = 2;
+    segment = expect_case(id);
+
+    // Planes 0 to 2 and plane 1 again, which is dropped
+    send_packets(id, 0, 7);
+    wait_error(1'b1, "status_volume: repeated plane");
+    if (vox_valid !== 1'b1) begin
+      fail("status_volume: no voxel waits at the port before the status packet");
+    end
+    send_packets(id, 8, 8);
+    wait_error(1'b0, "status_volume: status packet in the volume");
+    $display("status_volume: status_error cleared with vox_valid %b, %0d voxels out", vox_valid,
+             segment_position);
+    if (vox_valid !== 1'b1 || segment_position != 0) begin
+      fail("status_volume: the voxels were not held in flight over the clear");
+    end
+
+    // Further status packets in the volume, between volumes and among kernels
+    ready_mode = 1;
+    send_packets(id, 9, 29);
+    wait_voxels();
+    drain(int'(case_error[id]), "status_volume");
+    report_segment(segment);
+  endtask
+
+  // Acceptance time of the first packet end after the watch is armed
+  logic watch_armed = 1'b0;
+  real  watched_time = -1.0;
+
+  always @(posedge s_axis_aclk) begin
+    if (watch_armed && s_axis_tvalid && s_axis_tlast && s_axis_tready === 1'b1) begin
+      watched_time = $realtime;
+      watch_armed = 1'b0;
+    end
+  end
+
+  // Edges of status_error
+  int  error_rises = 0;
+  int  error_falls = 0;
+  real error_rise_time = -1.0;
+  real error_fall_time = -1.0;
+
+  always @(posedge status_error) begin
+    error_rises++;
+    error_rise_time = $realtime;
+  end
+
+  always @(negedge status_error) begin
+    error_falls++;
+    error_fall_time = $realtime;
+  end
+
+  function automatic string error_edges(input int rises, input int falls, input real reset_time);
+    if (rises == 0 && falls == 0) begin
+      return $sformatf("status_error did not change and is %b at the end", status_error);
+    end
+    if (rises == 1 && falls == 1) begin
+      return $sformatf("status_error rose %0.3f ns after s_axis_aresetn fell, fell %0.3f ns after that and is %b at the end",
+                       error_rise_time - reset_time, error_fall_time - error_rise_time, status_error);
+    end
+    return $sformatf("status_error rose %0d times and fell %0d times and is %b at the end", rises,
+                     falls, status_error);
+  endfunction
+
+  // s_axis_aresetn swept in steps of about one fabric cycle over the end of a
+  // plane packet and the status packet behind it, then a status packet as the
+  // first packet after the reset. Every trial starts with status_error clear,
+  // so that the error of a cut shows as a rise at the port. A cut must raise
+  // the bit while s_axis_aresetn is low and the status packet after the reset
+  // must then clear it. A plane whose last beat never entered the FIFO is
+  // surely cut, and one whose last beat was accepted STATUS_SETTLE_NS before
+  // the reset has surely been read whole, which must leave the bit alone.
+  // Between the two either outcome is allowed, but nothing else. The run is
+  // named for the set-over-clear rule, which it cannot reach, because the cut
+  // is raised before any packet after the reset is taken.
+  task automatic run_status_same_cycle();
+    int    id;
+    int    trigger;
+    int    start;
+    int    segment;
+    int    rises;
+    int    falls;
+    real   offset;
+    real   reset_time;
+    real   reset_end;
+    logic  cut;
+    logic  settled;
+    logic  raised;
+    logic  untouched;
+    string outcome;
+    string edges;
+    int    cut_trials;
+    int    settled_trials;
+    int    open_cut;
+    int    open_whole;
+    real   rise_first;
+    real   rise_last;
+    string rises_seen;
+    load_case("status_sweep", id);
+    ready_mode = 0;
+    trigger = packet_beat(id, 4) - packet_beat(id, 3) - 8;
+    cut_trials = 0;
+    settled_trials = 0;
+    open_cut = 0;
+    open_whole = 0;
+    rise_first = -1.0;
+    rise_last = -1.0;
+    send_packets(id, 0, 2);
+
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      if (trial < SWEEP_TRIALS - 2) begin
+        offset = 0.2 + real'(trial) + random_ns(600);
+      end else begin
+        offset = 300.0 * real'(trial - SWEEP_TRIALS + 3);
+      end
+      send_packets(id, 4, 4);
+      wait_error(1'b0, $sformatf("status_same_cycle trial %0d: before the plane", trial));
+
+      // Plane and status packet, with the reset over their end
+      segment = expect_case(id);
+      start = beats_accepted;
+      rises = error_rises;
+      falls = error_falls;
+      watched_time = -1.0;
+      watch_armed = 1'b1;
+      fork
+        send_packets(id, 3, 4);
+        begin
+          wait (beats_accepted >= start + trigger);
+          #(offset);
+          reset_time = $realtime;
+          fabric_reset(8.0 * ref_period);
+          reset_end = $realtime;
+        end
+      join
+      watch_armed = 1'b0;
+
+      // Status packet after the reset
+      send_packets(id, 4, 4);
+      wait_voxels();
+      #(STATUS_SETTLE_NS);
+      report_segment(segment);
+
+      rises = error_rises - rises;
+      falls = error_falls - falls;
+      cut = watched_time < 0.0;
+      settled = !cut && reset_time - watched_time >= STATUS_SETTLE_NS;
+      raised = rises == 1 && falls == 1 && status_error === 1'b0
+               && error_rise_time > reset_time && error_rise_time < reset_end
+               && error_fall_time > error_rise_time;
+      untouched = rises == 0 && falls == 0 && status_error === 1'b0;
+      edges = error_edges(rises, falls, reset_time);
+      if (cut) begin
+        outcome = "plane cut";
+      end else begin
+        outcome = $sformatf("%0.3f ns after the plane's last beat", reset_time - watched_time);
+      end
+      $display("status_same_cycle trial %0d: s_axis_aresetn %0.3f ns after beat %0d, %s, %s", trial,
+               offset, trigger, outcome, edges);
+
+      if (raised) begin
+        if (rise_first < 0.0 || error_rise_time - reset_time < rise_first) begin
+          rise_first = error_rise_time - reset_time;
+        end
+        if (error_rise_time - reset_time > rise_last) begin
+          rise_last = error_rise_time - reset_time;
+        end
+      end
+      if (cut) begin
+        cut_trials++;
+        if (!raised) begin
+          fail($sformatf("status_same_cycle trial %0d: the plane was cut and %s, expected a rise while s_axis_aresetn is low and a fall to 0 after it",
+                         trial, edges));
+        end
+      end else if (settled) begin
+        settled_trials++;
+        if (!untouched) begin
+          fail($sformatf("status_same_cycle trial %0d: the plane was read whole and %s, expected no change",
+                         trial, edges));
+        end
+      end else if (raised) begin
+        open_cut++;
+      end else if (untouched) begin
+        open_whole++;
+      end else begin
+        fail($sformatf("status_same_cycle trial %0d: %s, which is neither a cut nor a whole plane", trial,
+                       edges));
+      end
+    end
+    if (rise_first < 0.0) begin
+      rises_seen = "no error rose";
+    end else begin
+      rises_seen = $sformatf("errors rose %0.3f to %0.3f ns after s_axis_aresetn fell", rise_first,
+                             rise_last);
+    end
+    $display("status_same_cycle: %0d trials cut, %0d read whole, %0d in between (%0d cut, %0d whole), %s",
+             cut_trials, settled_trials, open_cut + open_whole, open_cut, open_whole, rises_seen);
+    if (cut_trials == 0 || settled_trials == 0) begin
+      fail("status_same_cycle: the sweep missed the cut or the whole plane");
+    end
+  endtask
+
+  // A status packet offered through each reset, so that it is the first
+  // packet after it, with status_error set by the packet ahead of it
+  task automatic run_status_reset();
+    int    id;
+    int    segment;
+    real   length;
+    string label;
+    load_case("status_reset", id);
+    ready_mode = 0;
+    for (int kind = 0; kind < 3; kind++) begin
+      case (kind)
+        0: label = "status_reset after rst_n";
+        1: label = "status_reset after s_axis_aresetn";
+        default: label = "status_reset after both resets";
+      endcase
+      length = 8.0 * ref_period + real'(draw(main_random, 20));
+      wait_lock();
+      send_packets(id, 0, 0);
+      wait_error(1'b1, {label, ": error packet"});
+      #(random_ns(4000));
+      fork
+        begin
+          #(1.0 + random_ns(20000));
+          send_packets(id, 1, 1);
+        end
+        begin
+          case (kind)
+            0: core_reset(length);
+            1: fabric_reset(length);
+            default: both_resets(length);
+          endcase
+
+          // Of the two resets only rst_n clears status_error.
+          if (status_error !== ((kind == 1) ? 1'b1 : 1'b0)) begin
+            fail($sformatf("%s: status_error is %b at the end of the reset", label, status_error));
+          end
+        end
+      join
+      drain(0, label);
+
+      // Kernels, geometry and a volume, exact
+      segment = expect_case(id);
+      send_packets(id, 2, 8);
+      wait_voxels();
+      drain(int'(case_error[id]), label);
+      report_segment(segment);
+    end
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1002,6 +1340,13 @@
       "reset_fabric": run_reset_fabric();
       "reset_min": run_reset_min();
       "soak": run_soak();
+      "status_set": run_status_steps("status_set", '{5, 6, 10}, '{1, 0, 0});
+      "status_idle": run_status_steps("status_idle", '{0, 2, 5, 7, 9, 12}, '{0, 0, 0, 0, 0, 0});
+      "status_behind": run_status_steps("status_behind", '{5, 7, 9, 10, 15}, '{1, 0, 1, 0, 1});
+      "status_length": run_status_steps("status_length", '{4, 5, 6, 7, 8, 12}, '{1, 1, 0, 1, 0, 1});
+      "status_volume": run_status_volume();
+      "status_same_cycle": run_status_same_cycle();
+      "status_reset": run_status_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -163,6 +163,60 @@
     assert status_error == 1
 
 
+# Status packets
+
+def test_status_packet_clears_errors_ahead_and_not_behind():
+    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
+    volume = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
+    unlisted = host.packet(9, 0, [])
+
+    _, error_ahead = model.run(small_stream([unlisted, host.status_packet()] + volume))
+    _, error_behind = model.run(small_stream([host.status_packet(), unlisted] + volume))
+    _, error_both = model.run(small_stream([unlisted, host.status_packet(), unlisted] + volume))
+    _, error_none = model.run(small_stream([host.status_packet()] + volume))
+    assert (error_ahead, error_behind, error_both, error_none) == (0, 1, 1, 0)
+
+
+def test_status_packet_with_data_beats_is_dropped_with_error():
+    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
+    volume = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
+    reference, _ = model.run(small_stream(volume))
+
+    # a data beat that looks like a volume start header is not taken as one
+    long_status = host.status_packet([1 << 60 | 1 << 8])
+    voxels, status_error = model.run(small_stream([host.status_packet(), long_status] + volume))
+    assert voxels == reference
+    assert status_error == 1
+
+
+def test_status_packets_leave_volumes_unchanged():
+    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
+    volume = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
+    reference, _ = model.run(small_stream(volume + volume))
+
+    # a status packet ahead of every packet, in the volumes and between them
+    kernels = gen_cases.standard_kernels()
+    beats = []
+    for start in range(0, len(kernels), 129):
+        beats += host.status_packet() + kernels[start:start + 129]
+    mixed = []
+    for packet in volume + volume:
+        mixed += [host.status_packet(), packet]
+    voxels, status_error = model.run(small_stream(mixed, kernels=beats))
+    assert voxels == reference
+    assert status_error == 0
+
+
+def test_release_cases_unchanged_by_status_packets(tmp_path):
+    release = ["restart", "edges", "malformed", "config", "steady", "workload"]
+    assert gen_cases.main(["--out", str(tmp_path)] + release) == 0
+    committed = ROOT / "tests" / "cases"
+    names = sorted(path.name for path in tmp_path.iterdir())
+    _, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
+    assert len(names) == 3 * len(release)
+    assert mismatch == [] and errors == []
+
+
 # Host side
 
 def test_kernel_tables_sum_to_one():
