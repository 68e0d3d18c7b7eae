// Rotation unit phase section

module sic_phase_section
  import sic_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Beat entering the rotation unit
  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic [1:0]                  beat_kind,
  input  logic                        beat_update,
  input  logic                        beat_saturated,
  input  logic [2*WORD_BITS-1:0]      beat_data,

  // Direction bits from the vectoring rotator
  input  logic [1:0]                  quadrant,
  input  logic [MICRO_ROTATIONS-1:0]  phase_bits,

  // Stage valids of beats that read the state, indexed by cycles after the chain input register
  output logic [PHASE_DEPTH:0]        stage_reads,

  // Beat leaving the section, u before its saturation to Q6.14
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
  localparam int LAST = PHASE_DEPTH;
  localparam logic signed [WIDE_BITS-1:0] WORD_HIGH = (1 <<< (WORD_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] WORD_LOW = -(1 <<< (WORD_BITS - 1));

  logic [LAST:0]               valid;
  logic [LAST:0]               first;
  logic [LAST:0]               gain;
  logic [LAST:0]               update;
  logic [LAST:0]               saturated;
  logic [1:0]                  kind [LAST+1];
  logic [LAST:0]               stage_clk;
  logic signed [WIDE_BITS-1:0] x [N+1];
  logic signed [WIDE_BITS-1:0] y [N+1];
  logic signed [WIDE_BITS-1:0] corrected_real;
  logic signed [WIDE_BITS-1:0] corrected_imag;
  logic signed [WIDE_BITS-1:0] turned_x_q;
  logic signed [WIDE_BITS-1:0] turned_y_q;

  assign valid[0] = beat_valid;
  assign first[0] = beat_first;
  assign kind[0] = beat_kind;
  assign update[0] = beat_update;
  assign saturated[0] = beat_saturated;
  assign stage_clk[0] = clk;

  // Pipeline the beat's control
  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    logic       valid_q;
    logic       first_q;
    logic [1:0] kind_q;
    logic       update_q;
    logic       saturated_q;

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
    end

    assign valid[k] = valid_q;
    assign first[k] = first_q;
    assign kind[k] = kind_q;
    assign update[k] = update_q;
    assign saturated[k] = saturated_q;
  end

  // Mark the beats that read the state
  for (genvar k = 0; k <= LAST; k++) begin : g_reads
    assign gain[k] = kind[k] == KIND_G;
    assign stage_reads[k] = valid[k] && !gain[k];
  end

  // Correct the gain
  // The g beat passes the whole section unchanged.
  sic_gain_correction u_gain (
    .clk_first  (stage_clk[1]),
    .clk_second (stage_clk[2]),
    .bypass     (gain[0]),
    .real_in    (WIDE_BITS'(signed'(beat_data[WORD_BITS-1:0]))),
    .imag_in    (WIDE_BITS'(signed'(beat_data[2*WORD_BITS-1:WORD_BITS]))),
    .real_out   (corrected_real),
    .imag_out   (corrected_imag)
  );

  // Apply the recorded quadrant move
  always_ff @(posedge stage_clk[3]) begin
    if (gain[2] || quadrant == 2'd0) begin
      turned_x_q <= corrected_real;
      turned_y_q <= corrected_imag;
    end else if (quadrant == 2'd1) begin
      turned_x_q <= corrected_imag;
      turned_y_q <= -corrected_real;
    end else begin
      turned_x_q <= -corrected_imag;
      turned_y_q <= corrected_real;
    end
  end

  assign x[0] = turned_x_q;
  assign y[0] = turned_y_q;

  // Rotate by the recorded phase
  for (genvar m = 0; m < N; m++) begin : g_rotate
    logic signed [WIDE_BITS-1:0] x_next;
    logic signed [WIDE_BITS-1:0] y_next;
    logic signed [WIDE_BITS-1:0] x_q;
    logic signed [WIDE_BITS-1:0] y_q;

    sic_micro_rotation u_step (
      .shift     (5'(m)),
      .direction (phase_bits[m]),
      .linear    (1'b0),
      .hold      (gain[3+m]),
      .x_in      (x[m]),
      .y_in      (y[m]),
      .x_out     (x_next),
      .y_out     (y_next)
    );

    always_ff @(posedge stage_clk[4+m]) begin
      x_q <= x_next;
      y_q <= y_next;
    end

    assign x[m+1] = x_q;
    assign y[m+1] = y_q;
  end

  // Flag the saturation of u
  // The Givens section's gain correction clamps the value itself.
  logic real_saturated;
  logic imag_saturated;

  assign real_saturated = (x[N] > WORD_HIGH) || (x[N] < WORD_LOW);
  assign imag_saturated = (y[N] > WORD_HIGH) || (y[N] < WORD_LOW);
  assign out_real = x[N];
  assign out_imag = y[N];

  assign out_valid = valid[LAST];
  assign out_first = first[LAST];
  assign out_kind = kind[LAST];
  assign out_update = update[LAST];
  assign out_saturated = saturated[LAST];
  assign out_local = real_saturated | imag_saturated;

endmodule
