// Swap sequencer stand-in for the top smoke bench

module sic_swap_sequencer
  import sic_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Admission
  input  logic                       head_valid,
  input  logic [3:0]                 head_subband,
  output logic                       admit_next,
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

  // Admits a head one cycle after seeing it, at least 32 cycles after the
  // previous admission, and reports a change when the subband moves
  logic [3:0]          last_subband;
  logic                any_admitted;
  logic [5:0]          admit_gap;
  logic [SUBBANDS-1:0] clear_marks;

  assign admit_next = head_valid && !admit && admit_gap >= 6'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit <= 1'b0;
      admit_gap <= 6'd32;
      change_event <= 1'b0;
      any_admitted <= 1'b0;
      last_subband <= 4'd0;
      clear_marks <= '1;
    end else begin
      admit <= admit_next;
      change_event <= admit_next && (!any_admitted || head_subband != last_subband);
      if (admit) begin
        admit_gap <= 6'd1;
      end else if (admit_gap != 6'd32) begin
        admit_gap <= admit_gap + 6'd1;
      end
      if (admit_next) begin
        any_admitted <= 1'b1;
        last_subband <= head_subband;
      end
      if (clear_request) begin
        clear_marks <= clear_marks | clear_mask;
      end
    end
  end

  assign ring_out_valid = 1'b0;
  assign ring_out_tile = 4'd0;
  assign ring_out_word = 3'd0;
  assign ring_out_data = '0;

endmodule
