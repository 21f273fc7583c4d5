// Reset synchronizer: asserts asynchronously, releases on clk
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] hold_n;
  logic       release_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      hold_n <= 2'b00;
    end else begin
      hold_n <= {hold_n[0], 1'b1};
    end
  end

  // The last flop has no reset, so the synchronous-reset logic behind it
  // sees assertion and release both on its own clock edge.
  always_ff @(posedge clk) begin
    release_n <= hold_n[1];
  end

  // Scan bypass as an instantiated cell, so that synthesis cannot fold the raw
  // reset into the synchronous-reset logic behind it.
  logic functional;

  assign functional = ~scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (scan_mode),
    .B1 (release_n),
    .B2 (functional),
    .Y  (rst_out_n)
  );

endmodule
