// Snapshot pairing

module sic_snapshot_pairing
  import sic_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,
  input  logic                  queue_ready,

  // Collector heads
  input  logic                  reference_valid,
  input  logic [TUSER_BITS-1:0] reference_user,
  output logic                  reference_drop,
  input  logic                  receive_valid,
  input  logic [TUSER_BITS-1:0] receive_user,
  output logic                  receive_drop,

  // Admission
  output logic                  head_valid,
  input  logic                  admit,

  // Dropped pair or half
  output logic                  pair_error
);

  logic                     both_valid;
  logic                     same_frame;
  logic                     halves_agree;
  logic [SEQUENCE_BITS-1:0] distance;
  logic                     reference_older;
  logic                     pair_ready;

  // Compare the heads
  // The receive number minus the reference number, modulo 2^SEQUENCE_BITS,
  // makes the reference head the older one below half the range (1 to 127
  // for 8 bits) and the receive head the older one from half the range up.
  assign both_valid = reference_valid && receive_valid && !head_valid;
  assign same_frame = reference_user[TUSER_BITS-1:5] == receive_user[TUSER_BITS-1:5];
  assign halves_agree = reference_user[4:0] == receive_user[4:0];
  assign distance = receive_user[TUSER_BITS-1:5] - reference_user[TUSER_BITS-1:5];
  assign reference_older = distance != '0 && !distance[SEQUENCE_BITS-1];
  assign pair_ready = both_valid && same_frame && halves_agree;

  assign reference_drop = both_valid && (same_frame ? !halves_agree : reference_older);
  assign receive_drop = both_valid && (same_frame ? !halves_agree : !reference_older);

  // Hold the head until admitted
  // Enable is sampled only when the head is offered, so clearing it does not
  // withdraw a head the sequencer already sees. The head is offered as soon
  // as it is paired; the sequencer spaces the admissions.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      pair_error <= 1'b0;
    end else begin
      if (head_valid) begin
        head_valid <= !admit;
      end else begin
        head_valid <= pair_ready && enable && queue_ready;
      end
      pair_error <= reference_drop || receive_drop;
    end
  end

endmodule
