// Beat-accurate tile stand-in for the top smoke bench

module sic_tile
  import sic_pkg::*;
(
  input  logic                       clk,
  input  logic [3:0]                 tile_id,

  // Chain from the previous tile
  input  logic                       chain_in_reset,
  input  logic                       chain_in_valid,
  input  logic                       chain_in_first,
  input  logic [1:0]                 chain_in_kind,
  input  logic [3:0]                 chain_in_subband,
  input  logic                       chain_in_update,
  input  logic [3:0]                 chain_in_exponent,
  input  logic                       chain_in_saturated,
  input  logic [2*WORD_BITS-1:0]     chain_in_data,

  // Chain to the next tile
  output logic                       chain_out_reset,
  output logic                       chain_out_valid,
  output logic                       chain_out_first,
  output logic [1:0]                 chain_out_kind,
  output logic [3:0]                 chain_out_subband,
  output logic                       chain_out_update,
  output logic [3:0]                 chain_out_exponent,
  output logic                       chain_out_saturated,
  output logic [2*WORD_BITS-1:0]     chain_out_data,

  // State ring
  input  logic                       ring_in_valid,
  input  logic [3:0]                 ring_in_tile,
  input  logic [2:0]                 ring_in_word,
  input  logic [STATE_WORD_BITS-1:0] ring_in_data,
  output logic                       ring_out_valid,
  output logic [3:0]                 ring_out_tile,
  output logic [2:0]                 ring_out_word,
  output logic [STATE_WORD_BITS-1:0] ring_out_data,

  // Scan
  input  logic                       scan_en_in,
  input  logic [7:0]                 scan_in,
  output logic                       scan_en_out,
  output logic [7:0]                 scan_out
);

  // The stand-in drops the diagonal, passes every other beat unchanged and,
  // in tile 0, adds a g beat in the slot after d_15 that carries the I part
  // of the snapshot's x_0. Tile 15 then delivers the converted d values and
  // g_16 = x_0 (I) with the real beat timing, which exercises every sign and
  // size of the residual multiply.
  localparam int DELAY = TILE_LATENCY - 2;
  localparam int BEAT_BITS = 1 + 1 + 2 + 4 + 1 + 4 + 1 + 2 * WORD_BITS;

  logic                 in_reset;
  logic [BEAT_BITS-1:0] line [DELAY];
  logic                 line_valid [DELAY];
  logic [BEAT_BITS-1:0] tail;
  logic                 tail_valid;
  logic                 tail_first;
  logic [1:0]           tail_kind;
  logic                 previous_d;
  logic                 previous_dropped;
  logic [BEAT_BITS-1:0] previous_beat;
  logic                 insert_g;
  logic [WORD_BITS-1:0] diagonal;

  always_ff @(posedge clk) begin
    in_reset <= chain_in_reset;
    line_valid[0] <= chain_in_valid && !chain_in_reset;
    line[0] <= {chain_in_first, chain_in_first, chain_in_kind, chain_in_subband, chain_in_update,
                chain_in_exponent, chain_in_saturated, chain_in_data};
    for (int s = 1; s < DELAY; s++) begin
      line_valid[s] <= line_valid[s-1] && !in_reset;
      line[s] <= line[s-1];
    end
  end

  assign tail = line[DELAY-1];
  assign tail_valid = line_valid[DELAY-1];
  assign tail_first = tail[BEAT_BITS-1];
  assign tail_kind = tail[BEAT_BITS-3:BEAT_BITS-4];
  assign insert_g = tile_id == 4'd0 && previous_d && (!tail_valid || tail_first);

  always_ff @(posedge clk) begin
    chain_out_reset <= in_reset;
    previous_d <= tail_valid && tail_kind == KIND_D;
    previous_dropped <= tail_valid && tail_first;
    if (tail_valid) begin
      previous_beat <= tail;
    end
    if (tail_valid && tail_first) begin
      diagonal <= tail[WORD_BITS-1:0];
    end
    if (in_reset) begin
      chain_out_valid <= 1'b0;
      previous_d <= 1'b0;
    end else if (insert_g) begin
      chain_out_valid <= 1'b1;
      chain_out_first <= 1'b0;
      chain_out_kind <= KIND_G;
      {chain_out_subband, chain_out_update, chain_out_exponent} <= previous_beat[BEAT_BITS-5:BEAT_BITS-13];
      chain_out_saturated <= previous_beat[2*WORD_BITS];
      chain_out_data <= {20'd0, diagonal};
    end else begin
      chain_out_valid <= tail_valid && !tail_first;
      chain_out_first <= previous_dropped;
      chain_out_kind <= tail_kind;
      {chain_out_subband, chain_out_update, chain_out_exponent, chain_out_saturated, chain_out_data}
        <= tail[BEAT_BITS-5:0];
    end
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_tile <= ring_in_tile;
    ring_out_word <= ring_in_word;
    ring_out_data <= ring_in_data;
  end

  assign scan_en_out = scan_en_in;
  assign scan_out = scan_in;

endmodule
