// The window select takes the 4x4 window out of the eight bank words and puts it
// in beam and sample order. The two banks of one beam residue hold sixteen
// consecutive samples, so we first pick each window sample among those sixteen
// bytes by its offset from sample_lo. Each window beam then takes the residue
// that it falls on, and elements outside the plane are forced to zero.
module window_select (
  input  logic         clk,
  input  logic [511:0] bank_data,
  input  logic [1:0]   beam_lo,
  input  logic [3:0]   sample_lo,
  input  logic [3:0]   beam_mask,
  input  logic [3:0]   sample_mask,
  output logic [127:0] window
);

  // Sample select per beam residue
  logic [7:0] residue_sample [4][4];

  for (genvar residue = 0; residue < 4; residue++) begin : residue_row
    logic [127:0] row;

    assign row = {bank_data[64*(residue+4) +: 64], bank_data[64*residue +: 64]};

    for (genvar i = 0; i < 4; i++) begin : sample_pick
      logic [3:0] position;

      assign position = sample_lo + 4'(i);
      assign residue_sample[residue][i] = row[8*position +: 8];
    end
  end

  // Beam order and masking
  logic [127:0] element;

  for (genvar j = 0; j < 4; j++) begin : beam_pick
    logic [1:0] residue;

    assign residue = beam_lo + 2'(j);

    for (genvar i = 0; i < 4; i++) begin : element_mask
      logic in_plane;

      assign in_plane = beam_mask[j] && sample_mask[i];
      assign element[8*(4*j+i) +: 8] = in_plane ? residue_sample[residue][i] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    window <= element;
  end

endmodule
