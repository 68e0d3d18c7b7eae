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

  localparam int READ = DIAGONAL_READ_OFFSET;
  localparam int WRITE = DIAGONAL_WRITE_OFFSET - 1;

  logic                           reset;

  // Chain input register
  logic                           diagonal_valid;
  logic                           diagonal_update;
  logic [2*WORD_BITS-1:0]         diagonal_data;
  logic [3:0]                     input_subband;
  logic [3:0]                     input_exponent;
  logic                           beat_valid;
  logic                           beat_first;
  logic [1:0]                     beat_kind;
  logic                           beat_update;
  logic                           beat_saturated;
  logic [2*WORD_BITS-1:0]         beat_data;

  // Register the strap, so that its port carries no path into the state selects
  logic [3:0]                     strap;

  always_ff @(posedge clk) begin
    strap <= tile_id;
  end

  sic_chain_input u_chain_input (
    .clk                (clk),
    .tile_id            (strap),
    .chain_in_reset     (chain_in_reset),
    .chain_in_valid     (chain_in_valid),
    .chain_in_first     (chain_in_first),
    .chain_in_kind      (chain_in_kind),
    .chain_in_subband   (chain_in_subband),
    .chain_in_update    (chain_in_update),
    .chain_in_exponent  (chain_in_exponent),
    .chain_in_saturated (chain_in_saturated),
    .chain_in_data      (chain_in_data),
    .reset              (reset),
    .diagonal_valid     (diagonal_valid),
    .diagonal_update    (diagonal_update),
    .diagonal_data      (diagonal_data),
    .subband            (input_subband),
    .exponent           (input_exponent),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_kind          (beat_kind),
    .beat_update        (beat_update),
    .beat_saturated     (beat_saturated),
    .beat_data          (beat_data)
  );

  // The main-domain reset travels one register per hop
  assign chain_out_reset = reset;

  // Vectoring rotator
  logic [1:0]                     quadrant;
  logic [MICRO_ROTATIONS-1:0]     phase_bits;
  logic [GIVENS_STEPS-1:0]        givens_bits;
  logic [GIVENS_STEPS-1:0]        givens_bits_copy;
  logic [DIAGONAL_WRITE_OFFSET:0] diagonal_stage_valid;
  logic [DIAGONAL_WRITE_OFFSET:0] diagonal_stage_update;
  logic [ENTRY_BITS-1:0]          diagonal_value;
  logic                           diagonal_saturated;
  logic signed [INNER_BITS-1:0]   scaled_real;
  logic signed [INNER_BITS-1:0]   scaled_imag;

  sic_vectoring_rotator u_vectoring (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en_in),
    .diagonal_valid  (diagonal_valid),
    .diagonal_update (diagonal_update),
    .diagonal_data   (diagonal_data),
    .stored_diagonal (scaled_real),
    .quadrant        (quadrant),
    .phase_bits      (phase_bits),
    .givens_bits     (givens_bits),
    .givens_bits_copy (givens_bits_copy),
    .stage_valid     (diagonal_stage_valid),
    .stage_update    (diagonal_stage_update),
    .write_value     (diagonal_value),
    .saturated       (diagonal_saturated)
  );

  // Phase section
  logic [PHASE_DEPTH:0]           phase_stage_reads;
  logic                           phase_valid;
  logic                           phase_first;
  logic [1:0]                     phase_kind;
  logic                           phase_update;
  logic                           phase_saturated;
  logic                           phase_local;
  logic signed [WORD_BITS-1:0]    phase_real;
  logic signed [WORD_BITS-1:0]    phase_imag;

  sic_phase_section u_phase (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en_in),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_kind      (beat_kind),
    .beat_update    (beat_update),
    .beat_saturated (beat_saturated),
    .beat_data      (beat_data),
    .quadrant       (quadrant),
    .phase_bits     (phase_bits),
    .stage_reads    (phase_stage_reads),
    .out_valid      (phase_valid),
    .out_first      (phase_first),
    .out_kind       (phase_kind),
    .out_update     (phase_update),
    .out_saturated  (phase_saturated),
    .out_local      (phase_local),
    .out_real       (phase_real),
    .out_imag       (phase_imag)
  );

  // Row state read and entry scaling
  logic [2*ENTRY_BITS-1:0]        read_data;
  logic [3:0]                     scaling_subband;
  logic [3:0]                     scaling_exponent;

  sic_entry_scaling u_scaling (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en_in),
    .read_valid       (diagonal_stage_valid[READ] || phase_stage_reads[READ]),
    .read_diagonal    (diagonal_stage_valid[READ]),
    .read_update      (diagonal_stage_update[READ]),
    .read_data        (read_data),
    .context_subband  (input_subband),
    .context_exponent (input_exponent),
    .subband          (scaling_subband),
    .exponent         (scaling_exponent),
    .scaled_real      (scaled_real),
    .scaled_imag      (scaled_imag)
  );

  // Givens section
  logic [1:0]                     quadrant_copy;
  logic [MICRO_ROTATIONS-1:0]     phase_bits_copy;
  logic                           entry_step;
  logic                           entry_write;
  logic [2*ENTRY_BITS-1:0]        entry_value;
  logic                           givens_valid;
  logic                           givens_first;
  logic [1:0]                     givens_kind;
  logic                           givens_update;
  logic                           givens_saturated;
  logic                           givens_local;
  logic signed [WORD_BITS-1:0]    givens_real;
  logic signed [WORD_BITS-1:0]    givens_imag;

  sic_givens_section u_givens (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en_in),
    .beat_valid      (phase_valid),
    .beat_first      (phase_first),
    .beat_kind       (phase_kind),
    .beat_update     (phase_update),
    .beat_saturated  (phase_saturated),
    .beat_local      (phase_local),
    .beat_real       (phase_real),
    .beat_imag       (phase_imag),
    .stored_real     (scaled_real),
    .stored_imag     (scaled_imag),
    .givens_bits     (givens_bits),
    .givens_bits_copy (givens_bits_copy),
    .quadrant        (quadrant),
    .phase_bits      (phase_bits),
    .quadrant_copy   (quadrant_copy),
    .phase_bits_copy (phase_bits_copy),
    .entry_step      (entry_step),
    .entry_write     (entry_write),
    .entry_value     (entry_value),
    .out_valid       (givens_valid),
    .out_first       (givens_first),
    .out_kind        (givens_kind),
    .out_update      (givens_update),
    .out_saturated   (givens_saturated),
    .out_local       (givens_local),
    .out_real        (givens_real),
    .out_imag        (givens_imag)
  );

  // Row state and ring stage
  logic                           swap;
  logic [2:0]                     swap_word;
  logic [STATE_WORD_BITS-1:0]     swap_data;
  logic [STATE_WORD_BITS-1:0]     swap_old;

  sic_row_state u_state (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en_in),
    .tile_id        (strap),
    .read_start     (diagonal_stage_valid[READ-1]),
    .read_step      (diagonal_stage_valid[READ] || phase_stage_reads[READ]),
    .read_data      (read_data),
    .write_start    (diagonal_stage_valid[WRITE-1]),
    .write_step     (diagonal_stage_valid[WRITE] || entry_step),
    .write_enable   ((diagonal_stage_valid[WRITE] && diagonal_stage_update[WRITE]) || entry_write),
    .write_diagonal (diagonal_stage_valid[WRITE]),
    .diagonal_value (diagonal_value),
    .entry_value    (entry_value),
    .swap           (swap),
    .swap_word      (swap_word),
    .swap_data      (swap_data),
    .swap_old       (swap_old)
  );

  sic_ring_stage u_ring (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en_in),
    .tile_id        (strap),
    .ring_in_valid  (ring_in_valid),
    .ring_in_tile   (ring_in_tile),
    .ring_in_word   (ring_in_word),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_tile  (ring_out_tile),
    .ring_out_word  (ring_out_word),
    .ring_out_data  (ring_out_data),
    .swap           (swap),
    .swap_word      (swap_word),
    .swap_data      (swap_data),
    .swap_old       (swap_old)
  );

  // Back-rotation
  logic                           back_valid;
  logic                           back_first;
  logic [1:0]                     back_kind;
  logic                           back_update;
  logic                           back_saturated;
  logic                           back_local;
  logic                           back_diagonal_saturated;
  logic signed [WORD_BITS-1:0]    back_real;
  logic signed [WORD_BITS-1:0]    back_imag;
  logic [3:0]                     back_subband;
  logic [3:0]                     back_exponent;

  sic_back_rotation u_back (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en_in),
    .beat_valid             (givens_valid),
    .beat_first             (givens_first),
    .beat_kind              (givens_kind),
    .beat_update            (givens_update),
    .beat_saturated         (givens_saturated),
    .beat_local             (givens_local),
    .beat_real              (givens_real),
    .beat_imag              (givens_imag),
    .diagonal_saturated     (diagonal_saturated),
    .context_subband        (scaling_subband),
    .context_exponent       (scaling_exponent),
    .subband                (back_subband),
    .exponent               (back_exponent),
    .quadrant               (quadrant_copy),
    .phase_bits             (phase_bits_copy),
    .out_valid              (back_valid),
    .out_first              (back_first),
    .out_kind               (back_kind),
    .out_update             (back_update),
    .out_saturated          (back_saturated),
    .out_local              (back_local),
    .out_diagonal_saturated (back_diagonal_saturated),
    .out_real               (back_real),
    .out_imag               (back_imag)
  );

  // Padding and chain output register
  sic_chain_output u_chain_output (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en_in),
    .beat_valid              (back_valid),
    .beat_first              (back_first),
    .beat_kind               (back_kind),
    .beat_update             (back_update),
    .beat_saturated          (back_saturated),
    .beat_local              (back_local),
    .beat_diagonal_saturated (back_diagonal_saturated),
    .beat_data               ({back_imag, back_real}),
    .context_subband         (back_subband),
    .context_exponent        (back_exponent),
    .chain_out_valid         (chain_out_valid),
    .chain_out_first         (chain_out_first),
    .chain_out_kind          (chain_out_kind),
    .chain_out_subband       (chain_out_subband),
    .chain_out_update        (chain_out_update),
    .chain_out_exponent      (chain_out_exponent),
    .chain_out_saturated     (chain_out_saturated),
    .chain_out_data          (chain_out_data)
  );

  // Scan is stitched in the flow
  assign scan_en_out = scan_en_in;
  assign scan_out = '0;

endmodule
