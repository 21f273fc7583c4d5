// Ring of eight plane slots: busy, loaded, missing, plane and volume parity
// per slot. A slot is released when its volume has issued its last voxel, or
// when the row at the head of the issue stage lies in a cell past the
// plane's last reader. Both are levels, so a plane that is claimed after that
// point is released again at once and cannot block the ring. Readiness and
// elevation mask are registered for every row queue entry.
module ring_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       claim,
  input  logic [5:0] claim_plane,
  input  logic       claim_volume,
  input  logic       load,
  input  logic [2:0] load_slot,
  input  logic       load_missing,
  input  logic       active,
  input  logic       active_parity,
  input  logic [5:0] head_cell,
  input  logic [1:0] finished,
  input  logic [5:0] planes_m1,
  input  logic [5:0] entry_cell [4],
  input  logic       entry_in_sector [4],
  output logic       entry_ready [4],
  output logic [3:0] entry_mask [4],
  output logic [7:0] ring_free
);

  logic [7:0] free;
  logic [7:0] loaded;
  logic [7:0] missing;
  logic [5:0] plane [8];
  logic [7:0] volume;
  logic [7:0] release_slot;
  logic [7:0] free_next;

  // Release
  for (genvar slot = 0; slot < 8; slot++) begin : g_release
    logic behind_head;

    assign behind_head = active && volume[slot] == active_parity && {1'b0, plane[slot]} + 7'd1 < {1'b0, head_cell};
    assign release_slot[slot] = !free[slot] && (behind_head || finished[volume[slot]]);
  end

  // Slot state
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (claim && claim_plane[2:0] == 3'(slot)) begin
        free_next[slot] = 1'b0;
      end else if (load && load_slot == 3'(slot)) begin
        free_next[slot] = free[slot];
      end else begin
        free_next[slot] = free[slot] || release_slot[slot];
      end
    end
  end

  // The port has a register of its own, so that it does not carry the load
  // of the readiness logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      ring_free <= '1;
      loaded <= '0;
      missing <= '0;
      volume <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        plane[slot] <= '0;
      end
    end else begin
      free <= free_next;
      ring_free <= free_next;
      for (int slot = 0; slot < 8; slot++) begin
        if (claim && claim_plane[2:0] == 3'(slot)) begin
          loaded[slot] <= 1'b0;
          missing[slot] <= 1'b0;
          plane[slot] <= claim_plane;
          volume[slot] <= claim_volume;
        end else if (load && load_slot == 3'(slot)) begin
          loaded[slot] <= 1'b1;
          missing[slot] <= load_missing;
        end
      end
    end
  end

  // Planes c-1 .. c+2 of a row: ready when each one inside the volume is loaded
  // A row is read one cycle after this register, and its planes only ever
  // become ready, so the delay is safe.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [3:0] needed;
    logic [3:0] present;
    logic [3:0] mask;

    for (genvar offset = 0; offset < 4; offset++) begin : g_plane
      logic [6:0] wanted;
      logic [2:0] slot;

      assign wanted = {1'b0, entry_cell[entry]} + 7'(offset) - 7'd1;
      assign slot = wanted[2:0];
      assign needed[offset] = !wanted[6] && wanted[5:0] <= planes_m1;
      assign present[offset] = !free[slot] && loaded[slot] && volume[slot] == active_parity && plane[slot] == wanted[5:0];
      assign mask[offset] = needed[offset] && present[offset] && !missing[slot] && entry_in_sector[entry];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_ready[entry] <= 1'b0;
        entry_mask[entry] <= '0;
      end else begin
        entry_ready[entry] <= &(~needed | present);
        entry_mask[entry] <= mask;
      end
    end
  end

endmodule
