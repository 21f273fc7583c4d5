// The input FIFO against a mutant copy, both behind the top's four reset
// synchronizers. One step of the global clock stands for 0.1 ns. The fabric
// clock runs at its specified 1.0 ns from any phase, and the core clock is
// free but never faster than 0.8 ns in either phase, which covers the
// specified 0.889 ns, the reference clock and a stopped clock. Every pulse of
// either reset spans at least RESET_EDGES rising edges of each clock, half of
// what the specified 64 ns gives the slowest core clock.
module input_fifo_miter #(
  parameter int RESET_EDGES = 4,
  parameter int FABRIC_HALF = 5,
  parameter int CORE_HALF = 4,
  parameter bit CHECK_WORD = 1,
  parameter bit REACH = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        s_axis_aresetn,
  input logic [63:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic        s_axis_tlast,
  input logic        word_take
);

  logic [4:0] fabric_phase;
  logic       s_axis_aclk;

  assign s_axis_aclk = fabric_phase < 5'(FABRIC_HALF);

  always @($global_clock) begin
    fabric_phase <= (fabric_phase == 5'(2 * FABRIC_HALF - 1)) ? 5'd0 : fabric_phase + 5'd1;
  end

  // Resets as in the top
  logic core_rst_n;
  logic core_clear_n;
  logic fabric_rst_n;
  logic fabric_clear_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_core_clear (
    .clk       (clk),
    .rst_in_n  (s_axis_aresetn),
    .scan_mode (1'b0),
    .rst_out_n (core_clear_n)
  );

  reset_sync u_fabric_reset (
    .clk       (s_axis_aclk),
    .rst_in_n  (s_axis_aresetn),
    .scan_mode (1'b0),
    .rst_out_n (fabric_rst_n)
  );

  reset_sync u_fabric_clear (
    .clk       (s_axis_aclk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (fabric_clear_n)
  );

  // Both copies
  logic        original_ready;
  logic        original_valid;
  logic [63:0] original_data;
  logic        original_last;
  logic        original_start;
  logic        mutant_ready;
  logic        mutant_valid;
  logic [63:0] mutant_data;
  logic        mutant_last;
  logic        mutant_start;

  input_fifo u_original (
    .s_axis_aclk    (s_axis_aclk),
    .fabric_rst_n   (fabric_rst_n),
    .fabric_clear_n (fabric_clear_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (original_ready),
    .s_axis_tlast   (s_axis_tlast),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_clear_n   (core_clear_n),
    .word_valid     (original_valid),
    .word_data      (original_data),
    .word_last      (original_last),
    .word_start     (original_start),
    .word_take      (word_take)
  );

  input_fifo_mutant u_mutant (
    .s_axis_aclk    (s_axis_aclk),
    .fabric_rst_n   (fabric_rst_n),
    .fabric_clear_n (fabric_clear_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (mutant_ready),
    .s_axis_tlast   (s_axis_tlast),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_clear_n   (core_clear_n),
    .word_valid     (mutant_valid),
    .word_data      (mutant_data),
    .word_last      (mutant_last),
    .word_start     (mutant_start),
    .word_take      (word_take)
  );

  // Environment
  logic       core_before;
  logic       fabric_before;
  logic       rst_n_before;
  logic       aresetn_before;
  logic [3:0] core_hold;
  logic [3:0] rst_n_core_edges;
  logic [3:0] rst_n_fabric_edges;
  logic [3:0] aresetn_core_edges;
  logic [3:0] aresetn_fabric_edges;
  logic       rst_n_done;
  logic       aresetn_done;
  logic       core_rise;
  logic       fabric_rise;

  assign core_rise = clk && !core_before;
  assign fabric_rise = s_axis_aclk && !fabric_before;

  initial begin
    rst_n_core_edges = '0;
    rst_n_fabric_edges = '0;
    aresetn_core_edges = '0;
    aresetn_fabric_edges = '0;
    rst_n_done = 1'b0;
    aresetn_done = 1'b0;
  end

  always @($global_clock) begin
    core_before <= clk;
    fabric_before <= s_axis_aclk;
    rst_n_before <= rst_n;
    aresetn_before <= s_axis_aresetn;

    if (clk != core_before) begin
      core_hold <= 4'd1;
    end else if (core_hold < 4'(CORE_HALF)) begin
      core_hold <= core_hold + 4'd1;
    end

    if (rst_n) begin
      rst_n_core_edges <= '0;
      rst_n_fabric_edges <= '0;
    end else begin
      if (core_rise && rst_n_core_edges != 4'hf) rst_n_core_edges <= rst_n_core_edges + 4'd1;
      if (fabric_rise && rst_n_fabric_edges != 4'hf) rst_n_fabric_edges <= rst_n_fabric_edges + 4'd1;
    end

    if (s_axis_aresetn) begin
      aresetn_core_edges <= '0;
      aresetn_fabric_edges <= '0;
    end else begin
      if (core_rise && aresetn_core_edges != 4'hf) aresetn_core_edges <= aresetn_core_edges + 4'd1;
      if (fabric_rise && aresetn_fabric_edges != 4'hf) aresetn_fabric_edges <= aresetn_fabric_edges + 4'd1;
    end

    if (rst_n && !rst_n_before) rst_n_done <= 1'b1;
    if (s_axis_aresetn && !aresetn_before) aresetn_done <= 1'b1;
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!s_axis_aresetn);
      assume (fabric_phase < 5'(2 * FABRIC_HALF));
      assume (core_hold <= 4'(CORE_HALF));
    end else begin
      if (clk != core_before) begin
        assume (core_hold >= 4'(CORE_HALF));
      end
      if (rst_n && !rst_n_before) begin
        assume (rst_n_core_edges >= 4'(RESET_EDGES) && rst_n_fabric_edges >= 4'(RESET_EDGES));
      end
      if (s_axis_aresetn && !aresetn_before) begin
        assume (aresetn_core_edges >= 4'(RESET_EDGES) && aresetn_fabric_edges >= 4'(RESET_EDGES));
      end
    end
  end

  // Ports
  // A word register is loaded only as a word is read, so its bits are
  // compared while word_valid is high. Without CHECK_WORD the entries fall
  // out of the proof's cone.
  always @* begin
    if (rst_n_done && aresetn_done) begin
      assert (original_ready == mutant_ready);
      assert (original_valid == mutant_valid);
      if (CHECK_WORD && original_valid) begin
        assert (original_data == mutant_data);
        assert (original_last == mutant_last);
        assert (original_start == mutant_start);
      end
    end
  end

  // Reach
  // With REACH set, the miter claims that no word is ever taken after both
  // resets, which the tool must refute.
  if (REACH) begin : g_reach
    always @* begin
      if (rst_n_done && aresetn_done) begin
        assert (!(original_valid && word_take));
      end
    end
  end

endmodule
