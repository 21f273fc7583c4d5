// Bank addresses, element masks and low bits of a 4x4 window. Bank r + 4q
// reads the window beam of residue r and the octet of parity q, both clamped
// into the plane, so its address is {beam div 4, octet div 2}.
module window_generator (
  input  logic signed [9:0] first_beam,
  input  logic signed [9:0] first_sample,
  output logic [55:0]       bank_addr,
  output logic [1:0]        beam_lo,
  output logic [3:0]        sample_lo,
  output logic [3:0]        beam_mask,
  output logic [3:0]        sample_mask
);

  logic signed [7:0] beam_group;
  logic signed [5:0] octet_pair;
  logic [3:0] beam_row [4];
  logic [2:0] octet_row [2];

  assign beam_lo = first_beam[1:0];
  assign sample_lo = first_sample[3:0];
  assign beam_group = 8'(first_beam >>> 2);
  assign octet_pair = 6'(first_sample >>> 4);

  // Elements inside the plane
  for (genvar offset = 0; offset < 4; offset++) begin : g_mask
    logic signed [10:0] beam;
    logic signed [10:0] sample;

    assign beam = 11'(first_beam) + 11'(offset);
    assign sample = 11'(first_sample) + 11'(offset);
    assign beam_mask[offset] = beam >= 0 && beam <= 63;
    assign sample_mask[offset] = sample >= 0 && sample <= 127;
  end

  // Beam row of each residue, one group up for residues below b0 mod 4
  for (genvar residue = 0; residue < 4; residue++) begin : g_beam
    logic signed [8:0] group;

    assign group = 9'(beam_group) + (2'(residue) < first_beam[1:0] ? 9'sd1 : 9'sd0);
    assign beam_row[residue] = group < 0 ? 4'd0 : group > 15 ? 4'd15 : group[3:0];
  end

  // Octet pair of each parity, where an odd s0 div 8 puts the even octet in the next pair
  for (genvar parity = 0; parity < 2; parity++) begin : g_octet
    logic signed [6:0] pair;

    assign pair = 7'(octet_pair) + (parity == 0 && first_sample[3] ? 7'sd1 : 7'sd0);
    assign octet_row[parity] = pair < 0 ? 3'd0 : pair > 7 ? 3'd7 : pair[2:0];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_address
    assign bank_addr[7*bank +: 7] = {beam_row[bank % 4], octet_row[bank / 4]};
  end

endmodule
