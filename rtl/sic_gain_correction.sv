// Gain correction 1/K on a complex pair

module sic_gain_correction
  import sic_pkg::*;
(
  input  logic                        clk_first,
  input  logic                        clk_second,
  input  logic                        bypass,
  input  logic signed [WORD_BITS-1:0] real_in,
  input  logic signed [WORD_BITS-1:0] imag_in,
  output logic signed [WORD_BITS+1:0] real_out,
  output logic signed [WORD_BITS+1:0] imag_out
);

  localparam int WIDE_BITS = WORD_BITS + 2;

  logic signed [WIDE_BITS-1:0] value [2];
  logic signed [WIDE_BITS-1:0] positive_sum [2];
  logic signed [WIDE_BITS-1:0] negative_sum [2];
  logic signed [WIDE_BITS-1:0] positive_next [2];
  logic signed [WIDE_BITS-1:0] negative_next [2];
  logic signed [WIDE_BITS-1:0] positive_q [2];
  logic signed [WIDE_BITS-1:0] negative_q [2];
  logic signed [WIDE_BITS-1:0] result [2];

  assign value[0] = WIDE_BITS'(real_in);
  assign value[1] = WIDE_BITS'(imag_in);

  // Split the six terms into two three-input sums
  for (genvar p = 0; p < 2; p++) begin : g_part
    assign positive_sum[p] = (value[p] >>> 1) + (value[p] >>> 3) - (value[p] >>> 6);
    assign negative_sum[p] = (value[p] >>> 9) + (value[p] >>> 13) + (value[p] >>> 14);
    assign positive_next[p] = bypass ? value[p] : positive_sum[p];
    assign negative_next[p] = bypass ? WIDE_BITS'(0) : negative_sum[p];
  end

  always_ff @(posedge clk_first) begin
    positive_q <= positive_next;
    negative_q <= negative_next;
  end

  // Combine the sums
  for (genvar p = 0; p < 2; p++) begin : g_combine
    assign result[p] = positive_q[p] - negative_q[p];
  end

  always_ff @(posedge clk_second) begin
    real_out <= result[0];
    imag_out <= result[1];
  end

endmodule
