// Triangular array row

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

endmodule
