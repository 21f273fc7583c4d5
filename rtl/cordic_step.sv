// One CORDIC vectoring iteration, rotating towards y = 0. Both directions
// are added at once and the sign of y only selects between them, because
// the sign would otherwise sit in front of every adder bit.
module cordic_step (
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic signed [19:0] angle_in,
  input  logic signed [23:0] x_shifted,
  input  logic signed [23:0] y_shifted,
  input  logic signed [19:0] angle_step,
  input  logic [2:0]         y_negative,
  output logic signed [23:0] x_out,
  output logic signed [23:0] y_out,
  output logic signed [19:0] angle_out
);

  logic signed [23:0] x_up;
  logic signed [23:0] x_down;
  logic signed [23:0] y_up;
  logic signed [23:0] y_down;

  assign x_up = x_in + y_shifted;
  assign x_down = x_in - y_shifted;
  assign y_up = y_in + x_shifted;
  assign y_down = y_in - x_shifted;

  assign x_out = y_negative[0] ? x_down : x_up;
  assign y_out = y_negative[1] ? y_up : y_down;
  assign angle_out = y_negative[2] ? angle_in - angle_step : angle_in + angle_step;

endmodule
