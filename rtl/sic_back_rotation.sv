// Rotation unit back-rotation

module sic_back_rotation
  import sic_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Beat from the Givens section
  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic [1:0]                  beat_kind,
  input  logic                        beat_update,
  input  logic                        beat_saturated,
  input  logic                        beat_local,
  input  logic signed [WORD_BITS-1:0] beat_real,
  input  logic signed [WORD_BITS-1:0] beat_imag,

  // Snapshot context and the diagonal's saturations
  input  logic                        diagonal_saturated,
  input  logic [3:0]                  context_subband,
  input  logic [3:0]                  context_exponent,
  output logic [3:0]                  subband,
  output logic [3:0]                  exponent,

  // Phase direction bits copied by the Givens section
  input  logic [1:0]                  quadrant,
  input  logic [MICRO_ROTATIONS-1:0]  phase_bits,

  // Beat leaving the section, saturated to Q6.14
  output logic                        out_valid,
  output logic                        out_first,
  output logic [1:0]                  out_kind,
  output logic                        out_update,
  output logic                        out_saturated,
  output logic                        out_local,
  output logic                        out_diagonal_saturated,
  output logic signed [WORD_BITS-1:0] out_real,
  output logic signed [WORD_BITS-1:0] out_imag
);

  localparam int N = MICRO_ROTATIONS;
  localparam int LAST = BACK_DEPTH;

  logic [LAST:0]               valid;
  logic [LAST:0]               first;
  logic [LAST:0]               gain;
  logic [LAST:0]               update;
  logic [LAST:0]               saturated;
  logic [LAST:0]               local_flag;
  logic [LAST:0]               diagonal_flag;
  logic [1:0]                  kind [LAST+1];
  logic [LAST:0]                  stage_clk;
  logic signed [ROTATOR_BITS-1:0] x [N+1];
  logic signed [ROTATOR_BITS-1:0] y [N+1];
  logic signed [INNER_BITS-1:0]   corrected_real;
  logic signed [INNER_BITS-1:0]   corrected_imag;
  logic signed [ROTATOR_BITS-1:0] turned_x_q;
  logic signed [ROTATOR_BITS-1:0] turned_y_q;
  logic [1:0]                  quadrant_q;
  logic [3:0]                  subband_q;
  logic [3:0]                  exponent_q;

  assign valid[0] = beat_valid;
  assign first[0] = beat_first;
  assign kind[0] = beat_kind;
  assign update[0] = beat_update;
  assign saturated[0] = beat_saturated;
  assign local_flag[0] = beat_local;
  assign diagonal_flag[0] = beat_first && diagonal_saturated;
  assign stage_clk[0] = clk;

  // Pipeline the beat's control
  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    logic       valid_q;
    logic       first_q;
    logic [1:0] kind_q;
    logic       update_q;
    logic       saturated_q;
    logic       local_q;
    logic       diagonal_q;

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
      first_q <= first[k-1];
      kind_q <= kind[k-1];
      update_q <= update[k-1];
      saturated_q <= saturated[k-1];
      local_q <= local_flag[k-1];
      diagonal_q <= diagonal_flag[k-1];
    end

    assign valid[k] = valid_q;
    assign first[k] = first_q;
    assign kind[k] = kind_q;
    assign update[k] = update_q;
    assign saturated[k] = saturated_q;
    assign local_flag[k] = local_q;
    assign diagonal_flag[k] = diagonal_q;
  end

  for (genvar k = 0; k <= LAST; k++) begin : g_kind
    assign gain[k] = kind[k] == KIND_G;
  end

  // Load the snapshot context with the first beat
  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      subband_q <= context_subband;
      exponent_q <= context_exponent;
    end
  end

  // Load each stage's direction bit as the first beat reaches it
  always_ff @(posedge clk) begin
    if (valid[1] && first[1]) begin
      quadrant_q <= quadrant;
    end
  end

  // Widen the beat and correct the gain
  // The g beat passes the whole section unchanged.
  sic_gain_correction u_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (gain[0]),
    .real_in    ({beat_real, GUARD_BITS'(0)}),
    .imag_in    ({beat_imag, GUARD_BITS'(0)}),
    .real_out   (corrected_real),
    .imag_out   (corrected_imag)
  );

  // Undo the quadrant move
  always_ff @(posedge stage_clk[3]) begin
    if (gain[2] || quadrant_q == 2'd0) begin
      turned_x_q <= ROTATOR_BITS'(corrected_real);
      turned_y_q <= ROTATOR_BITS'(corrected_imag);
    end else if (quadrant_q == 2'd1) begin
      turned_x_q <= -ROTATOR_BITS'(corrected_imag);
      turned_y_q <= ROTATOR_BITS'(corrected_real);
    end else begin
      turned_x_q <= ROTATOR_BITS'(corrected_imag);
      turned_y_q <= -ROTATOR_BITS'(corrected_real);
    end
  end

  assign x[0] = turned_x_q;
  assign y[0] = turned_y_q;

  // Rotate back by the recorded phase
  for (genvar m = 0; m < N; m++) begin : g_rotate
    logic signed [LINEAR_BITS-1:0]  x_next;
    logic signed [LINEAR_BITS-1:0]  y_next;
    logic signed [ROTATOR_BITS-1:0] x_q;
    logic signed [ROTATOR_BITS-1:0] y_q;
    logic                           bit_q;

    always_ff @(posedge clk) begin
      if (valid[2+m] && first[2+m]) begin
        bit_q <= phase_bits[m];
      end
    end

    sic_micro_rotation u_step (
      .step      (5'(m + LEADING_STEPS)),
      .direction (!bit_q),
      .linear    (1'b0),
      .hold      (gain[3+m]),
      .x_in      (LINEAR_BITS'(x[m])),
      .y_in      (LINEAR_BITS'(y[m])),
      .x_out     (x_next),
      .y_out     (y_next)
    );

    always_ff @(posedge stage_clk[4+m]) begin
      x_q <= x_next[ROTATOR_BITS-1:0];
      y_q <= y_next[ROTATOR_BITS-1:0];
    end

    assign x[m+1] = x_q;
    assign y[m+1] = y_q;
  end

  // Round the outgoing beat half away from zero and saturate it
  localparam int ROUNDED_BITS = ROTATOR_BITS - GUARD_BITS;
  localparam logic signed [ROUNDED_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [ROUNDED_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));

  logic signed [ROTATOR_BITS-1:0] final_value [2];
  logic signed [WORD_BITS-1:0]    word [2];
  logic [1:0]                     word_saturated;

  assign final_value[0] = x[N];
  assign final_value[1] = y[N];

  for (genvar p = 0; p < 2; p++) begin : g_round
    logic                           negative;
    logic signed [ROUNDED_BITS-1:0] half;
    logic signed [ROUNDED_BITS-1:0] rounded;
    logic signed [WORD_BITS-1:0]    word_q;
    logic                           saturated_q;

    assign negative = final_value[p][ROTATOR_BITS-1];
    assign half = {(ROUNDED_BITS-1)'(0),
                   final_value[p][GUARD_BITS-1] && (!negative || (|final_value[p][GUARD_BITS-2:0]))};
    assign rounded = ROUNDED_BITS'(final_value[p] >>> GUARD_BITS) + half;

    always_ff @(posedge stage_clk[LAST]) begin
      if (rounded > WORD_HIGH) begin
        word_q <= WORD_HIGH[WORD_BITS-1:0];
        saturated_q <= 1'b1;
      end else if (rounded < WORD_LOW) begin
        word_q <= WORD_LOW[WORD_BITS-1:0];
        saturated_q <= 1'b1;
      end else begin
        word_q <= rounded[WORD_BITS-1:0];
        saturated_q <= 1'b0;
      end
    end

    assign word[p] = word_q;
    assign word_saturated[p] = saturated_q;
  end

  assign out_real = word[0];
  assign out_imag = word[1];

  assign subband = subband_q;
  assign exponent = exponent_q;
  assign out_valid = valid[LAST];
  assign out_first = first[LAST];
  assign out_kind = kind[LAST];
  assign out_update = update[LAST];
  assign out_saturated = saturated[LAST];
  assign out_local = local_flag[LAST] | (|word_saturated);
  assign out_diagonal_saturated = diagonal_flag[LAST];

endmodule
