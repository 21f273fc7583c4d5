// PLL control on the reference clock.
// After reset it programs the dividers, waits until the synchronized lock has
// been high for 16 consecutive cycles and moves the clock switch to the PLL.
// A settings request from the core moves the core back to the reference clock,
// loads the new dividers with the PLL powered down and answers the request,
// and the PLL then relocks as after reset. In bypass the PLL stays powered down.
module pll_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pll_bypass,
  input  logic        lock,
  input  logic        ref_active,
  input  logic        pll_active,
  input  logic        request,
  input  logic [15:0] settings,
  output logic        done,
  output logic        pd,
  output logic [7:0]  fb_div,
  output logic [3:0]  ref_div,
  output logic [3:0]  out_div,
  output logic        select_pll,
  output logic        pll_locked
);

  localparam int LOCK_CYCLES = 16;

  typedef enum logic [2:0] {
    POWER_DOWN,
    LOCKING,
    SWITCHING,
    RUNNING,
    LEAVING,
    APPLY
  } state_t;

  state_t     state;
  state_t     next_state;
  logic       bypass_seen;
  logic       lock_seen;
  logic       request_seen;
  logic       accept;
  logic [3:0] lock_count;
  logic       lock_stable;

  sync_bit u_bypass_sync (
    .clk (clk),
    .d   (pll_bypass),
    .q   (bypass_seen)
  );

  sync_bit u_lock_sync (
    .clk (clk),
    .d   (lock),
    .q   (lock_seen)
  );

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign accept = request_seen & ~done;
  assign lock_stable = lock_seen & (lock_count == 4'(LOCK_CYCLES - 1));

  // lock debounce
  always_ff @(posedge clk) begin
    if (!rst_n || state != LOCKING || !lock_seen) begin
      lock_count <= '0;
    end else if (!lock_stable) begin
      lock_count <= lock_count + 4'd1;
    end
  end

  // sequence
  always_comb begin
    next_state = state;
    case (state)
      POWER_DOWN: begin
        if (accept) begin
          next_state = LEAVING;
        end else if (!bypass_seen) begin
          next_state = LOCKING;
        end
      end
      LOCKING: begin
        if (accept) begin
          next_state = LEAVING;
        end else if (bypass_seen) begin
          next_state = POWER_DOWN;
        end else if (lock_stable) begin
          next_state = SWITCHING;
        end
      end
      SWITCHING: begin
        if (pll_active && !ref_active) begin
          next_state = RUNNING;
        end
      end
      RUNNING: begin
        if (accept || bypass_seen) begin
          next_state = LEAVING;
        end
      end
      LEAVING: begin
        if (ref_active && accept) begin
          next_state = APPLY;
        end else if (ref_active) begin
          next_state = POWER_DOWN;
        end
      end
      default: begin
        next_state = POWER_DOWN;
      end
    endcase
  end

  // The PLL keeps running until the switch has left it, because the switch
  // needs PLL edges to close its gate. Power-down then covers the divider
  // change, which is loaded at the end of APPLY.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_DOWN;
      pd <= 1'b1;
      select_pll <= 1'b0;
      pll_locked <= 1'b0;
    end else begin
      state <= next_state;
      pd <= bypass_seen || next_state == POWER_DOWN || next_state == APPLY || (next_state == LEAVING && pd);
      select_pll <= next_state == SWITCHING || next_state == RUNNING;
      pll_locked <= next_state == RUNNING;
    end
  end

  // Settings are stable here, because the core holds them until it sees done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_div <= 8'd9;
      ref_div <= 4'd1;
      out_div <= 4'd1;
    end else if (state == APPLY) begin
      fb_div <= settings[7:0];
      ref_div <= (settings[11:8] == 4'd0) ? 4'd1 : settings[11:8];
      out_div <= (settings[15:12] == 4'd0) ? 4'd1 : settings[15:12];
    end
  end

  // request handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (state == APPLY) begin
      done <= 1'b1;
    end else if (!request_seen) begin
      done <= 1'b0;
    end
  end

endmodule
