// Arctangent of 2^-i in units of 2^-16 rad, rounded
module cordic_angle (
  input  logic [3:0]         iteration,
  output logic signed [19:0] angle
);

  always_comb begin
    case (iteration)
      4'd0: angle = 20'sd51472;
      4'd1: angle = 20'sd30386;
      4'd2: angle = 20'sd16055;
      4'd3: angle = 20'sd8150;
      4'd4: angle = 20'sd4091;
      4'd5: angle = 20'sd2047;
      4'd6: angle = 20'sd1024;
      4'd7: angle = 20'sd512;
      4'd8: angle = 20'sd256;
      4'd9: angle = 20'sd128;
      4'd10: angle = 20'sd64;
      4'd11: angle = 20'sd32;
      4'd12: angle = 20'sd16;
      4'd13: angle = 20'sd8;
      4'd14: angle = 20'sd4;
      default: angle = 20'sd2;
    endcase
  end

endmodule
