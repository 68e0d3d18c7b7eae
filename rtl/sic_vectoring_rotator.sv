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
  input  logic signed [INNER_BITS-1:0]   stored_diagonal,

  // Direction bits, each held until the next diagonal records it
  output logic [1:0]                     quadrant,
  output logic [MICRO_ROTATIONS-1:0]     phase_bits,
  output logic [GIVENS_STEPS-1:0]        givens_bits,
  output logic [GIVENS_STEPS-1:0]        givens_bits_copy,

  // Stage valids and modes, indexed by cycles after the chain input register
  output logic [DIAGONAL_WRITE_OFFSET:0] stage_valid,
  output logic [DIAGONAL_WRITE_OFFSET:0] stage_update,

  // New diagonal and the diagonal's saturations
  output logic [ENTRY_BITS-1:0]          write_value,
  output logic                           saturated
);

  localparam int N = MICRO_ROTATIONS;
  localparam int PHASE_START = 3;
  localparam int MAGNITUDE_START = PHASE_DEPTH + 2;
  localparam int LAST = DIAGONAL_WRITE_OFFSET;
  localparam logic signed [ENTRY_BITS-1:0] FLOOR = ENTRY_BITS'(DIAGONAL_FLOOR);

  // A freeze remainder reaches -8 times the widened diagonal, so it takes three bits more.
  localparam int MAGNITUDE_BITS = INNER_BITS + LEADING_STEPS;

  logic [LAST:0] valid;
  logic [LAST:0] update;
  logic [LAST:0] stage_clk;

  assign valid[0] = diagonal_valid;
  assign update[0] = diagonal_update;
  assign stage_clk[0] = clk;

  // Track the diagonal's position and mode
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

  // Widen the diagonal and correct its gain
  logic signed [INNER_BITS-1:0] phase_real;
  logic signed [INNER_BITS-1:0] phase_imag;

  sic_gain_correction u_phase_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (1'b0),
    .real_in    ({diagonal_data[WORD_BITS-1:0], GUARD_BITS'(0)}),
    .imag_in    ({diagonal_data[2*WORD_BITS-1:WORD_BITS], GUARD_BITS'(0)}),
    .real_out   (phase_real),
    .imag_out   (phase_imag)
  );

  // Choose the quadrant move into the right half-plane
  logic [1:0]                     quadrant_next;
  logic [1:0]                     quadrant_q;
  logic signed [ROTATOR_BITS-1:0] turned_x;
  logic signed [ROTATOR_BITS-1:0] turned_y;

  always_comb begin
    if (phase_real >= 0) begin
      quadrant_next = 2'd0;
      turned_x = ROTATOR_BITS'(phase_real);
      turned_y = ROTATOR_BITS'(phase_imag);
    end else if (phase_imag >= 0) begin
      quadrant_next = 2'd1;
      turned_x = ROTATOR_BITS'(phase_imag);
      turned_y = -ROTATOR_BITS'(phase_real);
    end else begin
      quadrant_next = 2'd2;
      turned_x = -ROTATOR_BITS'(phase_imag);
      turned_y = ROTATOR_BITS'(phase_real);
    end
  end

  always_ff @(posedge stage_clk[PHASE_START]) begin
    quadrant_q <= quadrant_next;
  end

  // Step through the phase micro-rotations on one stage
  // A diagonal arrives at most once in 32 cycles, so one stage serves every step. The step counter
  // holds m + LEADING_STEPS.
  logic                           phase_enable_q;
  logic                           phase_clk;
  logic [4:0]                     phase_step_q;
  logic signed [ROTATOR_BITS-1:0] phase_x_q;
  logic signed [ROTATOR_BITS-1:0] phase_y_q;
  logic signed [LINEAR_BITS-1:0]  phase_x_next;
  logic signed [LINEAR_BITS-1:0]  phase_y_next;
  logic                           phase_direction;
  logic [N-1:0]                   phase_bits_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_enable_q <= 1'b0;
    end else begin
      phase_enable_q <= |valid[PHASE_START-2 +: N+1];
    end
  end

  sic_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_enable_q),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  assign phase_direction = phase_y_q < 0;

  sic_micro_rotation u_phase_step (
    .step      (phase_step_q),
    .direction (phase_direction),
    .linear    (1'b0),
    .hold      (1'b0),
    .x_in      (LINEAR_BITS'(phase_x_q)),
    .y_in      (LINEAR_BITS'(phase_y_q)),
    .x_out     (phase_x_next),
    .y_out     (phase_y_next)
  );

  always_ff @(posedge phase_clk) begin
    if (valid[PHASE_START-1]) begin
      phase_x_q <= turned_x;
      phase_y_q <= turned_y;
      phase_step_q <= 5'(LEADING_STEPS);
    end else begin
      phase_x_q <= phase_x_next[ROTATOR_BITS-1:0];
      phase_y_q <= phase_y_next[ROTATOR_BITS-1:0];
      phase_step_q <= phase_step_q + 5'd1;
    end
  end

  // Record each phase direction bit at its step
  for (genvar m = 0; m < N; m++) begin : g_phase_bit
    always_ff @(posedge clk) begin
      if (valid[PHASE_START+m]) begin
        phase_bits_q[m] <= phase_direction;
      end
    end
  end

  // Round the magnitude half away from zero and saturate it
  localparam int ROUNDED_BITS = ROTATOR_BITS - GUARD_BITS;
  localparam logic signed [ROUNDED_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [ROUNDED_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));

  logic                           magnitude_negative;
  logic signed [ROUNDED_BITS-1:0] magnitude_half;
  logic signed [ROUNDED_BITS-1:0] magnitude_rounded;
  logic signed [WORD_BITS-1:0]    magnitude_q;
  logic                           magnitude_saturated_q;

  assign magnitude_negative = phase_x_q[ROTATOR_BITS-1];
  assign magnitude_half = {(ROUNDED_BITS-1)'(0),
                           phase_x_q[GUARD_BITS-1] && (!magnitude_negative || (|phase_x_q[GUARD_BITS-2:0]))};
  assign magnitude_rounded = ROUNDED_BITS'(phase_x_q >>> GUARD_BITS) + magnitude_half;

  always_ff @(posedge stage_clk[PHASE_DEPTH]) begin
    if (magnitude_rounded > WORD_HIGH) begin
      magnitude_q <= WORD_HIGH[WORD_BITS-1:0];
      magnitude_saturated_q <= 1'b1;
    end else if (magnitude_rounded < WORD_LOW) begin
      magnitude_q <= WORD_LOW[WORD_BITS-1:0];
      magnitude_saturated_q <= 1'b1;
    end else begin
      magnitude_q <= magnitude_rounded[WORD_BITS-1:0];
      magnitude_saturated_q <= 1'b0;
    end
  end

  // Widen the magnitude and correct its gain
  logic signed [INNER_BITS-1:0] magnitude_corrected;

  sic_gain_correction u_magnitude_gain (
    .clk_first  (stage_clk[PHASE_DEPTH+1]),
    .clk_second (stage_clk[PHASE_DEPTH+2]),
    .bypass     (!update[PHASE_DEPTH]),
    .real_in    ({magnitude_q, GUARD_BITS'(0)}),
    .imag_in    (INNER_BITS'(0)),
    .real_out   (magnitude_corrected),
    .imag_out   ()
  );

  // Take the first magnitude step on its own adders, then step through the rest on one stage
  // Step j is m = j - 3. An update holds its pair through the three leading steps, and a freeze
  // takes all of them as linear steps.
  logic                             magnitude_enable_q;
  logic                             magnitude_clk;
  logic                             magnitude_update;
  logic [4:0]                       magnitude_step_q;
  logic signed [ROTATOR_BITS-1:0]   magnitude_x_q;
  logic signed [MAGNITUDE_BITS-1:0] magnitude_y_q;
  logic signed [LINEAR_BITS-1:0]    first_x_next;
  logic signed [LINEAR_BITS-1:0]    first_y_next;
  logic signed [LINEAR_BITS-1:0]    magnitude_x_next;
  logic signed [LINEAR_BITS-1:0]    magnitude_y_next;
  logic                             first_direction;
  logic                             magnitude_direction;
  logic                             magnitude_hold;
  logic [GIVENS_STEPS-1:0]          givens_bits_q;
  logic [GIVENS_STEPS-1:0]          givens_bits_copy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_enable_q <= 1'b0;
    end else begin
      magnitude_enable_q <= |valid[MAGNITUDE_START-1 +: GIVENS_STEPS];
    end
  end

  sic_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable_q),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  assign magnitude_update = update[MAGNITUDE_START];
  assign first_direction = magnitude_corrected < 0;
  assign magnitude_direction = magnitude_y_q < 0;
  assign magnitude_hold = magnitude_update && (magnitude_step_q < 5'(LEADING_STEPS));

  sic_micro_rotation u_first_step (
    .step      (5'd0),
    .direction (first_direction),
    .linear    (!magnitude_update),
    .hold      (magnitude_update),
    .x_in      (LINEAR_BITS'(stored_diagonal)),
    .y_in      (LINEAR_BITS'(magnitude_corrected)),
    .x_out     (first_x_next),
    .y_out     (first_y_next)
  );

  sic_micro_rotation u_magnitude_step (
    .step      (magnitude_step_q),
    .direction (magnitude_direction),
    .linear    (!magnitude_update),
    .hold      (magnitude_hold),
    .x_in      (LINEAR_BITS'(magnitude_x_q)),
    .y_in      (LINEAR_BITS'(magnitude_y_q)),
    .x_out     (magnitude_x_next),
    .y_out     (magnitude_y_next)
  );

  always_ff @(posedge magnitude_clk) begin
    if (valid[MAGNITUDE_START]) begin
      magnitude_x_q <= first_x_next[ROTATOR_BITS-1:0];
      magnitude_y_q <= first_y_next[MAGNITUDE_BITS-1:0];
      magnitude_step_q <= 5'd1;
    end else begin
      magnitude_x_q <= magnitude_x_next[ROTATOR_BITS-1:0];
      magnitude_y_q <= magnitude_y_next[MAGNITUDE_BITS-1:0];
      magnitude_step_q <= magnitude_step_q + 5'd1;
    end
  end

  // Record each Givens direction bit at its step
  // Each bit steers both pairs of the rotation unit's Givens section, about 200 loads, so a copy
  // drives the imaginary pair. The keep attributes stop synthesis from merging the two registers.
  for (genvar j = 0; j < GIVENS_STEPS; j++) begin : g_givens_bit
    (* keep *)
    always_ff @(posedge clk) begin
      if (valid[MAGNITUDE_START+j]) begin
        givens_bits_q[j] <= (j == 0) ? first_direction : magnitude_direction;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (valid[MAGNITUDE_START+j]) begin
        givens_bits_copy_q[j] <= (j == 0) ? first_direction : magnitude_direction;
      end
    end
  end

  // Round the new diagonal half away from zero and saturate it
  localparam int ENTRY_CUT = GUARD_BITS + FRACTION_BITS - ENTRY_FRACTION_BITS;
  localparam int ENTRY_ROUNDED_BITS = ROTATOR_BITS - ENTRY_CUT;
  localparam logic signed [ENTRY_ROUNDED_BITS-1:0] ENTRY_HIGH = (1 <<< (ENTRY_BITS - 1)) - 1;
  localparam logic signed [ENTRY_ROUNDED_BITS-1:0] ENTRY_LOW = -(1 <<< (ENTRY_BITS - 1));

  logic                                 diagonal_negative;
  logic signed [ENTRY_ROUNDED_BITS-1:0] diagonal_half;
  logic signed [ENTRY_ROUNDED_BITS-1:0] diagonal_rounded;
  logic signed [ENTRY_BITS-1:0]         diagonal_entry;
  logic                                 diagonal_saturated;
  logic                                 quotient_limit;
  logic                                 saturated_q;

  assign diagonal_negative = magnitude_x_q[ROTATOR_BITS-1];
  assign diagonal_half = {(ENTRY_ROUNDED_BITS-1)'(0),
                          magnitude_x_q[ENTRY_CUT-1] && (!diagonal_negative || (|magnitude_x_q[ENTRY_CUT-2:0]))};
  assign diagonal_rounded = ENTRY_ROUNDED_BITS'(magnitude_x_q >>> ENTRY_CUT) + diagonal_half;

  always_comb begin
    diagonal_saturated = 1'b1;
    if (diagonal_rounded > ENTRY_HIGH) begin
      diagonal_entry = ENTRY_HIGH[ENTRY_BITS-1:0];
    end else if (diagonal_rounded < ENTRY_LOW) begin
      diagonal_entry = ENTRY_LOW[ENTRY_BITS-1:0];
    end else begin
      diagonal_entry = diagonal_rounded[ENTRY_BITS-1:0];
      diagonal_saturated = 1'b0;
    end
  end

  // Apply the diagonal floor
  assign write_value = (diagonal_entry < FLOOR) ? FLOOR : diagonal_entry;

  // Flag a freeze quotient at its limit of 16, where every step has subtracted
  assign quotient_limit = (givens_bits_q == '0) && !magnitude_direction;

  always_ff @(posedge stage_clk[LAST]) begin
    saturated_q <= magnitude_saturated_q | (update[LAST-1] ? diagonal_saturated : quotient_limit);
  end

  assign quadrant = quadrant_q;
  assign phase_bits = phase_bits_q;
  assign givens_bits = givens_bits_q;
  assign givens_bits_copy = givens_bits_copy_q;
  assign stage_valid = valid;
  assign stage_update = update;
  assign saturated = saturated_q;

endmodule
