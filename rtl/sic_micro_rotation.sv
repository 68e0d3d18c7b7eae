// CORDIC micro-rotation step

module sic_micro_rotation
  import sic_pkg::*;
(
  input  logic [4:0]                    step,
  input  logic                          direction,
  input  logic                          linear,
  input  logic                          hold,
  input  logic signed [LINEAR_BITS-1:0] x_in,
  input  logic signed [LINEAR_BITS-1:0] y_in,
  output logic signed [LINEAR_BITS-1:0] x_out,
  output logic signed [LINEAR_BITS-1:0] y_out
);

  localparam int SHIFTED_BITS = LINEAR_BITS + LEADING_STEPS + 1;

  logic signed [SHIFTED_BITS-1:0] x_scaled;
  logic signed [SHIFTED_BITS-1:0] y_scaled;
  logic signed [SHIFTED_BITS-1:0] x_shifted;
  logic signed [SHIFTED_BITS-1:0] y_shifted;
  logic signed [LINEAR_BITS-1:0]  x_term;
  logic signed [LINEAR_BITS-1:0]  y_term;
  logic                           x_round;
  logic                           y_round;
  logic signed [LINEAR_BITS-1:0]  x_addend;
  logic signed [LINEAR_BITS-1:0]  y_addend;
  logic                           x_carry;
  logic                           y_carry;

  // Shift by m = step - LEADING_STEPS, left for the leading freeze steps
  // One extra bit below the value brings the bit below the cut out of the same shifter, as the
  // term's rounding bit. Steps up to m = 0 cut only zeros.
  assign x_scaled = SHIFTED_BITS'(x_in) <<< (LEADING_STEPS + 1);
  assign y_scaled = SHIFTED_BITS'(y_in) <<< (LEADING_STEPS + 1);
  assign x_shifted = x_scaled >>> step;
  assign y_shifted = y_scaled >>> step;

  // Select the terms
  assign x_term = hold ? LINEAR_BITS'(0) : x_shifted[LINEAR_BITS:1];
  assign y_term = (hold || linear) ? LINEAR_BITS'(0) : y_shifted[LINEAR_BITS:1];
  assign x_round = !hold && x_shifted[0];
  assign y_round = !hold && !linear && y_shifted[0];

  // Add or subtract each term with its rounding bit as the carry
  // Direction 1 turns counterclockwise. A subtraction inverts the term and the rounding bit, whose
  // inverse stands in for the two's complement carry.
  assign x_addend = direction ? ~y_term : y_term;
  assign x_carry = direction ? !y_round : y_round;
  assign y_addend = direction ? x_term : ~x_term;
  assign y_carry = direction ? x_round : !x_round;

  assign x_out = x_in + x_addend + LINEAR_BITS'(x_carry);
  assign y_out = y_in + y_addend + LINEAR_BITS'(y_carry);

endmodule
