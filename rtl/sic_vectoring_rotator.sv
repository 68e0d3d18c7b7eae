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

  // Direction bits, each held until the next diagonal records it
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
  localparam int PHASE_START = 3;
  localparam int MAGNITUDE_START = PHASE_DEPTH + 2;
  localparam int LAST = DIAGONAL_WRITE_OFFSET;
  localparam logic signed [WIDE_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));
  localparam logic signed [WIDE_BITS-1:0] ENTRY_HIGH = (1 <<< (ENTRY_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] ENTRY_LOW = -(1 <<< (ENTRY_BITS - 1));
  localparam logic signed [ENTRY_BITS-1:0] FLOOR = ENTRY_BITS'(DIAGONAL_FLOOR);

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

  // Correct the gain of the diagonal
  logic signed [WIDE_BITS-1:0] phase_real;
  logic signed [WIDE_BITS-1:0] phase_imag;

  sic_gain_correction u_phase_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (1'b0),
    .real_in    (WIDE_BITS'(signed'(diagonal_data[WORD_BITS-1:0]))),
    .imag_in    (WIDE_BITS'(signed'(diagonal_data[2*WORD_BITS-1:WORD_BITS]))),
    .real_out   (phase_real),
    .imag_out   (phase_imag)
  );

  // Choose the quadrant move into the right half-plane
  logic [1:0]                  quadrant_next;
  logic [1:0]                  quadrant_q;
  logic signed [WIDE_BITS-1:0] turned_x;
  logic signed [WIDE_BITS-1:0] turned_y;

  always_comb begin
    if (phase_real >= 0) begin
      quadrant_next = 2'd0;
      turned_x = phase_real;
      turned_y = phase_imag;
    end else if (phase_imag >= 0) begin
      quadrant_next = 2'd1;
      turned_x = phase_imag;
      turned_y = -phase_real;
    end else begin
      quadrant_next = 2'd2;
      turned_x = -phase_imag;
      turned_y = phase_real;
    end
  end

  always_ff @(posedge stage_clk[PHASE_START]) begin
    quadrant_q <= quadrant_next;
  end

  // Step through the phase micro-rotations on one stage
  // A diagonal arrives at most once in 32 cycles, so one stage serves every step.
  logic                        phase_enable_q;
  logic                        phase_clk;
  logic [3:0]                  phase_step_q;
  logic signed [WIDE_BITS-1:0] phase_x_q;
  logic signed [WIDE_BITS-1:0] phase_y_q;
  logic signed [WIDE_BITS-1:0] phase_x_next;
  logic signed [WIDE_BITS-1:0] phase_y_next;
  logic                        phase_direction;
  logic [N-1:0]                phase_bits_q;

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
    .shift     ({1'b0, phase_step_q}),
    .direction (phase_direction),
    .linear    (1'b0),
    .hold      (1'b0),
    .x_in      (phase_x_q),
    .y_in      (phase_y_q),
    .x_out     (phase_x_next),
    .y_out     (phase_y_next)
  );

  always_ff @(posedge phase_clk) begin
    if (valid[PHASE_START-1]) begin
      phase_x_q <= turned_x;
      phase_y_q <= turned_y;
      phase_step_q <= '0;
    end else begin
      phase_x_q <= phase_x_next;
      phase_y_q <= phase_y_next;
      phase_step_q <= phase_step_q + 4'd1;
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

  // Saturate the magnitude
  logic                        magnitude_saturated;
  logic                        magnitude_saturated_q;
  logic signed [WIDE_BITS-1:0] magnitude_corrected;

  assign magnitude_saturated = (phase_x_q > WORD_HIGH) || (phase_x_q < WORD_LOW);

  always_ff @(posedge stage_clk[PHASE_DEPTH+1]) begin
    magnitude_saturated_q <= magnitude_saturated;
  end

  // Correct the magnitude gain
  sic_gain_correction u_magnitude_gain (
    .clk_first  (stage_clk[PHASE_DEPTH+1]),
    .clk_second (stage_clk[PHASE_DEPTH+2]),
    .bypass     (!update[PHASE_DEPTH]),
    .real_in    (phase_x_q),
    .imag_in    (WIDE_BITS'(0)),
    .real_out   (magnitude_corrected),
    .imag_out   ()
  );

  // Take the first magnitude step on its own adders, then step through the rest on one stage
  logic                        magnitude_enable_q;
  logic                        magnitude_clk;
  logic [3:0]                  magnitude_step_q;
  logic signed [WIDE_BITS-1:0] magnitude_x_q;
  logic signed [WIDE_BITS-1:0] magnitude_y_q;
  logic signed [WIDE_BITS-1:0] first_x_next;
  logic signed [WIDE_BITS-1:0] first_y_next;
  logic signed [WIDE_BITS-1:0] magnitude_x_next;
  logic signed [WIDE_BITS-1:0] magnitude_y_next;
  logic                        first_direction;
  logic                        magnitude_direction;
  logic [N-1:0]                givens_bits_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_enable_q <= 1'b0;
    end else begin
      magnitude_enable_q <= |valid[MAGNITUDE_START-1 +: N];
    end
  end

  sic_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable_q),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  assign first_direction = magnitude_corrected < 0;
  assign magnitude_direction = magnitude_y_q < 0;

  sic_micro_rotation u_first_step (
    .shift     (5'd0),
    .direction (first_direction),
    .linear    (!update[MAGNITUDE_START]),
    .hold      (1'b0),
    .x_in      (stored_diagonal),
    .y_in      (magnitude_corrected),
    .x_out     (first_x_next),
    .y_out     (first_y_next)
  );

  sic_micro_rotation u_magnitude_step (
    .shift     ({1'b0, magnitude_step_q}),
    .direction (magnitude_direction),
    .linear    (!update[MAGNITUDE_START]),
    .hold      (1'b0),
    .x_in      (magnitude_x_q),
    .y_in      (magnitude_y_q),
    .x_out     (magnitude_x_next),
    .y_out     (magnitude_y_next)
  );

  always_ff @(posedge magnitude_clk) begin
    if (valid[MAGNITUDE_START]) begin
      magnitude_x_q <= first_x_next;
      magnitude_y_q <= first_y_next;
      magnitude_step_q <= 4'd1;
    end else begin
      magnitude_x_q <= magnitude_x_next;
      magnitude_y_q <= magnitude_y_next;
      magnitude_step_q <= magnitude_step_q + 4'd1;
    end
  end

  // Record each Givens direction bit at its step
  for (genvar m = 0; m < N; m++) begin : g_givens_bit
    always_ff @(posedge clk) begin
      if (valid[MAGNITUDE_START+m]) begin
        givens_bits_q[m] <= (m == 0) ? first_direction : magnitude_direction;
      end
    end
  end

  // Round the new diagonal
  logic signed [WIDE_BITS-1:0]  diagonal_rounded;
  logic signed [ENTRY_BITS-1:0] diagonal_entry;
  logic                         diagonal_saturated;
  logic                         quotient_limit;
  logic                         saturated_q;

  assign diagonal_rounded = (magnitude_x_q + (magnitude_x_q >= 0 ? WIDE_BITS'(8) : WIDE_BITS'(7))) >>> 4;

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
  assign quotient_limit = magnitude_y_q > (magnitude_x_q >>> (N - 2));

  always_ff @(posedge stage_clk[LAST]) begin
    saturated_q <= magnitude_saturated_q | (update[LAST-1] ? diagonal_saturated : quotient_limit);
  end

  assign quadrant = quadrant_q;
  assign phase_bits = phase_bits_q;
  assign givens_bits = givens_bits_q;
  assign stage_valid = valid;
  assign stage_update = update;
  assign saturated = saturated_q;

endmodule
