// Padding and chain output register

module sic_chain_output
  import sic_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Beat from the back-rotation
  input  logic                       beat_valid,
  input  logic                       beat_first,
  input  logic [1:0]                 beat_kind,
  input  logic                       beat_update,
  input  logic                       beat_saturated,
  input  logic                       beat_local,
  input  logic                       beat_diagonal_saturated,
  input  logic [2*WORD_BITS-1:0]     beat_data,

  // Snapshot context
  input  logic [3:0]                 context_subband,
  input  logic [3:0]                 context_exponent,

  // Chain to the next tile
  output logic                       chain_out_valid,
  output logic                       chain_out_first,
  output logic [1:0]                 chain_out_kind,
  output logic [3:0]                 chain_out_subband,
  output logic                       chain_out_update,
  output logic [3:0]                 chain_out_exponent,
  output logic                       chain_out_saturated,
  output logic [2*WORD_BITS-1:0]     chain_out_data
);

  localparam int LAST = TILE_PADDING;

  logic [LAST:0]             valid;
  logic [LAST:0]             first;
  logic [LAST:0]             update;
  logic [LAST:0]             saturated;
  logic [LAST:0]             local_flag;
  logic [LAST:0]             diagonal_flag;
  logic [1:0]                kind [LAST+1];
  logic [2*WORD_BITS-1:0]    data [LAST+1];

  assign valid[0] = beat_valid;
  assign first[0] = beat_first;
  assign kind[0] = beat_kind;
  assign update[0] = beat_update;
  assign saturated[0] = beat_saturated;
  assign local_flag[0] = beat_local;
  assign diagonal_flag[0] = beat_diagonal_saturated;
  assign data[0] = beat_data;

  // Pad the latency to TILE_LATENCY
  for (genvar k = 1; k <= LAST; k++) begin : g_pad
    logic                   valid_q;
    logic                   first_q;
    logic [1:0]             kind_q;
    logic                   update_q;
    logic                   saturated_q;
    logic                   local_q;
    logic                   diagonal_q;
    logic [2*WORD_BITS-1:0] data_q;
    logic                   stage_clk;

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
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      first_q <= first[k-1];
      kind_q <= kind[k-1];
      update_q <= update[k-1];
      saturated_q <= saturated[k-1];
      local_q <= local_flag[k-1];
      diagonal_q <= diagonal_flag[k-1];
      data_q <= data[k-1];
    end

    assign valid[k] = valid_q;
    assign first[k] = first_q;
    assign kind[k] = kind_q;
    assign update[k] = update_q;
    assign saturated[k] = saturated_q;
    assign local_flag[k] = local_q;
    assign diagonal_flag[k] = diagonal_q;
    assign data[k] = data_q;
  end

  // Collect the snapshot's saturations for the g beat
  logic snapshot_next;
  logic snapshot_q;

  assign snapshot_next = (first[LAST] ? diagonal_flag[LAST] : snapshot_q) | local_flag[LAST];

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_q <= 1'b0;
    end else if (valid[LAST]) begin
      snapshot_q <= snapshot_next;
    end
  end

  // Register the chain outputs
  logic                   data_clk;
  logic                   valid_q;
  logic                   first_q;
  logic [1:0]             kind_q;
  logic [3:0]             subband_q;
  logic                   update_q;
  logic [3:0]             exponent_q;
  logic                   saturated_q;
  logic [2*WORD_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      kind_q <= KIND_X;
      subband_q <= '0;
      update_q <= 1'b0;
      exponent_q <= '0;
      saturated_q <= 1'b0;
    end else begin
      valid_q <= valid[LAST];
      first_q <= valid[LAST] && first[LAST];
      if (valid[LAST]) begin
        kind_q <= kind[LAST];
        update_q <= update[LAST];
        saturated_q <= saturated[LAST] | ((kind[LAST] == KIND_G) ? snapshot_next : local_flag[LAST]);
      end
      if (valid[LAST] && first[LAST]) begin
        subband_q <= context_subband;
        exponent_q <= context_exponent;
      end
    end
  end

  sic_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid[LAST]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data[LAST];
  end

  assign chain_out_valid = valid_q;
  assign chain_out_first = first_q;
  assign chain_out_kind = kind_q;
  assign chain_out_subband = subband_q;
  assign chain_out_update = update_q;
  assign chain_out_exponent = exponent_q;
  assign chain_out_saturated = saturated_q;
  assign chain_out_data = data_q;

endmodule
