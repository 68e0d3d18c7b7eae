// Tile unit testbench

`timescale 1ns / 1ps

module tile_unit_tb;
  import sic_pkg::*;

  logic                       clk = 1'b0;
  logic [3:0]                 tile_id;
  logic                       chain_in_reset;
  logic                       chain_in_valid;
  logic                       chain_in_first;
  logic [1:0]                 chain_in_kind;
  logic [3:0]                 chain_in_subband;
  logic                       chain_in_update;
  logic [3:0]                 chain_in_exponent;
  logic                       chain_in_saturated;
  logic [2*WORD_BITS-1:0]     chain_in_data;
  logic                       chain_out_reset;
  logic                       chain_out_valid;
  logic                       chain_out_first;
  logic [1:0]                 chain_out_kind;
  logic [3:0]                 chain_out_subband;
  logic                       chain_out_update;
  logic [3:0]                 chain_out_exponent;
  logic                       chain_out_saturated;
  logic [2*WORD_BITS-1:0]     chain_out_data;
  logic                       ring_in_valid;
  logic [3:0]                 ring_in_tile;
  logic [2:0]                 ring_in_word;
  logic [STATE_WORD_BITS-1:0] ring_in_data;
  logic                       ring_out_valid;
  logic [3:0]                 ring_out_tile;
  logic [2:0]                 ring_out_word;
  logic [STATE_WORD_BITS-1:0] ring_out_data;
  logic                       scan_en_out;
  logic [7:0]                 scan_out;

  sic_tile dut (
    .clk                 (clk),
    .tile_id             (tile_id),
    .chain_in_reset      (chain_in_reset),
    .chain_in_valid      (chain_in_valid),
    .chain_in_first      (chain_in_first),
    .chain_in_kind       (chain_in_kind),
    .chain_in_subband    (chain_in_subband),
    .chain_in_update     (chain_in_update),
    .chain_in_exponent   (chain_in_exponent),
    .chain_in_saturated  (chain_in_saturated),
    .chain_in_data       (chain_in_data),
    .chain_out_reset     (chain_out_reset),
    .chain_out_valid     (chain_out_valid),
    .chain_out_first     (chain_out_first),
    .chain_out_kind      (chain_out_kind),
    .chain_out_subband   (chain_out_subband),
    .chain_out_update    (chain_out_update),
    .chain_out_exponent  (chain_out_exponent),
    .chain_out_saturated (chain_out_saturated),
    .chain_out_data      (chain_out_data),
    .ring_in_valid       (ring_in_valid),
    .ring_in_tile        (ring_in_tile),
    .ring_in_word        (ring_in_word),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_tile       (ring_out_tile),
    .ring_out_word       (ring_out_word),
    .ring_out_data       (ring_out_data),
    .scan_en_in          (1'b0),
    .scan_in             (8'h00),
    .scan_en_out         (scan_en_out),
    .scan_out            (scan_out)
  );

  always #0.5 clk = ~clk;

  // Expected outputs
  typedef struct packed {
    int                     cycle;
    logic                   first;
    logic [1:0]             kind;
    logic [3:0]             subband;
    logic                   update;
    logic [3:0]             exponent;
    logic                   saturated;
    logic [2*WORD_BITS-1:0] data;
  } chain_beat_t;

  typedef struct packed {
    int                         cycle;
    logic [3:0]                 tile;
    logic [2:0]                 word;
    logic                       check;
    logic [STATE_WORD_BITS-1:0] data;
  } ring_word_t;

  logic [$bits(chain_beat_t)-1:0] chain_expected [$];
  logic [$bits(ring_word_t)-1:0]  ring_expected [$];
  logic        reset_applied [$];
  int          edge_count = -1;
  int          errors = 0;
  int          chain_seen = 0;
  int          ring_seen = 0;
  int          cycles;
  bit          running = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Compare every output after each edge
  chain_beat_t pending;
  bit          armed = 1'b0;

  // Judge the outputs from the cycle after the reset has reached them
  always @(negedge clk) begin
    if (chain_out_reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (running && armed) begin
      if (chain_seen < chain_expected.size()) begin
        pending = chain_expected[chain_seen];
      end
      if (chain_out_reset !== reset_applied[edge_count]) begin
        if (errors < 20) $display("cycle %0d: chain_out_reset %b, expected %b", edge_count, chain_out_reset, reset_applied[edge_count]);
        errors++;
      end
      if (chain_out_valid === 1'b1) begin
        if (chain_seen >= chain_expected.size()) begin
          if (errors < 20) $display("cycle %0d: unexpected chain beat %h", edge_count, chain_out_data);
          errors++;
        end else begin
          chain_beat_t e;
          e = chain_expected[chain_seen];
          if (e.cycle != edge_count || e.first !== chain_out_first || e.kind !== chain_out_kind
              || e.subband !== chain_out_subband || e.update !== chain_out_update
              || e.exponent !== chain_out_exponent || e.saturated !== chain_out_saturated
              || e.data !== chain_out_data) begin
            if (errors < 20) begin
              $display("cycle %0d: chain beat %0d first %b kind %0d subband %0d update %b k %0d sat %b data %h",
                       edge_count, chain_seen, chain_out_first, chain_out_kind, chain_out_subband,
                       chain_out_update, chain_out_exponent, chain_out_saturated, chain_out_data);
              $display("      expected cycle %0d first %b kind %0d subband %0d update %b k %0d sat %b data %h",
                       e.cycle, e.first, e.kind, e.subband, e.update, e.exponent, e.saturated, e.data);
            end
            errors++;
          end
          chain_seen++;
        end
      end else if (chain_out_valid !== 1'b0) begin
        if (errors < 20) $display("cycle %0d: chain_out_valid unknown", edge_count);
        errors++;
      end else if (chain_seen < chain_expected.size() && pending.cycle <= edge_count) begin
        if (errors < 20) $display("cycle %0d: chain beat %0d missing", edge_count, chain_seen);
        errors++;
        chain_seen++;
      end

      if (ring_out_valid === 1'b1) begin
        if (ring_seen >= ring_expected.size()) begin
          if (errors < 20) $display("cycle %0d: unexpected ring word", edge_count);
          errors++;
        end else begin
          ring_word_t r;
          r = ring_expected[ring_seen];
          if (r.cycle != edge_count || r.tile !== ring_out_tile || r.word !== ring_out_word
              || (r.check && r.data !== ring_out_data)) begin
            if (errors < 20) begin
              $display("cycle %0d: ring word tile %0d word %0d data %h", edge_count, ring_out_tile, ring_out_word, ring_out_data);
              $display("      expected cycle %0d tile %0d word %0d data %h", r.cycle, r.tile, r.word, r.data);
            end
            errors++;
          end
          ring_seen++;
        end
      end else if (ring_out_valid !== 1'b0) begin
        if (errors < 20) $display("cycle %0d: ring_out_valid unknown", edge_count);
        errors++;
      end

      if (scan_en_out !== 1'b0 || scan_out !== 8'h00) begin
        errors++;
      end
    end
  end

  // Read the vectors and drive the pins
  initial begin
    string prefix;
    int    handle;
    int    count;
    int    id;
    if (!$value$plusargs("vectors=%s", prefix)) begin
      $display("BENCH FAIL no +vectors=PREFIX");
      $finish;
    end

    handle = $fopen({prefix, ".chain"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot read %s.chain", prefix);
      $finish;
    end
    while (!$feof(handle)) begin
      int                     cycle_value;
      logic                   first_value;
      logic [1:0]             kind_value;
      logic [3:0]             subband_value;
      logic                   update_value;
      logic [3:0]             exponent_value;
      logic                   saturated_value;
      logic [2*WORD_BITS-1:0] data_value;
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h\n", cycle_value, first_value, kind_value, subband_value,
                      update_value, exponent_value, saturated_value, data_value);
      if (count == 8) chain_expected.push_back({cycle_value, first_value, kind_value, subband_value, update_value,
                                                exponent_value, saturated_value, data_value});
    end
    $fclose(handle);

    handle = $fopen({prefix, ".ring"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot read %s.ring", prefix);
      $finish;
    end
    while (!$feof(handle)) begin
      int                         cycle_value;
      logic [3:0]                 tile_value;
      logic [2:0]                 word_value;
      logic                       check_value;
      logic [STATE_WORD_BITS-1:0] data_value;
      count = $fscanf(handle, "%h %h %h %h %h\n", cycle_value, tile_value, word_value, check_value, data_value);
      if (count == 5) ring_expected.push_back({cycle_value, tile_value, word_value, check_value, data_value});
    end
    $fclose(handle);

    handle = $fopen({prefix, ".in"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot read %s.in", prefix);
      $finish;
    end
    count = $fscanf(handle, "%h %h\n", id, cycles);
    tile_id = 4'(id);
    $display("tile %0d: %0d cycles, %0d chain beats and %0d ring words expected", id, cycles,
             chain_expected.size(), ring_expected.size());

    for (int c = 0; c < cycles; c++) begin
      logic reset_value;
      if (c > 0) @(negedge clk);
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", reset_value, chain_in_valid,
                      chain_in_first, chain_in_kind, chain_in_subband, chain_in_update, chain_in_exponent,
                      chain_in_saturated, chain_in_data, ring_in_valid, ring_in_tile, ring_in_word, ring_in_data);
      if (count != 13) begin
        $display("BENCH FAIL bad vector line at cycle %0d", c);
        $finish;
      end
      chain_in_reset = reset_value;
      reset_applied.push_back(reset_value);
      running = 1'b1;
      if (c % 1000 == 0) $display("cycle %0d: %0d chain beats, %0d ring words checked, %0d errors", c,
                                  chain_seen, ring_seen, errors);
    end
    $fclose(handle);
    @(negedge clk);
    running = 1'b0;

    if (chain_seen != chain_expected.size()) begin
      $display("%0d of %0d chain beats seen", chain_seen, chain_expected.size());
      errors++;
    end
    if (ring_seen != ring_expected.size()) begin
      $display("%0d of %0d ring words seen", ring_seen, ring_expected.size());
      errors++;
    end
    $display("%0d chain beats and %0d ring words compared, %0d errors", chain_seen, ring_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
