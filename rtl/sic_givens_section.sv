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
  input  logic signed [WORD_BITS+1:0] beat_real,
  input  logic signed [WORD_BITS+1:0] beat_imag,

  // Scaled stored entry of the beat's slot
  input  logic signed [WORD_BITS+1:0] stored_real,
  input  logic signed [WORD_BITS+1:0] stored_imag,

  // Direction bits
  input  logic [MICRO_ROTATIONS-1:0]  givens_bits,
  input  logic [1:0]                  quadrant,
  input  logic [MICRO_ROTATIONS-1:0]  phase_bits,
  output logic [1:0]                  quadrant_copy,
  output logic [MICRO_ROTATIONS-1:0]  phase_bits_copy,

  // Stage valids of beats that write the state, indexed from the section input
  output logic [GIVENS_DEPTH:0]       stage_writes,

  // Updated entry of the beat's slot
  output logic [2*ENTRY_BITS-1:0]     entry_value,

  // Beat leaving the section, v before its saturation to Q6.14
  output logic                        out_valid,
  output logic                        out_first,
  output logic [1:0]                  out_kind,
  output logic                        out_update,
  output logic                        out_saturated,
  output logic                        out_local,
  output logic signed [WORD_BITS+1:0] out_real,
  output logic signed [WORD_BITS+1:0] out_imag
);

  localparam int N = MICRO_ROTATIONS;
  localparam int WIDE_BITS = WORD_BITS + 2;
  localparam int LAST = GIVENS_DEPTH;
  localparam logic signed [WIDE_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));
  localparam logic signed [WIDE_BITS-1:0] ENTRY_HIGH = (1 <<< (ENTRY_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] ENTRY_LOW = -(1 <<< (ENTRY_BITS - 1));

  logic [LAST:0]               valid;
  logic [LAST:0]               first;
  logic [LAST:0]               gain;
  logic [LAST:0]               update;
  logic [LAST:0]               saturated;
  logic [LAST:0]               local_flag;
  logic [1:0]                  kind [LAST+1];
  logic [LAST:0]               stage_clk;
  logic signed [WIDE_BITS-1:0] real_x [N+1];
  logic signed [WIDE_BITS-1:0] real_y [N+1];
  logic signed [WIDE_BITS-1:0] imag_x [N+1];
  logic signed [WIDE_BITS-1:0] imag_y [N+1];
  logic [1:0]                  quadrant_q;
  logic [N-1:0]                phase_bits_q;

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

  for (genvar k = 0; k <= LAST; k++) begin : g_writes
    assign gain[k] = kind[k] == KIND_G;
    assign stage_writes[k] = valid[k] && !gain[k];
  end

  // Copy the phase direction bits for the back-rotation
  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      quadrant_q <= quadrant;
      phase_bits_q <= phase_bits;
    end
  end

  // Correct the gain of u
  sic_gain_correction u_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (!update[0]),
    .real_in    (beat_real),
    .imag_in    (beat_imag),
    .real_out   (real_y[0]),
    .imag_out   (imag_y[0])
  );

  // Pair the g beat with zero
  assign real_x[0] = gain[2] ? WIDE_BITS'(0) : stored_real;
  assign imag_x[0] = gain[2] ? WIDE_BITS'(0) : stored_imag;

  // Rotate both pairs by the Givens angle
  for (genvar m = 0; m < N; m++) begin : g_rotate
    logic signed [WIDE_BITS-1:0] real_x_next;
    logic signed [WIDE_BITS-1:0] real_y_next;
    logic signed [WIDE_BITS-1:0] imag_x_next;
    logic signed [WIDE_BITS-1:0] imag_y_next;
    logic signed [WIDE_BITS-1:0] real_x_q;
    logic signed [WIDE_BITS-1:0] real_y_q;
    logic signed [WIDE_BITS-1:0] imag_x_q;
    logic signed [WIDE_BITS-1:0] imag_y_q;

    sic_micro_rotation u_real (
      .shift     (5'(m)),
      .direction (givens_bits[m]),
      .linear    (!update[2+m]),
      .hold      (1'b0),
      .x_in      (real_x[m]),
      .y_in      (real_y[m]),
      .x_out     (real_x_next),
      .y_out     (real_y_next)
    );

    sic_micro_rotation u_imag (
      .shift     (5'(m)),
      .direction (givens_bits[m]),
      .linear    (!update[2+m]),
      .hold      (1'b0),
      .x_in      (imag_x[m]),
      .y_in      (imag_y[m]),
      .x_out     (imag_x_next),
      .y_out     (imag_y_next)
    );

    always_ff @(posedge stage_clk[3+m]) begin
      real_x_q <= real_x_next;
      real_y_q <= real_y_next;
      imag_x_q <= imag_x_next;
      imag_y_q <= imag_y_next;
    end

    assign real_x[m+1] = real_x_q;
    assign real_y[m+1] = real_y_q;
    assign imag_x[m+1] = imag_x_q;
    assign imag_y[m+1] = imag_y_q;
  end

  // Round the updated entry
  logic signed [WIDE_BITS-1:0]  real_rounded;
  logic signed [WIDE_BITS-1:0]  imag_rounded;
  logic signed [ENTRY_BITS-1:0] real_entry;
  logic signed [ENTRY_BITS-1:0] imag_entry;
  logic                         real_entry_saturated;
  logic                         imag_entry_saturated;

  assign real_rounded = (real_x[N] + (real_x[N] >= 0 ? WIDE_BITS'(8) : WIDE_BITS'(7))) >>> 4;
  assign imag_rounded = (imag_x[N] + (imag_x[N] >= 0 ? WIDE_BITS'(8) : WIDE_BITS'(7))) >>> 4;

  always_comb begin
    real_entry_saturated = 1'b1;
    if (real_rounded > ENTRY_HIGH) begin
      real_entry = ENTRY_BITS'(ENTRY_HIGH);
    end else if (real_rounded < ENTRY_LOW) begin
      real_entry = ENTRY_BITS'(ENTRY_LOW);
    end else begin
      real_entry = real_rounded[ENTRY_BITS-1:0];
      real_entry_saturated = 1'b0;
    end
  end

  always_comb begin
    imag_entry_saturated = 1'b1;
    if (imag_rounded > ENTRY_HIGH) begin
      imag_entry = ENTRY_BITS'(ENTRY_HIGH);
    end else if (imag_rounded < ENTRY_LOW) begin
      imag_entry = ENTRY_BITS'(ENTRY_LOW);
    end else begin
      imag_entry = imag_rounded[ENTRY_BITS-1:0];
      imag_entry_saturated = 1'b0;
    end
  end

  assign entry_value = {imag_entry, real_entry};

  // Flag the saturation of v
  // The back-rotation clamps the value. The g beat keeps its real part only.
  logic real_saturated;
  logic imag_saturated;
  logic entry_saturated;

  assign real_saturated = (real_y[N] > WORD_HIGH) || (real_y[N] < WORD_LOW);
  assign imag_saturated = !gain[LAST] && ((imag_y[N] > WORD_HIGH) || (imag_y[N] < WORD_LOW));
  assign out_real = real_y[N];
  assign out_imag = gain[LAST] ? WIDE_BITS'(0) : imag_y[N];

  assign entry_saturated = update[LAST] && !gain[LAST] && (real_entry_saturated || imag_entry_saturated);

  assign quadrant_copy = quadrant_q;
  assign phase_bits_copy = phase_bits_q;
  assign out_valid = valid[LAST];
  assign out_first = first[LAST];
  assign out_kind = kind[LAST];
  assign out_update = update[LAST];
  assign out_saturated = saturated[LAST];
  assign out_local = local_flag[LAST] | real_saturated | imag_saturated | entry_saturated;

endmodule
