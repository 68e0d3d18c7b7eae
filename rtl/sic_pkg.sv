// Shinyanga-SIC constants

package sic_pkg;

  // Array size
  localparam int TILES = 16;
  localparam int STREAMS = 16;
  localparam int PORTS = 16;
  localparam int SUBBANDS = 16;

  // Rotator sizing
  localparam int MICRO_ROTATIONS = 12;
  localparam int WORD_BITS = 20;
  localparam int FRACTION_BITS = 14;
  localparam int SAMPLE_BITS = 16;
  localparam int ENTRY_BITS = 16;
  localparam int ENTRY_FRACTION_BITS = 10;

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

  // Tile timing, in cycles after a snapshot's diagonal beat leaves the chain input register
  localparam int TILE_LATENCY = 50;
  localparam int STATE_READ_OFFSET = 15;
  localparam int STATE_WRITE_OFFSET = 31;
  localparam int RING_HOP_CYCLES = 2;

  // Cycles from an admit pulse to beat 0 in tile 0's chain input register
  localparam int ADMIT_TO_TILE = 3;

  // Snapshot framing
  localparam int SNAPSHOT_BEATS = 32;
  localparam int SEQUENCE_BITS = 3;
  localparam int TUSER_BITS = SEQUENCE_BITS + 1 + 4;

endpackage
