// Unit test of the clock switch, clock mux, PLL control and reset synchronizers
`timescale 1ps/1ps

module clocking_tb;

  localparam realtime REF_PERIOD = 8000;
  localparam realtime SHORTEST_PHASE = 400;

  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pll_bypass = 1'b0;
  logic        scan_mode = 1'b0;
  logic        pll_stopped = 1'b0;
  logic        request = 1'b0;
  logic [15:0] settings = '0;

  logic       clk_pll;
  logic       clk_pll_seen;
  logic       clk_switched;
  logic       clk_core;
  logic       lock;
  logic       lock_seen;
  logic       pd;
  logic [7:0] fb_div;
  logic [3:0] ref_div;
  logic [3:0] out_div;
  logic       select_pll;
  logic       ref_active;
  logic       pll_active;
  logic       done_ref;
  logic       done;
  logic       pll_locked;
  logic       ref_rst_n;
  logic       core_rst_n;

  int errors = 0;
  int checks = 0;

  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

  imaging_pll u_pll (
    .ref_clk (ref_clk),
    .pd      (pd),
    .fb_div  (fb_div),
    .ref_div (ref_div),
    .out_div (out_div),
    .clk_out (clk_pll),
    .lock    (lock)
  );

  // A PLL that neither toggles nor locks, as at power-up
  assign clk_pll_seen = clk_pll & ~pll_stopped;
  assign lock_seen = lock & ~pll_stopped;

  clock_switch u_clock_switch (
    .clk_ref    (ref_clk),
    .clk_pll    (clk_pll_seen),
    .rst_n      (rst_n),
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

  reset_sync u_ref_reset (
    .clk       (ref_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ref_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  pll_control u_pll_control (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .pll_bypass (pll_bypass),
    .lock       (lock_seen),
    .ref_active (ref_active),
    .pll_active (pll_active),
    .request    (request),
    .settings   (settings),
    .done       (done_ref),
    .pd         (pd),
    .fb_div     (fb_div),
    .ref_div    (ref_div),
    .out_div    (out_div),
    .select_pll (select_pll),
    .pll_locked (pll_locked)
  );

  sync_bit u_done_sync (
    .clk (clk_core),
    .d   (done_ref),
    .q   (done)
  );

  // Glitch monitor
  // Every phase of the core clock must be at least as long as the shortest
  // half period of the clocks that it switches between. The switch settles
  // during the first reset, so an unknown clock is an error only after it.
  realtime last_core_edge = 0;
  bit      core_edge_seen = 1'b0;
  bit      first_reset_done = 1'b0;

  always @(negedge rst_n) begin
    @(posedge rst_n);
    first_reset_done = 1'b1;
  end

  always @(clk_core) begin
    if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
      if (first_reset_done) begin
        errors++;
        $error("core clock unknown at %0t", $realtime);
      end
    end else begin
      if (core_edge_seen && $realtime - last_core_edge < SHORTEST_PHASE) begin
        errors++;
        $error("core clock phase of %0t ps at %0t", $realtime - last_core_edge, $realtime);
      end
      last_core_edge = $realtime;
      core_edge_seen = 1'b1;
    end
  end

  // Tasks
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s at %0t", what, $realtime);
    end
  endtask

  task automatic measure_core_period(output realtime period);
    realtime start;

    @(posedge clk_core);
    start = $realtime;
    repeat (64) @(posedge clk_core);
    period = ($realtime - start) / 64;
  endtask

  task automatic wait_locked(input int limit_cycles);
    int cycles = 0;

    while (!pll_locked && cycles < limit_cycles) begin
      @(posedge ref_clk);
      cycles++;
    end
    check(pll_locked, "no lock within the limit");
  endtask

  task automatic pulse_reset(input realtime length);
    @(negedge ref_clk);
    #1234;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // The straps change only while rst_n holds the core on the reference
  // clock, because the static mux after the switch is not glitch-free.
  task automatic set_straps(input logic bypass, input logic scan);
    @(negedge ref_clk);
    rst_n = 1'b0;
    #(4 * REF_PERIOD);
    pll_bypass = bypass;
    scan_mode = scan;
    #(4 * REF_PERIOD);
    rst_n = 1'b1;
  endtask

  // The core raises the request on its own clock and holds the settings
  // until it has seen done, as the stream side does.
  task automatic apply_settings(input logic [15:0] value);
    @(posedge clk_core);
    settings <= value;
    request <= 1'b1;
    wait (done === 1'b1);
    @(posedge clk_core);
    request <= 1'b0;
    settings <= 16'hxxxx;
    wait (done === 1'b0);
  endtask

  realtime period;

  initial begin
    #50ms;
    $fatal(1, "clocking test timed out");
  end

  initial begin
    // Power-up with the PLL output stopped. Reset starts high, so that its
    // assertion is an edge even when the simulator starts from a random state.
    pll_stopped = 1'b1;
    #(3 * REF_PERIOD);
    pulse_reset(64000);
    repeat (3) @(posedge ref_clk);
    check(core_rst_n === 1'b0, "core reset not asserted after rst_n");
    measure_core_period(period);
    check(period > 7990 && period < 8010, $sformatf("core period %0t ps before lock", period));
    check(pd === 1'b0 && fb_div == 8'd9 && ref_div == 4'd1 && out_div == 4'd1, "reset dividers");

    // Lock and switch
    pll_stopped = 1'b0;
    wait_locked(200);
    repeat (4) @(posedge ref_clk);
    measure_core_period(period);
    check(period > 885 && period < 893, $sformatf("core period %0t ps on the PLL", period));
    check(core_rst_n === 1'b1, "core reset released");

    // New settings: 1 GHz, then zero dividers counting as one
    $display("requests at %0t", $realtime);
    fork
      apply_settings(16'h1108);
      begin
        @(fb_div);
        check(ref_active === 1'b1 && pd === 1'b1, "dividers changed before the core left the PLL");
      end
    join
    check(fb_div == 8'd8 && ref_div == 4'd1 && out_div == 4'd1, "dividers after the first request");
    wait_locked(200);
    repeat (4) @(posedge ref_clk);
    measure_core_period(period);
    check(period > 995 && period < 1005, $sformatf("core period %0t ps after the first request", period));

    apply_settings(16'h0009);
    check(fb_div == 8'd9 && ref_div == 4'd1 && out_div == 4'd1, "zero dividers count as one");
    wait_locked(200);
    repeat (4) @(posedge ref_clk);
    measure_core_period(period);
    check(period > 885 && period < 893, $sformatf("core period %0t ps after the second request", period));

    // The PLL output stops while it clocks the core, and rst_n recovers.
    $display("stopped PLL at %0t", $realtime);
    @(negedge clk_pll);
    pll_stopped = 1'b1;
    #(4 * REF_PERIOD);
    pulse_reset(64000);
    check(core_rst_n === 1'b0, "core reset not asserted within the minimum length");
    measure_core_period(period);
    check(period > 7990 && period < 8010, $sformatf("core period %0t ps after rst_n with the PLL stopped", period));
    check(core_rst_n === 1'b1, "core reset released on the reference clock");
    pll_stopped = 1'b0;
    wait_locked(200);

    // Bypass: the PLL stays powered down and requests are still answered.
    $display("bypass at %0t", $realtime);
    set_straps(1'b1, 1'b0);
    repeat (40) @(posedge ref_clk);
    check(pd === 1'b1 && pll_locked === 1'b0 && select_pll === 1'b0, "bypass keeps the PLL down");
    measure_core_period(period);
    check(period > 7990 && period < 8010, $sformatf("core period %0t ps in bypass", period));
    apply_settings(16'h2209);
    check(fb_div == 8'd9 && ref_div == 4'd2 && out_div == 4'd2 && pd === 1'b1, "settings taken in bypass");
    set_straps(1'b0, 1'b0);
    wait_locked(200);

    // Scan mode forces the reference clock and passes rst_n straight through.
    $display("scan mode at %0t", $realtime);
    set_straps(1'b0, 1'b1);
    measure_core_period(period);
    check(period > 7990 && period < 8010, $sformatf("core period %0t ps in scan mode", period));
    rst_n = 1'b0;
    #100;
    check(core_rst_n === 1'b0 && ref_rst_n === 1'b0, "scan mode passes rst_n");
    rst_n = 1'b1;
    #100;
    check(core_rst_n === 1'b1 && ref_rst_n === 1'b1, "scan mode passes rst_n release");
    set_straps(1'b0, 1'b0);
    wait_locked(200);
    repeat (4) @(posedge ref_clk);
    measure_core_period(period);
    check(period > 885 && period < 893, $sformatf("core period %0t ps after scan mode", period));

    $display("clocking: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "clocking test failed");
    end
    $finish;
  end

endmodule
