// Rotation unit Givens section

module sic_givens_section
  import sic_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Beat from the phase section
  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic [1:0]                  beat_kind,
  input  logic                        beat_update,
  input  logic                        beat_saturated,
  input  logic                        beat_local,
  input  logic signed [WORD_BITS-1:0] beat_real,
  input  logic signed [WORD_BITS-1:0] beat_imag,

  // Scaled stored entry of the beat's slot
  input  logic signed [INNER_BITS-1:0] stored_real,
  input  logic signed [INNER_BITS-1:0] stored_imag,

  // Direction bits
  input  logic [GIVENS_STEPS-1:0]     givens_bits,
  input  logic [GIVENS_STEPS-1:0]     givens_bits_copy,
  input  logic [1:0]                  quadrant,
  input  logic [MICRO_ROTATIONS-1:0]  phase_bits,
  output logic [1:0]                  quadrant_copy,
  output logic [MICRO_ROTATIONS-1:0]  phase_bits_copy,

  // Updated entry of the beat's slot, in the stage before the last
  output logic                        entry_step,
  output logic                        entry_write,
  output logic [2*ENTRY_BITS-1:0]     entry_value,

  // Beat leaving the section, v rounded and saturated to Q6.14
  output logic                        out_valid,
  output logic                        out_first,
  output logic [1:0]                  out_kind,
  output logic                        out_update,
  output logic                        out_saturated,
  output logic                        out_local,
  output logic signed [WORD_BITS-1:0] out_real,
  output logic signed [WORD_BITS-1:0] out_imag
);

  localparam int N = GIVENS_STEPS;
  localparam int LAST = GIVENS_DEPTH;
  localparam int COPY_STAGE = 2 + LEADING_STEPS;

  logic [LAST:0]                 valid;
  logic [LAST:0]                 first;
  logic [LAST:0]                 gain;
  logic [LAST:0]                 update;
  logic [LAST:0]                 saturated;
  logic [LAST:0]                 local_flag;
  logic [1:0]                    kind [LAST+1];
  logic [LAST:0]                 stage_clk;
  logic signed [LINEAR_BITS-1:0] real_x [N+1];
  logic signed [LINEAR_BITS-1:0] real_y [N+1];
  logic signed [LINEAR_BITS-1:0] imag_x [N+1];
  logic signed [LINEAR_BITS-1:0] imag_y [N+1];
  logic signed [INNER_BITS-1:0]  corrected_real;
  logic signed [INNER_BITS-1:0]  corrected_imag;
  logic [1:0]                    quadrant_q;
  logic [MICRO_ROTATIONS-1:0]    phase_bits_q;

  assign valid[0] = beat_valid;
  assign first[0] = beat_first;
  assign kind[0] = beat_kind;
  assign update[0] = beat_update;
  assign saturated[0] = beat_saturated;
  assign local_flag[0] = beat_local;
  assign stage_clk[0] = clk;

  // Pipeline the beat's control
  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    logic       valid_q;
    logic       first_q;
    logic [1:0] kind_q;
    logic       update_q;
    logic       saturated_q;
    logic       local_q;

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
    end

    assign valid[k] = valid_q;
    assign first[k] = first_q;
    assign kind[k] = kind_q;
    assign update[k] = update_q;
    assign saturated[k] = saturated_q;
    assign local_flag[k] = local_q;
  end

  for (genvar k = 0; k <= LAST; k++) begin : g_kind
    assign gain[k] = kind[k] == KIND_G;
  end

  // Copy the phase direction bits for the back-rotation
  // The copy is taken when the first beat reaches the circular steps rather than at the section
  // input, so that it lasts until the back-rotation's last stage has loaded its bit, for every
  // MICRO_ROTATIONS from 10 to 14.
  always_ff @(posedge clk) begin
    if (valid[COPY_STAGE] && first[COPY_STAGE]) begin
      quadrant_q <= quadrant;
      phase_bits_q <= phase_bits;
    end
  end

  // Widen u and correct its gain
  sic_gain_correction u_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (!update[0]),
    .real_in    ({beat_real, GUARD_BITS'(0)}),
    .imag_in    ({beat_imag, GUARD_BITS'(0)}),
    .real_out   (corrected_real),
    .imag_out   (corrected_imag)
  );

  // Pair the g beat with zero
  assign real_x[0] = gain[2] ? LINEAR_BITS'(0) : LINEAR_BITS'(stored_real);
  assign imag_x[0] = gain[2] ? LINEAR_BITS'(0) : LINEAR_BITS'(stored_imag);
  assign real_y[0] = LINEAR_BITS'(corrected_real);
  assign imag_y[0] = LINEAR_BITS'(corrected_imag);

  // Rotate both pairs by the Givens angle
  // Step j is m = j - 3. An update holds its pairs through the three leading steps. The first
  // members only change in circular steps, so they keep ROTATOR_BITS.
  for (genvar j = 0; j < N; j++) begin : g_rotate
    logic signed [LINEAR_BITS-1:0]  real_x_next;
    logic signed [LINEAR_BITS-1:0]  real_y_next;
    logic signed [LINEAR_BITS-1:0]  imag_x_next;
    logic signed [LINEAR_BITS-1:0]  imag_y_next;
    logic signed [ROTATOR_BITS-1:0] real_x_q;
    logic signed [LINEAR_BITS-1:0]  real_y_q;
    logic signed [ROTATOR_BITS-1:0] imag_x_q;
    logic signed [LINEAR_BITS-1:0]  imag_y_q;
    logic                           hold;

    assign hold = update[2+j] && (j < LEADING_STEPS);

    sic_micro_rotation u_real (
      .step      (5'(j)),
      .direction (givens_bits[j]),
      .linear    (!update[2+j]),
      .hold      (hold),
      .x_in      (real_x[j]),
      .y_in      (real_y[j]),
      .x_out     (real_x_next),
      .y_out     (real_y_next)
    );

    sic_micro_rotation u_imag (
      .step      (5'(j)),
      .direction (givens_bits_copy[j]),
      .linear    (!update[2+j]),
      .hold      (hold),
      .x_in      (imag_x[j]),
      .y_in      (imag_y[j]),
      .x_out     (imag_x_next),
      .y_out     (imag_y_next)
    );

    always_ff @(posedge stage_clk[3+j]) begin
      real_x_q <= real_x_next[ROTATOR_BITS-1:0];
      real_y_q <= real_y_next;
      imag_x_q <= imag_x_next[ROTATOR_BITS-1:0];
      imag_y_q <= imag_y_next;
    end

    assign real_x[j+1] = LINEAR_BITS'(real_x_q);
    assign real_y[j+1] = real_y_q;
    assign imag_x[j+1] = LINEAR_BITS'(imag_x_q);
    assign imag_y[j+1] = imag_y_q;
  end

  // Round the updated entry half away from zero and saturate it
  localparam int ENTRY_CUT = GUARD_BITS + FRACTION_BITS - ENTRY_FRACTION_BITS;
  localparam int ENTRY_ROUNDED_BITS = ROTATOR_BITS - ENTRY_CUT;
  localparam logic signed [ENTRY_ROUNDED_BITS-1:0] ENTRY_HIGH = (1 <<< (ENTRY_BITS - 1)) - 1;
  localparam logic signed [ENTRY_ROUNDED_BITS-1:0] ENTRY_LOW = -(1 <<< (ENTRY_BITS - 1));

  logic signed [ROTATOR_BITS-1:0] final_entry [2];
  logic signed [ENTRY_BITS-1:0]   entry [2];
  logic [1:0]                     entry_limited;

  assign final_entry[0] = real_x[N][ROTATOR_BITS-1:0];
  assign final_entry[1] = imag_x[N][ROTATOR_BITS-1:0];

  for (genvar p = 0; p < 2; p++) begin : g_entry
    logic                                 negative;
    logic signed [ENTRY_ROUNDED_BITS-1:0] half;
    logic signed [ENTRY_ROUNDED_BITS-1:0] rounded;
    logic signed [ENTRY_BITS-1:0]         clamped;
    logic                                 limited;

    assign negative = final_entry[p][ROTATOR_BITS-1];
    assign half = {(ENTRY_ROUNDED_BITS-1)'(0),
                   final_entry[p][ENTRY_CUT-1] && (!negative || (|final_entry[p][ENTRY_CUT-2:0]))};
    assign rounded = ENTRY_ROUNDED_BITS'(final_entry[p] >>> ENTRY_CUT) + half;

    always_comb begin
      limited = 1'b1;
      if (rounded > ENTRY_HIGH) begin
        clamped = ENTRY_HIGH[ENTRY_BITS-1:0];
      end else if (rounded < ENTRY_LOW) begin
        clamped = ENTRY_LOW[ENTRY_BITS-1:0];
      end else begin
        clamped = rounded[ENTRY_BITS-1:0];
        limited = 1'b0;
      end
    end

    assign entry[p] = clamped;
    assign entry_limited[p] = limited;
  end

  assign entry_step = valid[LAST-1] && !gain[LAST-1];
  assign entry_write = entry_step && update[LAST-1];
  assign entry_value = {entry[1], entry[0]};

  // Round v half away from zero and saturate it
  // The g beat keeps its real part only.
  localparam int ROUNDED_BITS = LINEAR_BITS - GUARD_BITS;
  localparam logic signed [ROUNDED_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [ROUNDED_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));

  logic signed [LINEAR_BITS-1:0] final_value [2];
  logic signed [WORD_BITS-1:0]   word [2];
  logic [1:0]                    word_saturated;
  logic                          entry_saturated_q;

  assign final_value[0] = real_y[N];
  assign final_value[1] = gain[LAST-1] ? LINEAR_BITS'(0) : imag_y[N];

  for (genvar p = 0; p < 2; p++) begin : g_round
    logic                           negative;
    logic signed [ROUNDED_BITS-1:0] half;
    logic signed [ROUNDED_BITS-1:0] rounded;
    logic signed [WORD_BITS-1:0]    word_q;
    logic                           saturated_q;

    assign negative = final_value[p][LINEAR_BITS-1];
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

  // Carry the entry's saturation to the last stage
  always_ff @(posedge stage_clk[LAST]) begin
    entry_saturated_q <= update[LAST-1] && !gain[LAST-1] && (|entry_limited);
  end

  assign out_real = word[0];
  assign out_imag = word[1];

  assign quadrant_copy = quadrant_q;
  assign phase_bits_copy = phase_bits_q;
  assign out_valid = valid[LAST];
  assign out_first = first[LAST];
  assign out_kind = kind[LAST];
  assign out_update = update[LAST];
  assign out_saturated = saturated[LAST];
  assign out_local = local_flag[LAST] | (|word_saturated) | entry_saturated_q;

endmodule
