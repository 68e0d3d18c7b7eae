// Shinyanga-SIC constants

package sic_pkg;

  // Array size
  localparam int TILES = 16;
  localparam int STREAMS = 16;
  localparam int PORTS = 16;
  localparam int SUBBANDS = 16;

  // Rotator sizing
  localparam int MICRO_ROTATIONS = 10;
  localparam int WORD_BITS = 20;
  localparam int FRACTION_BITS = 14;
  localparam int SAMPLE_BITS = 16;
  localparam int ENTRY_BITS = 16;
  localparam int ENTRY_FRACTION_BITS = 10;

  // Section arithmetic
  // Inside a section a word carries GUARD_BITS more fractional bits. Circular steps stay below
  // 1.65 times a corrected complex word, within ROTATOR_BITS. The second member of a freeze step
  // reaches u + 16 r and needs LINEAR_BITS.
  localparam int GUARD_BITS = 4;
  localparam int LEADING_STEPS = 3;
  localparam int INNER_BITS = WORD_BITS + GUARD_BITS;
  localparam int ROTATOR_BITS = INNER_BITS + 1;
  localparam int LINEAR_BITS = INNER_BITS + 5;
  localparam int GIVENS_STEPS = MICRO_ROTATIONS + LEADING_STEPS;

  // Diagonal floor, 2^-6 in Q6.10
  localparam int DIAGONAL_FLOOR = 16;

  // Chain beat kinds
  localparam logic [1:0] KIND_X = 2'd0;
  localparam logic [1:0] KIND_D = 2'd1;
  localparam logic [1:0] KIND_G = 2'd2;

  // Row state and ring
  localparam int STATE_WORDS = 8;
  localparam int STATE_WORD_BITS = 128;
  localparam int ENTRIES_PER_WORD = 4;
  localparam int RING_TAG_BITS = 8;
  localparam int RING_BITS = STATE_WORD_BITS + RING_TAG_BITS;

  // Tile section depths in cycles
  // Phase and back-rotation: gain correction, quadrant move, steps, rounding. Givens: gain
  // correction, leading steps, steps, rounding.
  localparam int PHASE_DEPTH = MICRO_ROTATIONS + 4;
  localparam int GIVENS_DEPTH = GIVENS_STEPS + 3;
  localparam int BACK_DEPTH = MICRO_ROTATIONS + 4;
  localparam int SCALING_DEPTH = 5;

  // Tile latency from the chain input register to the next tile's
  // The padding makes TILE_LATENCY - 2 a multiple of 8 for the ring schedule.
  localparam int TILE_LATENCY_MINIMUM = PHASE_DEPTH + GIVENS_DEPTH + BACK_DEPTH + 2;
  localparam int TILE_LATENCY = ((TILE_LATENCY_MINIMUM + 5) / 8) * 8 + 2;
  localparam int TILE_PADDING = TILE_LATENCY - TILE_LATENCY_MINIMUM;

  // State access cycles, counted from the cycle in which the diagonal beat is in the chain input
  // register. A read samples its slot at the end of that cycle, and a write replaces it then.
  // Beat j (j = 1 to 31 after the diagonal) reads slot tile_id + j at STATE_READ_OFFSET + j and
  // writes it at STATE_WRITE_OFFSET + j. Freeze snapshots read but never write.
  localparam int STATE_READ_OFFSET = PHASE_DEPTH + 2 - SCALING_DEPTH;
  localparam int STATE_WRITE_OFFSET = PHASE_DEPTH + GIVENS_DEPTH;
  localparam int DIAGONAL_READ_OFFSET = STATE_READ_OFFSET;
  localparam int DIAGONAL_WRITE_OFFSET = STATE_WRITE_OFFSET;

  // A ring word for this tile swaps its state word at the end of the cycle in which it is in the
  // ring input register. A read in that cycle still sees the old word, and a write to that word in
  // that cycle is lost, so the swap must fall strictly between the last write and the first read.
  localparam int RING_SWAP_OFFSET = 0;
  localparam int RING_HOP_CYCLES = 2;

  // Cycles from an admit pulse to beat 0 in tile 0's chain input register
  localparam int ADMIT_TO_TILE = 3;

  // Snapshot framing
  localparam int SNAPSHOT_BEATS = 32;
  localparam int SEQUENCE_BITS = 8;
  localparam int TUSER_BITS = SEQUENCE_BITS + 1 + 4;

endpackage
