// Gain correction 1/K on a complex pair

module sic_gain_correction
  import sic_pkg::*;
(
  input  logic                        clk_first,
  input  logic                        clk_second,
  input  logic                        bypass,
  input  logic signed [WORD_BITS+1:0] real_in,
  input  logic signed [WORD_BITS+1:0] imag_in,
  output logic signed [WORD_BITS+1:0] real_out,
  output logic signed [WORD_BITS+1:0] imag_out
);

  localparam int WIDE_BITS = WORD_BITS + 2;
  localparam int SMALL_BITS = WIDE_BITS - 8;
  localparam logic signed [WIDE_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));
  localparam logic signed [WIDE_BITS-1:0] POSITIVE_HIGH = (WORD_HIGH >>> 1) + (WORD_HIGH >>> 3) - (WORD_HIGH >>> 6);
  localparam logic signed [WIDE_BITS-1:0] POSITIVE_LOW = (WORD_LOW >>> 1) + (WORD_LOW >>> 3) - (WORD_LOW >>> 6);
  localparam logic signed [WIDE_BITS-1:0] NEGATIVE_HIGH = (WORD_HIGH >>> 9) + (WORD_HIGH >>> 13) + (WORD_HIGH >>> 14);
  localparam logic signed [WIDE_BITS-1:0] NEGATIVE_LOW = (WORD_LOW >>> 9) + (WORD_LOW >>> 13) + (WORD_LOW >>> 14);

  logic signed [WIDE_BITS-1:0]  value [2];
  logic signed [WIDE_BITS-1:0]  positive_sum [2];
  logic signed [WIDE_BITS-1:0]  negative_sum [2];
  logic signed [WIDE_BITS-1:0]  positive_next [2];
  logic signed [SMALL_BITS-1:0] negative_next [2];
  logic signed [WIDE_BITS-1:0]  result [2];

  assign value[0] = real_in;
  assign value[1] = imag_in;

  // Split the six terms into two three-input sums
  // A value outside Q6.14 takes the sums of its saturated value. They are selected after the
  // adders, so the range check runs beside the adders instead of ahead of them.
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic high;
    logic low;

    assign high = value[p] > WORD_HIGH;
    assign low = value[p] < WORD_LOW;
    assign positive_sum[p] = (value[p] >>> 1) + (value[p] >>> 3) - (value[p] >>> 6);
    assign negative_sum[p] = (value[p] >>> 9) + (value[p] >>> 13) + (value[p] >>> 14);

    always_comb begin
      if (bypass) begin
        positive_next[p] = high ? WORD_HIGH : (low ? WORD_LOW : value[p]);
        negative_next[p] = SMALL_BITS'(0);
      end else if (high) begin
        positive_next[p] = POSITIVE_HIGH;
        negative_next[p] = SMALL_BITS'(NEGATIVE_HIGH);
      end else if (low) begin
        positive_next[p] = POSITIVE_LOW;
        negative_next[p] = SMALL_BITS'(NEGATIVE_LOW);
      end else begin
        positive_next[p] = positive_sum[p];
        negative_next[p] = negative_sum[p][SMALL_BITS-1:0];
      end
    end
  end

  // Register the sums and combine them
  for (genvar p = 0; p < 2; p++) begin : g_combine
    logic signed [WIDE_BITS-1:0]  positive_q;
    logic signed [SMALL_BITS-1:0] negative_q;

    always_ff @(posedge clk_first) begin
      positive_q <= positive_next[p];
      negative_q <= negative_next[p];
    end

    assign result[p] = positive_q - WIDE_BITS'(negative_q);
  end

  always_ff @(posedge clk_second) begin
    real_out <= result[0];
    imag_out <= result[1];
  end

endmodule
