// The voxel queue against a mutant copy, with free inputs and a free rst_n,
// from a start of zeros or, in task anystart, from any state
module voxel_queue_miter #(
  parameter int DEPTH = 22
) (
  input logic              clk,
  input logic              rst_n,
  input logic              push,
  input logic signed [9:0] push_first_beam,
  input logic [6:0]        push_azimuth_phase,
  input logic signed [9:0] push_first_sample,
  input logic [6:0]        push_range_phase,
  input logic              push_row_end,
  input logic              pop
);

  logic [36:0] original_outputs;
  logic [36:0] mutant_outputs;

  voxel_queue #(
    .DEPTH (DEPTH)
  ) u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .push               (push),
    .push_first_beam    (push_first_beam),
    .push_azimuth_phase (push_azimuth_phase),
    .push_first_sample  (push_first_sample),
    .push_range_phase   (push_range_phase),
    .push_row_end       (push_row_end),
    .pop                (pop),
    .head_valid         (original_outputs[36]),
    .next_valid         (original_outputs[35]),
    .head_first_beam    (original_outputs[34:25]),
    .head_azimuth_phase (original_outputs[24:18]),
    .head_first_sample  (original_outputs[17:8]),
    .head_range_phase   (original_outputs[7:1]),
    .head_row_end       (original_outputs[0])
  );

  voxel_queue_mutant #(
    .DEPTH (DEPTH)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .push               (push),
    .push_first_beam    (push_first_beam),
    .push_azimuth_phase (push_azimuth_phase),
    .push_first_sample  (push_first_sample),
    .push_range_phase   (push_range_phase),
    .push_row_end       (push_row_end),
    .pop                (pop),
    .head_valid         (mutant_outputs[36]),
    .next_valid         (mutant_outputs[35]),
    .head_first_beam    (mutant_outputs[34:25]),
    .head_azimuth_phase (mutant_outputs[24:18]),
    .head_first_sample  (mutant_outputs[17:8]),
    .head_range_phase   (mutant_outputs[7:1]),
    .head_row_end       (mutant_outputs[0])
  );

  always @* begin
    assert (original_outputs == mutant_outputs);
  end

endmodule
