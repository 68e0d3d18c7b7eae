// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int PROGRESS = 1000;
  localparam real PERIOD = 10.0;
  localparam int SETTLE_PERIODS = 4;

  logic clock = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Chain lengths, output inversion, the design and check_every_flop
  `include "scan_chains.svh"

  localparam int PATTERN = LONGEST + MARGIN;
  localparam int SHIFTS = PATTERN + LONGEST;

  bit stream [CHAINS][SHIFTS];
  int output_errors [CHAINS];
  int first_error [CHAINS];
  int flop_errors = 0;
  int flop_checks = 0;
  int flop_snapshots = 0;
  int settle_errors = 0;
  int settle_wait = SETTLE_PERIODS;
  realtime scan_en_changed = -1.0e9;

  // Keep the clock still for four shift periods after scan_en changes
  // The shift constraints time scan_en over four periods, since it crosses the 16 tiles in series, so no
  // edge may come sooner. +settle_wait=N makes this bench wait N periods instead, to show the check fail.
  always @(scan_en) scan_en_changed = $realtime;

  always @(posedge clock) begin
    if ($realtime - scan_en_changed < SETTLE_PERIODS * PERIOD) begin
      settle_errors++;
      if (settle_errors <= 5)
        $display("SCAN MISMATCH clock edge %.1f ns after scan_en changed, %0d periods required",
                 $realtime - scan_en_changed, SETTLE_PERIODS);
    end
  end

  // Compare one flop with the bit that entered its chain position - 1 shifts earlier
  function automatic void check_flop(input int shift, input int chain, input int position, input bit inverted,
                                     input logic value);
    int index;
    logic expected;
    index = shift - position + 1;
    if (index < 0) return;
    expected = stream[chain][index] ^ inverted;
    flop_checks++;
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= 20)
        $display("SCAN MISMATCH flop at chain %0d position %0d after shift %0d: %b, expected %b",
                 chain, position, shift, value, expected);
    end
  endfunction

  // Build the pattern of each chain
  // A single one sits at a different place in each chain's first MARGIN bits; LONGEST random bits follow,
  // then zeros, so that the flush also leaves every flop at a known value.
  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (shift < MARGIN) stream[chain][shift] = (shift == chain);
        else if (shift < PATTERN) stream[chain][shift] = state[31];
        else stream[chain][shift] = 1'b0;
      end
      output_errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // Raise scan_en, wait for it to settle and shift
  initial begin
    int index;
    logic expected;
    int failed;

    $display("SCAN SIM %0d chains, longest %0d flops, %0d flops in all: shifting %0d bits in and %0d out",
             CHAINS, LONGEST, FLOPS, PATTERN, SHIFTS);
    void'($value$plusargs("settle_wait=%d", settle_wait));
    scan_en = 1'b1;
    #(settle_wait * PERIOD - PERIOD / 2);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][shift];
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 4);

      // Check each scan output against the bit that entered chain_length - 1 shifts earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift - chain_length(chain) + 1;
        if (index < 0) continue;
        expected = stream[chain][index] ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (output_errors[chain] == 0) first_error[chain] = shift;
          output_errors[chain]++;
          if (output_errors[chain] <= 5)
            $display("SCAN MISMATCH scan_out[%0d] after shift %0d: %b, expected %b",
                     chain, shift, scan_out[chain], expected);
        end
      end

      // Check every flop once the chains hold the random bits, and again after the flush
      if (shift == PATTERN - 1 || shift == SHIFTS - 1) begin
        check_every_flop(shift);
        flop_snapshots++;
        $display("SCAN SIM after shift %0d: %0d flops and tile outputs checked, %0d mismatches so far",
                 shift, CHECKS, flop_errors);
      end
      if ((shift + 1) % PROGRESS == 0)
        $display("SCAN SIM shift %0d of %0d", shift + 1, SHIFTS);
      #(PERIOD / 4) clock = 1'b0;
    end

    // Report each chain
    failed = flop_errors > 0 || flop_checks != 2 * CHECKS || settle_errors > 0;
    $display("SCAN SIM chain  length  inverted  output mismatches  first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN SIM %5d  %6d  %8d  %17d  %14d", chain, chain_length(chain), INVERTED[chain],
               output_errors[chain], first_error[chain]);
      if (output_errors[chain] != 0) failed = 1;
    end
    $display("SCAN SIM %0d checks of flops and tile outputs in %0d snapshots, %0d mismatches",
             flop_checks, flop_snapshots, flop_errors);
    $display("SCAN SIM %0d clock edges within %0d periods of a scan_en change", settle_errors, SETTLE_PERIODS);
    if (failed) $display("SCAN SIM FAIL");
    else $display("SCAN SIM PASS");
    $finish;
  end

endmodule
