// Chain input register and beat routing

module sic_chain_input
  import sic_pkg::*;
(
  input  logic                   clk,
  input  logic [3:0]             tile_id,

  // Chain from the previous tile
  input  logic                   chain_in_reset,
  input  logic                   chain_in_valid,
  input  logic                   chain_in_first,
  input  logic [1:0]             chain_in_kind,
  input  logic [3:0]             chain_in_subband,
  input  logic                   chain_in_update,
  input  logic [3:0]             chain_in_exponent,
  input  logic                   chain_in_saturated,
  input  logic [2*WORD_BITS-1:0] chain_in_data,

  // Registered main-domain reset
  output logic                   reset,

  // Diagonal beat to the vectoring rotator
  output logic                   diagonal_valid,
  output logic                   diagonal_update,
  output logic [2*WORD_BITS-1:0] diagonal_data,

  // Snapshot context, loaded with the diagonal
  output logic [3:0]             subband,
  output logic [3:0]             exponent,

  // Beat to the rotation unit
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic [1:0]             beat_kind,
  output logic                   beat_update,
  output logic                   beat_saturated,
  output logic [2*WORD_BITS-1:0] beat_data
);

  localparam logic [2*WORD_BITS-1:0] UNIT_GAIN = (2*WORD_BITS)'(1 << FRACTION_BITS);

  logic                   reset_q;
  logic                   valid_q;
  logic                   first_q;
  logic [1:0]             kind_q;
  logic [3:0]             subband_q;
  logic                   update_q;
  logic [3:0]             exponent_q;
  logic                   saturated_q;
  logic [2*WORD_BITS-1:0] data_q;

  // Register every chain field
  always_ff @(posedge clk) begin
    reset_q <= chain_in_reset;
    valid_q <= chain_in_valid;
    first_q <= chain_in_first;
    kind_q <= chain_in_kind;
    subband_q <= chain_in_subband;
    update_q <= chain_in_update;
    exponent_q <= chain_in_exponent;
    saturated_q <= chain_in_saturated;
    data_q <= chain_in_data;
  end

  // Hold the snapshot context
  logic [3:0] context_subband_q;
  logic [3:0] context_exponent_q;
  logic       context_update_q;

  always_ff @(posedge clk) begin
    if (valid_q && first_q) begin
      context_subband_q <= subband_q;
      context_exponent_q <= exponent_q;
      context_update_q <= update_q;
    end
  end

  // Count the snapshot's beats
  logic [4:0] position_q;
  logic       after_diagonal_q;
  logic       gain_slot_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      position_q <= '0;
      after_diagonal_q <= 1'b0;
      gain_slot_q <= 1'b0;
    end else begin
      if (valid_q) begin
        position_q <= first_q ? 5'd1 : position_q + 5'd1;
      end
      after_diagonal_q <= valid_q && first_q;
      gain_slot_q <= (tile_id == 4'd0) && valid_q && !first_q && (position_q == 5'd31);
    end
  end

  // Route the diagonal
  assign reset = reset_q;
  assign diagonal_valid = valid_q && first_q && !reset_q;
  assign diagonal_update = update_q;
  assign diagonal_data = data_q;
  assign subband = context_subband_q;
  assign exponent = context_exponent_q;

  // Route the other beats
  // Tile 0 makes g_0 = 1.0 itself, in the slot after d_15.
  assign beat_valid = ((valid_q && !first_q) || gain_slot_q) && !reset_q;
  assign beat_first = !gain_slot_q && after_diagonal_q;
  assign beat_kind = gain_slot_q ? KIND_G : kind_q;
  assign beat_update = gain_slot_q ? context_update_q : update_q;
  assign beat_saturated = gain_slot_q ? 1'b0 : saturated_q;
  assign beat_data = gain_slot_q ? UNIT_GAIN : data_q;

endmodule
