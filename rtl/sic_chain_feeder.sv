// Chain feeder

module sic_chain_feeder
  import sic_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Admission
  input  logic                         admit_next,
  input  logic                         admit,
  input  logic [3:0]                   head_subband,
  input  logic                         head_update,
  input  logic                         reference_slot,
  input  logic                         receive_slot,
  input  logic [SUBBANDS-1:0][3:0]     exponents,
  input  logic [SUBBANDS-1:0][2:0]     shifts,
  output logic [2:0]                   head_shift,

  // Collector reads
  output logic                         reference_read_slot,
  output logic                         receive_read_slot,
  output logic [3:0]                   read_index,
  output logic                         reference_release,
  output logic                         receive_release,
  input  logic [31:0]                  reference_data,
  input  logic [31:0]                  receive_data,

  // Chain to tile 0
  output logic                         chain_reset,
  output logic                         chain_valid,
  output logic                         chain_first,
  output logic [1:0]                   chain_kind,
  output logic [3:0]                   chain_subband,
  output logic                         chain_update,
  output logic [3:0]                   chain_exponent,
  output logic                         chain_saturated,
  output logic [2*WORD_BITS-1:0]       chain_data
);

  logic                 active;
  logic [4:0]           beat;
  logic [3:0]           subband;
  logic                 update;
  logic [3:0]           exponent;
  logic [2:0]           shift;
  logic [3:0]           judged_exponent;
  logic [2:0]           judged_shift;

  logic                 reference_latched;
  logic                 sample_valid;
  logic [4:0]           sample_beat;
  logic [31:0]          sample;
  logic [WORD_BITS-1:0] converted_i;
  logic [WORD_BITS-1:0] converted_q;

  // Input rounding to Q6.14, half away from zero
  function automatic logic [WORD_BITS-1:0] round_in(input logic [SAMPLE_BITS-1:0] value);
    logic signed [SAMPLE_BITS:0] widened;
    widened = $signed({value[SAMPLE_BITS-1], value}) + $signed({{SAMPLE_BITS{1'b0}}, !value[SAMPLE_BITS-1]});
    return WORD_BITS'($signed(widened) >>> 1);
  endfunction

  // Receive gain shift, s << (G - 1) for G = 1 to 5
  function automatic logic [WORD_BITS-1:0] scale_up(input logic [SAMPLE_BITS-1:0] value, input logic [2:0] gain);
    logic signed [WORD_BITS-1:0] widened;
    widened = WORD_BITS'($signed(value));
    case (gain)
      3'd1:    return widened;
      3'd2:    return widened <<< 1;
      3'd3:    return widened <<< 2;
      3'd4:    return widened <<< 3;
      default: return widened <<< 4;
    endcase
  endfunction

  // Count the beats of the admitted snapshot
  // Beat 0 is read in the admit cycle itself from the head slots, which is
  // what the read port shows while the feeder is idle; beat b is read b
  // cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      beat <= 5'd0;
    end else if (admit) begin
      active <= 1'b1;
      beat <= 5'd1;
    end else if (active) begin
      active <= beat != 5'd31;
      beat <= beat + 5'd1;
    end
  end

  // Take k and G in the cycle that judges the head's clear mark
  // A write that the main domain sees at the admit edge itself would
  // otherwise reach k and G but not the mark.
  always_ff @(posedge clk) begin
    if (admit_next) begin
      judged_exponent <= exponents[head_subband];
      judged_shift <= shifts[head_subband];
    end
  end

  // Attach subband, mode, k and G at admission
  always_ff @(posedge clk) begin
    if (admit) begin
      reference_latched <= reference_slot;
      receive_read_slot <= receive_slot;
      subband <= head_subband;
      update <= head_update;
      exponent <= judged_exponent;
      shift <= judged_shift;
    end
  end

  assign head_shift = judged_shift;

  // The sequencer spaces admissions by 32 cycles or more, so an admission
  // never meets a snapshot still being read. The check waits for the first
  // reset, because from power-up the state is arbitrary until the reset has
  // passed its synchronizer. The flag serves the check alone and has no cell.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset && reset_applied) begin
      assert (!(admit && active));
    end
  end

  // Read the collectors
  assign reference_read_slot = active ? reference_latched : reference_slot;
  assign read_index = beat[3:0];

  // Release a slot once its entry 0 has been read
  // The next frame's writes into the slot then trail the reads, entry by
  // entry, since the port register adds two cycles before the first write.
  assign reference_release = admit;
  assign receive_release = active && beat == 5'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_beat <= 5'd0;
    end else begin
      sample_valid <= admit || active;
      sample_beat <= beat;
    end
  end

  always_ff @(posedge clk) begin
    sample <= beat[4] ? receive_data : reference_data;
  end

  // Convert to Q6.14
  always_comb begin
    if (sample_beat[4] && shift != 3'd0) begin
      converted_i = scale_up(sample[15:0], shift);
      converted_q = scale_up(sample[31:16], shift);
    end else begin
      converted_i = round_in(sample[15:0]);
      converted_q = round_in(sample[31:16]);
    end
  end

  // Drive tile 0
  always_ff @(posedge clk) begin
    chain_reset <= reset;
    if (reset) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_first <= 1'b0;
      chain_kind <= KIND_X;
      chain_subband <= 4'd0;
      chain_update <= 1'b0;
      chain_exponent <= 4'd0;
    end else if (sample_valid) begin
      chain_first <= sample_beat == 5'd0;
      chain_kind <= sample_beat[4] ? KIND_D : KIND_X;
      chain_subband <= subband;
      chain_update <= update;
      chain_exponent <= exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      chain_data <= {converted_q, converted_i};
    end
  end

  // The top adds no saturation of its own
  assign chain_saturated = 1'b0;

endmodule
