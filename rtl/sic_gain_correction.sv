// Gain correction 1/K on a complex pair

module sic_gain_correction
  import sic_pkg::*;
(
  input  logic                         clk_first,
  input  logic                         clk_second,
  input  logic                         bypass,
  input  logic signed [INNER_BITS-1:0] real_in,
  input  logic signed [INNER_BITS-1:0] imag_in,
  output logic signed [INNER_BITS-1:0] real_out,
  output logic signed [INNER_BITS-1:0] imag_out
);

  localparam int SMALL_BITS = INNER_BITS - 8;

  logic signed [INNER_BITS-1:0] value [2];
  logic signed [INNER_BITS-1:0] result [2];

  assign value[0] = real_in;
  assign value[1] = imag_in;

  // Split the six rounded terms into two three-term sums
  // Each term's rounding bit is the bit below its cut and joins its sum as one more addend.
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic signed [INNER_BITS-1:0] positive_round;
    logic signed [INNER_BITS-1:0] negative_round;
    logic signed [INNER_BITS-1:0] positive_sum;
    logic signed [INNER_BITS-1:0] negative_sum;
    logic signed [INNER_BITS-1:0] positive_q;
    logic signed [SMALL_BITS-1:0] negative_q;

    assign positive_round = INNER_BITS'(value[p][0]) + INNER_BITS'(value[p][2]) - INNER_BITS'(value[p][5]);
    assign negative_round = INNER_BITS'(value[p][8]) + INNER_BITS'(value[p][12]) + INNER_BITS'(value[p][13]);
    assign positive_sum = (value[p] >>> 1) + (value[p] >>> 3) - (value[p] >>> 6) + positive_round;
    assign negative_sum = (value[p] >>> 9) + (value[p] >>> 13) + (value[p] >>> 14) + negative_round;

    // Register the sums and combine them
    always_ff @(posedge clk_first) begin
      positive_q <= bypass ? value[p] : positive_sum;
      negative_q <= bypass ? SMALL_BITS'(0) : negative_sum[SMALL_BITS-1:0];
    end

    assign result[p] = positive_q - INNER_BITS'(negative_q);
  end

  always_ff @(posedge clk_second) begin
    real_out <= result[0];
    imag_out <= result[1];
  end

endmodule
