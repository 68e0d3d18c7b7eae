// CORDIC micro-rotation step

module sic_micro_rotation
  import sic_pkg::*;
(
  input  logic [4:0]                shift,
  input  logic                      direction,
  input  logic                      linear,
  input  logic                      hold,
  input  logic signed [WORD_BITS+1:0] x_in,
  input  logic signed [WORD_BITS+1:0] y_in,
  output logic signed [WORD_BITS+1:0] x_out,
  output logic signed [WORD_BITS+1:0] y_out
);

  logic signed [WORD_BITS+1:0] x_shifted;
  logic signed [WORD_BITS+1:0] y_shifted;
  logic signed [WORD_BITS+1:0] x_term;
  logic signed [WORD_BITS+1:0] y_term;

  // Select the shifted terms
  assign x_shifted = x_in >>> shift;
  assign y_shifted = y_in >>> shift;
  assign x_term = hold ? (WORD_BITS+2)'(0) : x_shifted;
  assign y_term = (hold || linear) ? (WORD_BITS+2)'(0) : y_shifted;

  // Direction 1 turns counterclockwise
  assign x_out = direction ? x_in - y_term : x_in + y_term;
  assign y_out = direction ? y_in + x_term : y_in - x_term;

endmodule
