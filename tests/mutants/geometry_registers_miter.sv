// The geometry registers against a mutant copy, from a start of zeros, with
// free inputs and a free rst_n. With PROTOCOL set, a volume start arrives only
// after every beat has been written since the last reset, as the parser writes
// all seven beats ahead of every cfg_start.
module geometry_registers_miter #(
  parameter bit PROTOCOL = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic [2:0]  write_beat,
  input logic [63:0] write_data,
  input logic        start_request,
  input logic        start_arrived,
  input logic        volume_done
);

  logic [305:0] original_outputs;
  logic [305:0] mutant_outputs;

  geometry_registers u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .write (write), .write_beat (write_beat), .write_data (write_data),
    .start_request (start_request), .start_arrived (start_arrived), .volume_done (volume_done),
    .ready (original_outputs[0]), .active (original_outputs[1]),
    .active_parity (original_outputs[2]), .start (original_outputs[3]),
    .finished (original_outputs[5:4]), .nx_m1 (original_outputs[13:6]),
    .ny_m1 (original_outputs[21:14]), .nz_m1 (original_outputs[29:22]),
    .planes_m1 (original_outputs[35:30]), .x0 (original_outputs[55:36]),
    .dx (original_outputs[75:56]), .y0 (original_outputs[95:76]),
    .dy (original_outputs[115:96]), .z0 (original_outputs[135:116]),
    .dz (original_outputs[155:136]), .el_scale (original_outputs[173:156]),
    .el_offset (original_outputs[205:174]), .az_scale (original_outputs[223:206]),
    .az_offset (original_outputs[255:224]), .rg_scale (original_outputs[273:256]),
    .rg_offset (original_outputs[305:274])
  );

  geometry_registers_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .write (write), .write_beat (write_beat), .write_data (write_data),
    .start_request (start_request), .start_arrived (start_arrived), .volume_done (volume_done),
    .ready (mutant_outputs[0]), .active (mutant_outputs[1]),
    .active_parity (mutant_outputs[2]), .start (mutant_outputs[3]),
    .finished (mutant_outputs[5:4]), .nx_m1 (mutant_outputs[13:6]),
    .ny_m1 (mutant_outputs[21:14]), .nz_m1 (mutant_outputs[29:22]),
    .planes_m1 (mutant_outputs[35:30]), .x0 (mutant_outputs[55:36]),
    .dx (mutant_outputs[75:56]), .y0 (mutant_outputs[95:76]),
    .dy (mutant_outputs[115:96]), .z0 (mutant_outputs[135:116]),
    .dz (mutant_outputs[155:136]), .el_scale (mutant_outputs[173:156]),
    .el_offset (mutant_outputs[205:174]), .az_scale (mutant_outputs[223:206]),
    .az_offset (mutant_outputs[255:224]), .rg_scale (mutant_outputs[273:256]),
    .rg_offset (mutant_outputs[305:274])
  );

  // Beats written since the last reset edge
  logic [7:1] written = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write && write_beat != 3'd0) begin
      written[write_beat] <= 1'b1;
    end
  end

  always @* begin
    if (PROTOCOL && start_arrived) begin
      assume (&written && rst_n);
    end
    assert (original_outputs == mutant_outputs);
  end

endmodule
