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
  output logic signed [INNER_BITS-1:0] real_out,
  output logic signed [INNER_BITS-1:0] imag_out
);

  localparam int ENTRY_SHIFT = INNER_BITS - ENTRY_BITS;
  localparam int SMALL_BITS = INNER_BITS - 10;

  logic signed [INNER_BITS-1:0] value [2];
  logic signed [INNER_BITS-1:0] result [2];

  // Widen the stored entries to the inner format
  assign value[0] = INNER_BITS'(real_in) <<< ENTRY_SHIFT;
  assign value[1] = INNER_BITS'(imag_in) <<< ENTRY_SHIFT;

  // Select the shifted terms and their rounding bits
  // A term whose shift is 23 or more is dropped. The registers keep k within 4 to 8, and 8 takes
  // the default arm. The bit below the cut of shifts 5 to 8 is one of the widening zeros.
  for (genvar p = 0; p < 2; p++) begin : g_terms
    logic signed [INNER_BITS-1:0] first_term;
    logic signed [INNER_BITS-1:0] second_term;
    logic signed [INNER_BITS-1:0] third_term;
    logic                         first_round;
    logic                         second_round;
    logic                         third_round;
    logic signed [INNER_BITS-1:0] kept;
    logic signed [INNER_BITS-1:0] removed;
    logic signed [INNER_BITS-1:0] kept_q;
    logic signed [SMALL_BITS-1:0] removed_q;

    always_comb begin
      first_term = '0;
      second_term = '0;
      third_term = '0;
      first_round = 1'b0;
      second_round = 1'b0;
      third_round = 1'b0;
      case (exponent)
        4'd4: begin
          first_term = value[p] >>> 5;
          second_term = value[p] >>> 11;
          second_round = value[p][10];
          third_term = value[p] >>> 16;
          third_round = value[p][15];
        end
        4'd5: begin
          first_term = value[p] >>> 6;
          second_term = value[p] >>> 13;
          second_round = value[p][12];
          third_term = value[p] >>> 19;
          third_round = value[p][18];
        end
        4'd6: begin
          first_term = value[p] >>> 7;
          second_term = value[p] >>> 15;
          second_round = value[p][14];
          third_term = value[p] >>> 22;
          third_round = value[p][21];
        end
        4'd7: begin
          first_term = value[p] >>> 8;
          second_term = value[p] >>> 17;
          second_round = value[p][16];
        end
        default: begin
          first_term = value[p] >>> 9;
          first_round = value[p][8];
          second_term = value[p] >>> 19;
          second_round = value[p][18];
        end
      endcase
    end

    assign kept = value[p] - first_term - INNER_BITS'(first_round);
    assign removed = second_term + third_term + INNER_BITS'(second_round) + INNER_BITS'(third_round);

    // Register the partial sums and subtract the small terms
    always_ff @(posedge clk_first) begin
      kept_q <= bypass ? value[p] : kept;
      removed_q <= bypass ? SMALL_BITS'(0) : removed[SMALL_BITS-1:0];
    end

    assign result[p] = kept_q - INNER_BITS'(removed_q);
  end

  always_ff @(posedge clk_second) begin
    real_out <= result[0];
    imag_out <= result[1];
  end

endmodule
