// Swap sequencer unit bench

`timescale 1ns/1ps

module sic_swap_sequencer_tb;

  import sic_pkg::*;
  import sic_swap_pkg::*;

  localparam int SLOTS = STATE_WORDS * ENTRIES_PER_WORD;
  localparam int LAST_ACCESS = ADMIT_TO_TILE + (TILES - 1) * TILE_LATENCY
                               + STATE_WRITE_OFFSET + SLOTS;
  localparam int MAX_CHANGES = 4096;
  localparam int WATCHDOG = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic head_valid = 1'b0;
  logic [3:0] head_subband = '0;
  logic admit;
  logic clear_request = 1'b0;
  logic [SUBBANDS-1:0] clear_mask = '0;
  logic change_event;
  logic ring_out_valid;
  logic [3:0] ring_out_tile;
  logic [2:0] ring_out_word;
  logic [STATE_WORD_BITS-1:0] ring_out_data;

  // Ring registers of the tile models; a ghost field carries the instance
  // that left the tile (0: the tile held none)
  logic in_valid [TILES];
  logic [3:0] in_tile [TILES];
  logic [2:0] in_word [TILES];
  logic [STATE_WORD_BITS-1:0] in_data [TILES];
  logic out_valid [TILES];
  logic [3:0] out_tile [TILES];
  logic [2:0] out_word [TILES];
  logic [STATE_WORD_BITS-1:0] out_data [TILES];
  int out_instance [TILES];
  int in_instance [TILES];

  // SRAM port probes
  logic probe_write [STATE_WORDS];
  logic [7:0] probe_address [STATE_WORDS];
  logic [STATE_WORD_BITS-1:0] probe_data [STATE_WORDS];

  always #0.5 clk = ~clk;

  sic_swap_sequencer dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_subband   (head_subband),
    .admit          (admit),
    .clear_request  (clear_request),
    .clear_mask     (clear_mask),
    .change_event   (change_event),
    .ring_out_valid (ring_out_valid),
    .ring_out_tile  (ring_out_tile),
    .ring_out_word  (ring_out_word),
    .ring_out_data  (ring_out_data),
    .ring_in_valid  (out_valid[TILES-1]),
    .ring_in_tile   (out_tile[TILES-1]),
    .ring_in_word   (out_word[TILES-1]),
    .ring_in_data   (out_data[TILES-1])
  );

  for (genvar m = 0; m < STATE_WORDS; m++) begin : g_probe
    assign probe_write[m] = dut.g_memory[m].u_sram.enable && dut.g_memory[m].u_sram.write;
    assign probe_address[m] = dut.g_memory[m].u_sram.address;
    assign probe_data[m] = dut.g_memory[m].u_sram.write_data;
  end

  // Bench state
  int cycle = 0;
  int errors = 0;
  logic [31:0] state [TILES][SLOTS];
  int word_instance [TILES][STATE_WORDS];
  int version [SUBBANDS][TILES][SLOTS];
  int change_count = 0;
  int change_subband [MAX_CHANGES];
  bit change_zero [MAX_CHANGES];
  bit marks [SUBBANDS];
  bit last_valid = 1'b0;
  logic [3:0] judged_subband = '0;
  int last_subband = 0;
  int last_admit = -1000;
  int waiting = 0;
  int worst_wait = 0;
  int admissions = 0;
  int changes_seen = 0;
  int write_checks = 0;
  int load_checks = 0;
  int access_checks = 0;

  typedef struct {
    int admitted;
    int subband;
    bit update;
    int change_index;
  } snapshot_t;
  snapshot_t snapshots [$];

  // SRAM writes expected in a cycle: macro, address, data
  typedef struct {
    int due;
    int macro;
    logic [7:0] address;
    logic [STATE_WORD_BITS-1:0] data;
  } write_t;
  write_t expected_writes [$];

  function automatic logic [31:0] tagged_entry(int subband, int tile, int count);
    return {4'hA, 4'(subband), 4'(tile), 4'h0, 16'(count)};
  endfunction

  function automatic logic [31:0] zero_entry(int tile, int slot);
    return (slot == tile) ? 32'(DIAGONAL_FLOOR) : 32'd0;
  endfunction

  function automatic logic [31:0] expected_entry(int subband, int tile, int slot);
    if (version[subband][tile][slot] < 0) begin
      return zero_entry(tile, slot);
    end
    return tagged_entry(subband, tile, version[subband][tile][slot]);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic bench_reset();
    snapshots.delete();
    expected_writes.delete();
    change_count = 0;
    last_valid = 1'b0;
    for (int s = 0; s < SUBBANDS; s++) begin
      marks[s] = 1'b1;
    end
    for (int i = 0; i < TILES; i++) begin
      in_valid[i] <= 1'b0;
      out_valid[i] <= 1'b0;
      for (int w = 0; w < STATE_WORDS; w++) begin
        word_instance[i][w] = 0;
      end
    end
  endtask

  // Access cycle of beat j in a tile, after the diagonal
  function automatic int access_cycle(int beat, bit write);
    if (beat == 0) begin
      return write ? DIAGONAL_WRITE_OFFSET : DIAGONAL_READ_OFFSET;
    end
    return (write ? STATE_WRITE_OFFSET : STATE_READ_OFFSET) + beat;
  endfunction

  // One cycle of the tiles, the admission monitor and the SRAM monitor
  always @(posedge clk) begin
    int swap_word [TILES];
    logic [STATE_WORD_BITS-1:0] next_out_data [TILES];
    int next_out_instance [TILES];

    if (reset) begin
      bench_reset();
    end else begin
      // Admission: change and clear mark as the interface states them
      if (admit) begin
        bit change;
        change = !(last_valid && int'(judged_subband) == last_subband && !marks[judged_subband]);
        if (change_event !== change) begin
          fail($sformatf("change_event %0b for subband %0d, expected %0b", change_event,
                         judged_subband, change));
        end
        if (cycle - last_admit < SNAPSHOT_BEATS) begin
          fail($sformatf("admissions %0d cycles apart", cycle - last_admit));
        end
        if (change) begin
          change_count++;
          change_subband[change_count] = judged_subband;
          change_zero[change_count] = marks[judged_subband];
          marks[judged_subband] = 1'b0;
          changes_seen++;
        end
        snapshots.push_back('{cycle, int'(judged_subband), $urandom_range(0, 3) != 0, change_count});
        last_valid = 1'b1;
        last_subband = judged_subband;
        last_admit = cycle;
        admissions++;
      end
      if (clear_request) begin
        for (int s = 0; s < SUBBANDS; s++) begin
          if (clear_mask[s]) begin
            marks[s] = 1'b1;
          end
        end
      end

      // Cost of a head that waits beyond one snapshot
      if (admit) begin
        waiting = 0;
      end else if (head_valid && cycle - last_admit >= SNAPSHOT_BEATS) begin
        waiting++;
        if (waiting > worst_wait) begin
          worst_wait = waiting;
        end
      end

      // A read and a write never meet on one macro
      if (dut.issue_valid && dut.write_valid && dut.slot_word == dut.write_word) begin
        fail($sformatf("read and write on macro %0d in one cycle", dut.write_word));
      end

      // Swaps in this cycle
      for (int i = 0; i < TILES; i++) begin
        swap_word[i] = -1;
        if (in_valid[i] && in_tile[i] == 4'(i)) begin
          swap_word[i] = in_word[i];
        end
      end

      // Reads and writes of every snapshot in every tile
      while (snapshots.size() > 0 && cycle - snapshots[0].admitted > LAST_ACCESS) begin
        void'(snapshots.pop_front());
      end
      foreach (snapshots[n]) begin
        for (int i = 0; i < TILES; i++) begin
          int after;
          after = cycle - (snapshots[n].admitted + ADMIT_TO_TILE + i * TILE_LATENCY);
          for (int k = 0; k < 4; k++) begin
            int j;
            int slot;
            int word;
            j = (k == 0) ? 0 : (k == 1) ? 0 : (k == 2) ? after - STATE_READ_OFFSET
                                                       : after - STATE_WRITE_OFFSET;
            if (j < 0 || j >= SLOTS - i || (k >= 2 && j == 0)) begin
              continue;
            end
            slot = i + j;
            word = slot / ENTRIES_PER_WORD;
            if ((k == 0 || k == 2) && after == access_cycle(j, 1'b0)) begin
              access_checks++;
              if (word_instance[i][word] != snapshots[n].change_index) begin
                fail($sformatf("tile %0d reads slot %0d of instance %0d for instance %0d",
                               i, slot, word_instance[i][word], snapshots[n].change_index));
              end else if (state[i][slot] !== expected_entry(snapshots[n].subband, i, slot)) begin
                fail($sformatf("tile %0d slot %0d reads %h, expected %h", i, slot,
                               state[i][slot], expected_entry(snapshots[n].subband, i, slot)));
              end
            end
            if ((k == 1 || k == 3) && snapshots[n].update && after == access_cycle(j, 1'b1)) begin
              if (swap_word[i] == word) begin
                fail($sformatf("tile %0d writes word %0d in its swap cycle", i, word));
              end
              if (word_instance[i][word] != snapshots[n].change_index) begin
                fail($sformatf("tile %0d writes slot %0d of instance %0d for instance %0d",
                               i, slot, word_instance[i][word], snapshots[n].change_index));
              end
              version[snapshots[n].subband][i][slot]++;
              state[i][slot] = tagged_entry(snapshots[n].subband, i,
                                            version[snapshots[n].subband][i][slot]);
            end
          end
        end
      end

      // Swap at each tile; a load must carry the state its subband left
      for (int i = 0; i < TILES; i++) begin
        next_out_data[i] = in_data[i];
        next_out_instance[i] = in_instance[i];
        if (swap_word[i] >= 0) begin
          int w;
          int loaded;
          w = swap_word[i];
          loaded = word_instance[i][w] + 1;
          for (int e = 0; e < ENTRIES_PER_WORD; e++) begin
            next_out_data[i][32*e +: 32] = state[i][ENTRIES_PER_WORD*w + e];
          end
          next_out_instance[i] = word_instance[i][w];
          if (loaded > change_count) begin
            fail($sformatf("tile %0d word %0d loaded with no change outstanding", i, w));
          end else begin
            load_checks++;
            for (int e = 0; e < ENTRIES_PER_WORD; e++) begin
              int slot;
              logic [31:0] expected;
              slot = ENTRIES_PER_WORD * w + e;
              if (change_zero[loaded] || slot < i) begin
                if (change_zero[loaded]) begin
                  version[change_subband[loaded]][i][slot] = -1;
                end
                expected = zero_entry(i, slot);
              end else begin
                expected = expected_entry(change_subband[loaded], i, slot);
              end
              if (in_data[i][32*e +: 32] !== expected) begin
                fail($sformatf("tile %0d slot %0d loads %h, expected %h", i, slot,
                               in_data[i][32*e +: 32], expected));
              end
              state[i][slot] = in_data[i][32*e +: 32];
            end
          end
          word_instance[i][w] = loaded;
        end
      end

      // Write-backs from tile 15 and the SRAM writes they cause
      if (out_valid[TILES-1] && out_instance[TILES-1] > 0) begin
        expected_writes.push_back('{cycle + 1 + WRITE_DELAY, int'(out_word[TILES-1]),
                                   {4'(change_subband[out_instance[TILES-1]]), out_tile[TILES-1]},
                                   out_data[TILES-1]});
      end
      for (int m = 0; m < STATE_WORDS; m++) begin
        if (probe_write[m]) begin
          bit found;
          found = 1'b0;
          foreach (expected_writes[k]) begin
            if (!found && expected_writes[k].due == cycle && expected_writes[k].macro == m) begin
              found = 1'b1;
              write_checks++;
              if (probe_address[m] !== expected_writes[k].address
                  || probe_data[m] !== expected_writes[k].data) begin
                fail($sformatf("SRAM %0d writes row %h, expected row %h", m,
                               probe_address[m], expected_writes[k].address));
              end
              expected_writes.delete(k);
            end
          end
          if (!found) begin
            fail($sformatf("SRAM %0d writes row %h unexpectedly", m, probe_address[m]));
          end
        end
      end
      while (expected_writes.size() > 0 && expected_writes[0].due < cycle) begin
        fail($sformatf("SRAM %0d write to row %h missing", expected_writes[0].macro,
                       expected_writes[0].address));
        void'(expected_writes.pop_front());
      end

      // Ring registers move on
      for (int ii = TILES - 1; ii >= 0; ii--) begin
        out_valid[ii] <= in_valid[ii];
        out_tile[ii] <= in_tile[ii];
        out_word[ii] <= in_word[ii];
        out_data[ii] <= next_out_data[ii];
        out_instance[ii] <= next_out_instance[ii];
        if (ii == 0) begin
          in_instance[ii] <= 0;
          in_valid[ii] <= ring_out_valid;
          in_tile[ii] <= ring_out_tile;
          in_word[ii] <= ring_out_word;
          in_data[ii] <= ring_out_data;
        end else begin
          in_instance[ii] <= out_instance[ii-1];
          in_valid[ii] <= out_valid[ii-1];
          in_tile[ii] <= out_tile[ii-1];
          in_word[ii] <= out_word[ii-1];
          in_data[ii] <= out_data[ii-1];
        end
      end
    end

    // Keep the head that the sequencer judged in this cycle, since the
    // stimulus may offer the next head as soon as it sees the admission
    judged_subband = head_subband;
    cycle++;
  end

  // Stimulus helpers

  task automatic offer(int subband);
    head_valid <= 1'b1;
    head_subband <= 4'(subband);
    do begin
      @(posedge clk);
    end while (!admit);
    head_valid <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic request_clear(logic [SUBBANDS-1:0] mask);
    clear_request <= 1'b1;
    clear_mask <= mask;
    @(posedge clk);
    clear_request <= 1'b0;
    clear_mask <= '0;
  endtask

  task automatic run_workload(string name, int count, int subbands, int change_percent,
                              int idle_max);
    int subband;
    int worst_before;
    subband = $urandom_range(0, subbands - 1);
    worst_wait = 0;
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(0, 99) < change_percent) begin
        subband = (subband + $urandom_range(1, subbands - 1)) % subbands;
      end
      if (idle_max > 0) begin
        idle($urandom_range(0, idle_max));
      end
      offer(subband);
    end
    $display("workload %s: %0d snapshots, worst wait beyond a snapshot %0d cycles", name, count,
             worst_wait);
  endtask

  initial begin
    int start;
    int first;
    int worst;

    $display("swap bench: FRAME %0d PHASES %0d LEAD %0d GAP %0d SPACING %0d step %0d",
             FRAME, PHASES, LEAD, GAP, SPACING, PHASE_STEP);
    $display("swap bench: read to write %0d cycles, write delay %0d, worst change %0d",
             READ_TO_WRITE, WRITE_DELAY, CHANGE_COST);

    // Check the schedule constants
    if (READ_TO_WRITE % STATE_WORDS == 0) fail("a write falls on the read slot of its macro");
    if (GAP < SNAPSHOT_BEATS) fail("change gap below one snapshot");
    if (LEAD < 2) fail("lead too short for the phase record");
    if (PHASES * SPACING < (TILES - 1) * FRAME + STATE_WORDS) fail("a phase comes back while busy");
    if (CHANGE_COST > 128) fail("a change may cost more than 128 cycles");
    for (int i = 0; i < TILES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[i][s] = 32'hDEAD_0000 | 32'(s);
        for (int b = 0; b < SUBBANDS; b++) begin
          version[b][i][s] = -1;
        end
      end
    end

    // Reset and the first admission right after it
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    $display("steady subband");
    offer(3);
    first = cycle;
    for (int n = 0; n < 20; n++) begin
      offer(3);
    end
    start = cycle;
    for (int n = 0; n < 20; n++) begin
      offer(3);
    end
    $display("steady subband: %0d cycles per snapshot", (cycle - start) / 20);
    if ((cycle - start) / 20 != SNAPSHOT_BEATS) fail("steady rate is not one snapshot per 32 cycles");

    // A, B, A, B, A and a change on every snapshot
    $display("A, B, A, B, A");
    worst_wait = 0;
    for (int n = 0; n < 5; n++) begin
      offer((n % 2 == 0) ? 5 : 9);
    end
    for (int n = 0; n < 2; n++) begin
      offer(5);
    end
    run_workload("change on every snapshot", 40, 16, 100, 0);
    worst = worst_wait;
    $display("worst single change: %0d cycles beyond the snapshot", worst);
    if (worst != CHANGE_COST_BACK_TO_BACK) fail("back-to-back changes do not cost the spacing");
    run_workload("A, B, A on every snapshot", 30, 2, 100, 0);

    // Isolated changes at every frame alignment
    $display("isolated changes");
    worst_wait = 0;
    for (int n = 0; n < 60; n++) begin
      offer(1);
      offer(1);
      idle(n % FRAME);
      offer(2);
      offer(2);
    end
    $display("isolated changes: worst wait %0d cycles", worst_wait);
    if (worst_wait > CHANGE_COST) fail("an isolated change waits too long");

    // Clears: during a load, during a write-back, in the admission cycle,
    // and of the loaded subband
    $display("clear during a load");
    offer(7);
    idle(200);
    request_clear(16'h0080);
    offer(7);
    offer(7);
    $display("clear during a write-back");
    offer(8);
    idle(100);
    request_clear(16'h0080);
    offer(8);
    offer(7);
    offer(7);
    $display("clear in the admission cycle");
    head_valid <= 1'b1;
    head_subband <= 4'd10;
    do begin
      @(negedge clk);
    end while (!dut.admit_next);
    @(posedge clk);
    clear_request <= 1'b1;
    clear_mask <= 16'h0400;
    @(posedge clk);
    head_valid <= 1'b0;
    clear_request <= 1'b0;
    clear_mask <= '0;
    offer(10);
    offer(10);
    $display("clear of the loaded subband while its snapshot waits");
    head_valid <= 1'b1;
    head_subband <= 4'd10;
    @(posedge clk);
    request_clear(16'h0400);
    do begin
      @(posedge clk);
    end while (!admit);
    head_valid <= 1'b0;
    offer(10);

    // Random traffic with clears
    $display("random traffic");
    fork
      run_workload("random", 300, 4, 40, 70);
      begin
        repeat (25) begin
          idle($urandom_range(50, 600));
          request_clear(16'(1 << $urandom_range(0, 3)));
        end
      end
    join_any
    disable fork;

    // Main reset in the middle of a change, then an admission right after it
    $display("main reset during a change");
    offer(12);
    offer(13);
    idle(300);
    reset <= 1'b1;
    idle(3);
    reset <= 1'b0;
    offer(13);
    offer(12);
    offer(13);
    run_workload("after reset", 40, 3, 50, 40);
    idle(LAST_ACCESS + 200);

    $display("swap bench: %0d admissions, %0d changes, %0d slot accesses, %0d loads, %0d writes checked",
             admissions, changes_seen, access_checks, load_checks, write_checks);
    if (write_checks == 0 || load_checks == 0) fail("nothing was checked");
    if (errors == 0) begin
      $display("%0d passed, 0 failed", 1);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("0 passed, 1 failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
