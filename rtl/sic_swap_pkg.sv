// State swap schedule constants

package sic_swap_pkg;

  import sic_pkg::*;

  // Ring frame: tile i's burst leaves FRAME cycles after tile i-1's
  localparam int FRAME = TILE_LATENCY - RING_HOP_CYCLES;
  localparam int PHASES = FRAME / STATE_WORDS;

  // Sequencer pipeline: SRAM read to the ring output register, and the read
  // to the ring input register after the round trip
  localparam int READ_TO_RING = 3;
  localparam int ROUND_TRIP = READ_TO_RING + 1 + TILES * RING_HOP_CYCLES;

  // Ring input register to the SRAM write; one more stage when the write
  // would land on the read slot of the same macro
  localparam int WRITE_DELAY = ((ROUND_TRIP + 1) % STATE_WORDS == 0) ? 2 : 1;
  localparam int READ_TO_WRITE = ROUND_TRIP + WRITE_DELAY;

  // Swap of word w in any tile, counted from the diagonal of the snapshot
  // admitted LEAD cycles before the burst start, is LEAD + w + SWAP_SKEW
  localparam int SWAP_SKEW = READ_TO_RING + 1 + RING_SWAP_OFFSET - ADMIT_TO_TILE;

  // Return the read or write cycle of slot s in tile i after the diagonal
  function automatic int access_cycle(int i, int s, bit write);
    if (s == i) begin
      return write ? DIAGONAL_WRITE_OFFSET : DIAGONAL_READ_OFFSET;
    end
    return (write ? STATE_WRITE_OFFSET : STATE_READ_OFFSET) + s - i;
  endfunction

  // Return the largest lead at which every swap precedes the first read
  function automatic int largest_lead();
    int lead;
    int bound;
    lead = 1 << 16;
    for (int i = 0; i < TILES; i++) begin
      for (int s = i; s < STATE_WORDS * ENTRIES_PER_WORD; s++) begin
        bound = access_cycle(i, s, 1'b0) - 1 - SWAP_SKEW - s / ENTRIES_PER_WORD;
        if (bound < lead) begin
          lead = bound;
        end
      end
    end
    return lead;
  endfunction

  // Return the smallest gap after the last old admission at which every
  // swap follows the last write
  function automatic int smallest_gap(int lead);
    int gap;
    int bound;
    gap = 0;
    for (int i = 0; i < TILES; i++) begin
      for (int s = i; s < STATE_WORDS * ENTRIES_PER_WORD; s++) begin
        bound = access_cycle(i, s, 1'b1) + 1 - SWAP_SKEW - s / ENTRIES_PER_WORD - lead;
        if (bound > gap) begin
          gap = bound;
        end
      end
    end
    return gap;
  endfunction

  localparam int LEAD = largest_lead();
  localparam int GAP = smallest_gap(LEAD);

  function automatic int common_divisor(int a, int b);
    int r;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // Return the shortest change spacing: a whole number of phases that steps
  // through every phase before one comes back, no sooner than the last burst
  // of a change has left, and longer than a write-back's round trip
  function automatic int shortest_spacing();
    int spacing;
    spacing = STATE_WORDS;
    while (PHASES * spacing < (TILES - 1) * FRAME + STATE_WORDS
           || common_divisor((spacing / STATE_WORDS) % PHASES, PHASES) != 1
           || spacing <= READ_TO_WRITE + STATE_WORDS - 1) begin
      spacing = spacing + STATE_WORDS;
    end
    return spacing;
  endfunction

  localparam int SPACING = shortest_spacing();
  localparam int PHASE_STEP = (SPACING / STATE_WORDS) % PHASES;

  // A change is admitted LEAD cycles before its first burst starts a phase
  localparam int ADMIT_FRAME = (FRAME - LEAD % FRAME) % FRAME;

  // Worst wait of a head beyond one snapshot
  localparam int CHANGE_COST_BACK_TO_BACK = SPACING - SNAPSHOT_BEATS;
  localparam int CHANGE_COST_ALIGNMENT = GAP - SNAPSHOT_BEATS + FRAME - 1;
  localparam int CHANGE_COST =
    (CHANGE_COST_BACK_TO_BACK > CHANGE_COST_ALIGNMENT)
      ? ((CHANGE_COST_BACK_TO_BACK > FRAME) ? CHANGE_COST_BACK_TO_BACK : FRAME)
      : ((CHANGE_COST_ALIGNMENT > FRAME) ? CHANGE_COST_ALIGNMENT : FRAME);

  // Counter widths; FRAME stays below 64 and SPACING below 256 for 10 to 14
  // micro-rotations
  localparam int FRAME_BITS = 6;
  localparam int PHASE_BITS = 3;
  localparam int SPACING_BITS = 8;

endpackage
