// Vectoring rotator for the diagonal beat

module sic_vectoring_rotator
  import sic_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Diagonal beat in the chain input register
  input  logic                           diagonal_valid,
  input  logic                           diagonal_update,
  input  logic [2*WORD_BITS-1:0]         diagonal_data,

  // Scaled stored diagonal, aligned with the magnitude section input
  input  logic signed [WORD_BITS+1:0]    stored_diagonal,

  // Direction bits, each held until the next diagonal passes its stage
  output logic [1:0]                     quadrant,
  output logic [MICRO_ROTATIONS-1:0]     phase_bits,
  output logic [MICRO_ROTATIONS-1:0]     givens_bits,

  // Stage valids and modes, indexed by cycles after the chain input register
  output logic [DIAGONAL_WRITE_OFFSET:0] stage_valid,
  output logic [DIAGONAL_WRITE_OFFSET:0] stage_update,

  // New diagonal and the diagonal's saturations
  output logic [ENTRY_BITS-1:0]          write_value,
  output logic                           saturated
);

  localparam int N = MICRO_ROTATIONS;
  localparam int WIDE_BITS = WORD_BITS + 2;
  localparam int MAGNITUDE_START = PHASE_DEPTH + 2;
  localparam int LAST = DIAGONAL_WRITE_OFFSET;
  localparam logic signed [WIDE_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));
  localparam logic signed [WIDE_BITS-1:0] ENTRY_HIGH = (1 <<< (ENTRY_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] ENTRY_LOW = -(1 <<< (ENTRY_BITS - 1));
  localparam logic signed [ENTRY_BITS-1:0] FLOOR = ENTRY_BITS'(DIAGONAL_FLOOR);

  logic [LAST:0]               valid;
  logic [LAST:0]               update;
  logic [LAST:0]               stage_clk;
  logic signed [WIDE_BITS-1:0] phase_x [N+1];
  logic signed [WIDE_BITS-1:0] phase_y [N+1];
  logic signed [WIDE_BITS-1:0] magnitude_x [N+1];
  logic signed [WIDE_BITS-1:0] magnitude_y [N+1];
  logic signed [WIDE_BITS-1:0] phase_real;
  logic signed [WIDE_BITS-1:0] phase_imag;
  logic signed [WORD_BITS-1:0] magnitude;
  logic                        magnitude_saturated;
  logic                        magnitude_saturated_q;
  logic [1:0]                  quadrant_next;
  logic [1:0]                  quadrant_q;
  logic signed [WIDE_BITS-1:0] turned_x_q;
  logic signed [WIDE_BITS-1:0] turned_y_q;

  assign valid[0] = diagonal_valid;
  assign update[0] = diagonal_update;
  assign stage_clk[0] = clk;

  // Pipeline valids and modes
  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    logic valid_q;
    logic update_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[k-1];
      end
    end

    // Gate each stage on the valid of the stage before it
    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      update_q <= update[k-1];
    end

    assign valid[k] = valid_q;
    assign update[k] = update_q;
  end

  // Correct the gain of the diagonal
  sic_gain_correction u_phase_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (1'b0),
    .real_in    (diagonal_data[WORD_BITS-1:0]),
    .imag_in    (diagonal_data[2*WORD_BITS-1:WORD_BITS]),
    .real_out   (phase_real),
    .imag_out   (phase_imag)
  );

  // Move the diagonal into the right half-plane
  always_comb begin
    if (phase_real >= 0) begin
      quadrant_next = 2'd0;
    end else if (phase_imag >= 0) begin
      quadrant_next = 2'd1;
    end else begin
      quadrant_next = 2'd2;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    quadrant_q <= quadrant_next;
    case (quadrant_next)
      2'd1: begin
        turned_x_q <= phase_imag;
        turned_y_q <= -phase_real;
      end
      2'd2: begin
        turned_x_q <= -phase_imag;
        turned_y_q <= phase_real;
      end
      default: begin
        turned_x_q <= phase_real;
        turned_y_q <= phase_imag;
      end
    endcase
  end

  assign phase_x[0] = turned_x_q;
  assign phase_y[0] = turned_y_q;

  // Vector the diagonal onto the real axis
  for (genvar m = 0; m < N; m++) begin : g_phase
    logic signed [WIDE_BITS-1:0] x_next;
    logic signed [WIDE_BITS-1:0] y_next;
    logic signed [WIDE_BITS-1:0] x_q;
    logic signed [WIDE_BITS-1:0] y_q;
    logic                        direction;
    logic                        direction_q;

    assign direction = phase_y[m] < 0;

    sic_micro_rotation u_step (
      .shift     (5'(m)),
      .direction (direction),
      .linear    (1'b0),
      .hold      (1'b0),
      .x_in      (phase_x[m]),
      .y_in      (phase_y[m]),
      .x_out     (x_next),
      .y_out     (y_next)
    );

    always_ff @(posedge stage_clk[4+m]) begin
      x_q <= x_next;
      y_q <= y_next;
      direction_q <= direction;
    end

    assign phase_x[m+1] = x_q;
    assign phase_y[m+1] = y_q;
    assign phase_bits[m] = direction_q;
  end

  // Saturate the magnitude
  always_comb begin
    magnitude_saturated = 1'b1;
    if (phase_x[N] > WORD_HIGH) begin
      magnitude = WORD_BITS'(WORD_HIGH);
    end else if (phase_x[N] < WORD_LOW) begin
      magnitude = WORD_BITS'(WORD_LOW);
    end else begin
      magnitude = phase_x[N][WORD_BITS-1:0];
      magnitude_saturated = 1'b0;
    end
  end

  // Correct the magnitude gain; freeze runs the linear mode without it
  sic_gain_correction u_magnitude_gain (
    .clk_first  (stage_clk[PHASE_DEPTH+1]),
    .clk_second (stage_clk[PHASE_DEPTH+2]),
    .bypass     (!update[PHASE_DEPTH]),
    .real_in    (magnitude),
    .imag_in    ('0),
    .real_out   (magnitude_y[0]),
    .imag_out   ()
  );

  assign magnitude_x[0] = stored_diagonal;

  // Hold the magnitude saturation until the diagonal is written
  always_ff @(posedge stage_clk[PHASE_DEPTH+1]) begin
    magnitude_saturated_q <= magnitude_saturated;
  end

  // Vector the pair (scaled stored diagonal, magnitude)
  for (genvar m = 0; m < N; m++) begin : g_magnitude
    logic signed [WIDE_BITS-1:0] x_next;
    logic signed [WIDE_BITS-1:0] y_next;
    logic signed [WIDE_BITS-1:0] x_q;
    logic signed [WIDE_BITS-1:0] y_q;
    logic                        direction;
    logic                        direction_q;

    assign direction = magnitude_y[m] < 0;

    sic_micro_rotation u_step (
      .shift     (5'(m)),
      .direction (direction),
      .linear    (!update[MAGNITUDE_START+m]),
      .hold      (1'b0),
      .x_in      (magnitude_x[m]),
      .y_in      (magnitude_y[m]),
      .x_out     (x_next),
      .y_out     (y_next)
    );

    always_ff @(posedge stage_clk[MAGNITUDE_START+1+m]) begin
      x_q <= x_next;
      y_q <= y_next;
      direction_q <= direction;
    end

    assign magnitude_x[m+1] = x_q;
    assign magnitude_y[m+1] = y_q;
    assign givens_bits[m] = direction_q;
  end

  // Round the new diagonal
  logic signed [WIDE_BITS-1:0]  diagonal_rounded;
  logic signed [ENTRY_BITS-1:0] diagonal_entry;
  logic                         diagonal_saturated;
  logic                         quotient_limit;
  logic                         saturated_q;

  assign diagonal_rounded = (magnitude_x[N] + (magnitude_x[N] >= 0 ? WIDE_BITS'(8) : WIDE_BITS'(7))) >>> 4;

  always_comb begin
    diagonal_saturated = 1'b1;
    if (diagonal_rounded > ENTRY_HIGH) begin
      diagonal_entry = ENTRY_BITS'(ENTRY_HIGH);
    end else if (diagonal_rounded < ENTRY_LOW) begin
      diagonal_entry = ENTRY_BITS'(ENTRY_LOW);
    end else begin
      diagonal_entry = diagonal_rounded[ENTRY_BITS-1:0];
      diagonal_saturated = 1'b0;
    end
  end

  // Apply the diagonal floor
  assign write_value = (diagonal_entry < FLOOR) ? FLOOR : diagonal_entry;

  // Flag a freeze quotient at its limit of 2
  assign quotient_limit = magnitude_y[N] > (magnitude_x[N] >>> (N - 2));

  always_ff @(posedge stage_clk[LAST]) begin
    saturated_q <= magnitude_saturated_q | (update[LAST-1] ? diagonal_saturated : quotient_limit);
  end

  assign quadrant = quadrant_q;
  assign stage_valid = valid;
  assign stage_update = update;
  assign saturated = saturated_q;

endmodule
