// State ring registers and swap

module sic_ring_stage
  import sic_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [3:0]                 tile_id,

  // Ring from the previous tile
  input  logic                       ring_in_valid,
  input  logic [3:0]                 ring_in_tile,
  input  logic [2:0]                 ring_in_word,
  input  logic [STATE_WORD_BITS-1:0] ring_in_data,

  // Ring to the next tile
  output logic                       ring_out_valid,
  output logic [3:0]                 ring_out_tile,
  output logic [2:0]                 ring_out_word,
  output logic [STATE_WORD_BITS-1:0] ring_out_data,

  // Swap with the row state
  output logic                       swap,
  output logic [2:0]                 swap_word,
  output logic [STATE_WORD_BITS-1:0] swap_data,
  input  logic [STATE_WORD_BITS-1:0] swap_old
);

  logic                       in_valid_q;
  logic [3:0]                 in_tile_q;
  logic [2:0]                 in_word_q;
  logic [STATE_WORD_BITS-1:0] in_data_q;
  logic                       in_clk;
  logic                       out_valid_q;
  logic [3:0]                 out_tile_q;
  logic [2:0]                 out_word_q;
  logic [STATE_WORD_BITS-1:0] out_data_q;
  logic                       out_clk;

  // Register the incoming word
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  sic_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_tile_q <= ring_in_tile;
    in_word_q <= ring_in_word;
    in_data_q <= ring_in_data;
  end

  // Swap a word addressed to this tile
  assign swap = in_valid_q && (in_tile_q == tile_id);
  assign swap_word = in_word_q;
  assign swap_data = in_data_q;

  // Register the outgoing word
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_tile_q <= '0;
      out_word_q <= '0;
    end else begin
      out_valid_q <= in_valid_q;
      if (in_valid_q) begin
        out_tile_q <= in_tile_q;
        out_word_q <= in_word_q;
      end
    end
  end

  sic_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= swap ? swap_old : in_data_q;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_tile = out_tile_q;
  assign ring_out_word = out_word_q;
  assign ring_out_data = out_data_q;

endmodule
