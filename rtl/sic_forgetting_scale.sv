// Forgetting scale on a stored complex entry

module sic_forgetting_scale
  import sic_pkg::*;
(
  input  logic                         clk_first,
  input  logic                         clk_second,
  input  logic                         bypass,
  input  logic [3:0]                   exponent,
  input  logic signed [ENTRY_BITS-1:0] real_in,
  input  logic signed [ENTRY_BITS-1:0] imag_in,
  output logic signed [WORD_BITS-1:0]  real_out,
  output logic signed [WORD_BITS-1:0]  imag_out
);

  localparam int WIDE_BITS = WORD_BITS + 2;
  localparam int SMALL_BITS = WIDE_BITS - 10;

  logic signed [WIDE_BITS-1:0] value [2];
  logic signed [WIDE_BITS-1:0] first_term [2];
  logic signed [WIDE_BITS-1:0] second_term [2];
  logic signed [WIDE_BITS-1:0] third_term [2];
  logic signed [WIDE_BITS-1:0] result [2];

  // Widen the stored entries to Q6.14
  assign value[0] = WIDE_BITS'(real_in) <<< 4;
  assign value[1] = WIDE_BITS'(imag_in) <<< 4;

  // Select the shifted terms
  // A term whose shift is 19 or more is dropped. The registers keep k within 4 to 8, and 8 takes
  // the default arm.
  for (genvar p = 0; p < 2; p++) begin : g_terms
    always_comb begin
      first_term[p] = '0;
      second_term[p] = '0;
      third_term[p] = '0;
      if (!bypass) begin
        case (exponent)
          4'd4: begin
            first_term[p] = value[p] >>> 5;
            second_term[p] = value[p] >>> 11;
            third_term[p] = value[p] >>> 16;
          end
          4'd5: begin
            first_term[p] = value[p] >>> 6;
            second_term[p] = value[p] >>> 13;
          end
          4'd6: begin
            first_term[p] = value[p] >>> 7;
            second_term[p] = value[p] >>> 15;
          end
          4'd7: begin
            first_term[p] = value[p] >>> 8;
            second_term[p] = value[p] >>> 17;
          end
          default: begin
            first_term[p] = value[p] >>> 9;
          end
        endcase
      end
    end
  end

  // Register the partial sums and subtract the small terms
  for (genvar p = 0; p < 2; p++) begin : g_combine
    logic signed [WIDE_BITS-1:0]  kept_q;
    logic signed [SMALL_BITS-1:0] removed_q;

    always_ff @(posedge clk_first) begin
      kept_q <= value[p] - first_term[p];
      removed_q <= SMALL_BITS'(second_term[p] + third_term[p]);
    end

    assign result[p] = kept_q - WIDE_BITS'(removed_q);
  end

  always_ff @(posedge clk_second) begin
    real_out <= result[0][WORD_BITS-1:0];
    imag_out <= result[1][WORD_BITS-1:0];
  end

endmodule
