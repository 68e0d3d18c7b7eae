// Swap sequencer and state memories

module sic_swap_sequencer
  import sic_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Admission
  input  logic                       head_valid,
  input  logic [3:0]                 head_subband,
  output logic                       admit,

  // Clear requests
  input  logic                       clear_request,
  input  logic [SUBBANDS-1:0]        clear_mask,

  // Events
  output logic                       change_event,

  // Ring to tile 0
  output logic                       ring_out_valid,
  output logic [3:0]                 ring_out_tile,
  output logic [2:0]                 ring_out_word,
  output logic [STATE_WORD_BITS-1:0] ring_out_data,

  // Ring from tile 15
  input  logic                       ring_in_valid,
  input  logic [3:0]                 ring_in_tile,
  input  logic [2:0]                 ring_in_word,
  input  logic [STATE_WORD_BITS-1:0] ring_in_data
);

endmodule
