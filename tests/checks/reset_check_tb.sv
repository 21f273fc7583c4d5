`timescale 1ns / 1ps

// Four-state reset check of the scan converter top
module reset_check_tb;

  localparam real RESET_NS = 64.0;
  localparam real UNRESET_NS = 40.0;
  localparam real WATCH_NS = 4000.0;
  localparam int MIN_CORE_EDGES = 40;

  // Inputs change this long after a reference edge
  localparam real DRIVE_DELAY = 0.1;

  // Design ports
  logic        s_axis_aclk = 1'b0;
  logic        s_axis_aresetn = 1'b1;
  logic [63:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        vox_clk;
  logic [7:0]  vox_data;
  logic        vox_valid;
  logic        vox_ready = 1'b1;
  logic        vox_row_end;
  logic        vox_vol_end;
  logic [7:0]  vox_row_y;
  logic [7:0]  vox_row_z;
  logic        ref_clk = 1'b0;
  logic        pll_locked;
  logic        rst_n = 1'b1;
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

  // Case and clocks
  // Cases: func, func_running (the PLL left running), bypass and shift
  string test_case = "func";
  string mode = "func";
  bit    pll_running = 1'b0;
  real   ref_period = 8.0;
  real   fabric_period = 1.0;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    pll_running = (test_case == "func_running");
    mode = pll_running ? "func" : test_case;
    if (mode != "func" && mode != "bypass" && mode != "shift") begin
      $fatal(1, "unknown case %s", test_case);
    end
    if (mode == "shift") begin
      ref_period = 10.0;
      fabric_period = 10.0;
    end
    pll_bypass = (mode == "bypass");
    scan_mode = (mode == "shift");
    scan_en = (mode == "shift");
  end

  // The PLL model stops its output while pd is high, so holding pd keeps the
  // PLL output low whatever the PLL control asks for.
  initial begin
    #0;
    if (!pll_running) begin
      force dut.u_pll.pd = 1'b1;
    end
  end

  initial begin
    #0;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #0.25;
    forever #(fabric_period / 2.0) s_axis_aclk = ~s_axis_aclk;
  end

  // Failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Control outputs, checked from the end of the reset pulse on
  bit watching = 1'b0;
  bit [6:0] reported = '0;

  function automatic logic [6:0] outputs_known();
    logic [6:0] known;
    known[0] = !$isunknown(s_axis_tready);
    known[1] = !$isunknown(vox_valid);
    known[2] = !$isunknown(vox_row_end);
    known[3] = !$isunknown(vox_vol_end);
    known[4] = !$isunknown(pll_locked);
    known[5] = !$isunknown(status_error);
    known[6] = !(vox_valid === 1'b1 && $isunknown(vox_data));
    return known;
  endfunction

  function automatic void check_outputs(input string when);
    logic [6:0] known;
    known = outputs_known();
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (!known[bit_index] && !reported[bit_index]) begin
        reported[bit_index] = 1'b1;
        case (bit_index)
          0: fail($sformatf("s_axis_tready is %b %s", s_axis_tready, when));
          1: fail($sformatf("vox_valid is %b %s", vox_valid, when));
          2: fail($sformatf("vox_row_end is %b %s", vox_row_end, when));
          3: fail($sformatf("vox_vol_end is %b %s", vox_vol_end, when));
          4: fail($sformatf("pll_locked is %b %s", pll_locked, when));
          5: fail($sformatf("status_error is %b %s", status_error, when));
          default: fail($sformatf("vox_data is %b with vox_valid high %s", vox_data, when));
        endcase
      end
    end
  endfunction

  always @(posedge ref_clk) begin
    if (watching) check_outputs("at a reference edge");
  end

  always @(posedge s_axis_aclk) begin
    if (watching) check_outputs("at a fabric edge");
  end

  always @(s_axis_tready or vox_valid or vox_row_end or vox_vol_end or pll_locked or status_error or vox_data) begin
    if (watching) check_outputs("after a change");
  end

  // Core clock seen at the forwarded clock port
  bit clock_watching = 1'b0;
  bit clock_unknown = 1'b0;
  int core_edges = 0;

  always @(vox_clk) begin
    if (clock_watching) begin
      if ($isunknown(vox_clk)) begin
        if (!clock_unknown) fail("vox_clk is unknown");
        clock_unknown = 1'b1;
      end else if (vox_clk) begin
        core_edges++;
      end
    end
  end

  // Sequence
  // The design's own assertions are held off until the reset has acted,
  // because before it every register is unknown. In shift they stay off, since
  // the forced clock gates run the functional logic on scan data.
  initial begin
    $assertoff(0, dut);
    #(UNRESET_NS + DRIVE_DELAY);
    rst_n = 1'b0;
    s_axis_aresetn = 1'b0;
    #(RESET_NS);
    watching = 1'b1;
    clock_watching = 1'b1;
    check_outputs("at the end of the reset pulse");
    rst_n = 1'b1;
    s_axis_aresetn = 1'b1;

    // In shift every register loads scan data once the reset is released,
    // which the RTL does not model, so only the clock is watched from there.
    if (mode == "shift") begin
      watching = 1'b0;
    end else begin
      $asserton(0, dut);
    end
    #(WATCH_NS);
    if (mode != "shift") begin
      check_outputs("at the end of the run");
      if (outputs_known() != '1) begin
        fail($sformatf("outputs still unknown at the end of the run (mask %b)", ~outputs_known()));
      end
    end

    if (core_edges < MIN_CORE_EDGES) begin
      fail($sformatf("vox_clk rose %0d times in %0.0f ns after reset", core_edges, WATCH_NS));
    end
    if (mode == "func" && pll_running && pll_locked !== 1'b1) begin
      fail("the PLL never took over the core clock");
    end
    if (!pll_running && pll_locked !== 1'b0) begin
      fail("pll_locked is high with the PLL stopped");
    end

    $display("RESET CHECK case=%s mode=%s pll=%s core_edges=%0d pll_locked=%b tready=%b vox_valid=%b status_error=%b",
             test_case, mode, pll_running ? "running" : "stopped", core_edges, pll_locked, s_axis_tready, vox_valid,
             status_error);
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
