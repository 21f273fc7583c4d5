// Behavioural model of the imaging PLL macro
`timescale 1ps/1ps

module imaging_pll (
  input        ref_clk,
  input        pd,
  input  [7:0] fb_div,
  input  [3:0] ref_div,
  input  [3:0] out_div,
  output       clk_out,
  output       lock
);

  localparam integer LOCK_CYCLES = 32;

  // reference period
  realtime last_ref_edge;
  reg      ref_edge_seen;
  real     ref_period;
  reg      ref_period_known;

  initial begin
    last_ref_edge = 0;
    ref_edge_seen = 1'b0;
    ref_period = 0.0;
    ref_period_known = 1'b0;
  end

  always @(posedge ref_clk) begin
    if (ref_edge_seen) begin
      ref_period <= $realtime - last_ref_edge;
      ref_period_known <= 1'b1;
    end
    last_ref_edge <= $realtime;
    ref_edge_seen <= 1'b1;
  end

  // settings and lock count
  wire [15:0] settings = {out_div, ref_div, fb_div};
  reg  [15:0] held_settings;
  integer     stable_cycles;
  reg         running;
  reg         locked;

  initial begin
    held_settings = 16'd0;
    stable_cycles = 0;
    running = 1'b0;
    locked = 1'b0;
  end

  always @(posedge ref_clk) begin
    if (pd !== 1'b0 || ^settings === 1'bx || fb_div == 8'd0 || settings != held_settings) begin
      held_settings <= settings;
      stable_cycles <= 0;
      running <= 1'b0;
      locked <= 1'b0;
    end else begin
      if (stable_cycles < LOCK_CYCLES) begin
        stable_cycles <= stable_cycles + 1;
      end
      running <= ref_period_known;
      locked <= ref_period_known && stable_cycles >= LOCK_CYCLES - 1;
    end
  end

  // Power-down or a new setting stops the output and drops lock at once,
  // without waiting for the next reference edge.
  wire settled = (pd === 1'b0) && (settings === held_settings);

  // output clock
  real     half_period;
  realtime next_edge;
  integer  reference_divider;
  integer  output_divider;
  reg      oscillator;

  initial begin
    oscillator = 1'b0;
    next_edge = 0;
    forever begin
      if (!running) begin
        oscillator = 1'b0;
        @(posedge running);
        next_edge = $realtime;
      end else begin
        reference_divider = (ref_div == 4'd0) ? 1 : {28'd0, ref_div};
        output_divider = (out_div == 4'd0) ? 1 : {28'd0, out_div};
        half_period = ref_period * reference_divider * output_divider / fb_div / 2.0;
        next_edge = next_edge + half_period;
        if (next_edge > $realtime) begin
          /* verilator lint_off ZERODLY */
          #(next_edge - $realtime);
          /* verilator lint_on ZERODLY */
        end
        oscillator = running && !oscillator;
      end
    end
  end

  assign clk_out = oscillator && settled;
  assign lock = locked && settled;

endmodule
