// Swap sequencer and state memories

module sic_swap_sequencer
  import sic_pkg::*;
  import sic_swap_pkg::*;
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

  // Frame position of the next cycle
  logic [FRAME_BITS-1:0]   slot;
  logic [2:0]              slot_word;
  logic [PHASE_BITS-1:0]   slot_phase;

  // Admission
  logic [5:0]              admit_gap;
  logic [SPACING_BITS-1:0] change_gap;
  logic [FRAME_BITS-1:0]   admit_frame;
  logic [PHASE_BITS-1:0]   change_record;
  logic                    last_valid;
  logic [3:0]              last_subband;
  logic [3:0]              admit_subband;
  logic [SUBBANDS-1:0]     marks;
  logic [SUBBANDS-1:0]     clear_now;
  logic                    head_marked;
  logic                    head_loaded;
  logic                    snapshot_due;
  logic                    change_due;

  // Phase records, one change each
  logic [PHASES-1:0]       record_active;
  logic [3:0]              record_tile [PHASES];
  logic [3:0]              record_new [PHASES];
  logic [PHASES-1:0]       record_zero;
  logic [PHASES-1:0]       record_held;
  logic [3:0]              record_old [PHASES];

  // Subband whose write-back returns from each tile
  logic [TILES-1:0]        departing_valid;
  logic [3:0]              departing [TILES];

  // Load issue
  logic                    issue_valid;
  logic [3:0]              issue_tile;
  logic [3:0]              issue_subband;
  logic                    issue_zero;

  // SRAM ports
  logic [STATE_WORDS-1:0]     macro_enable;
  logic [STATE_WORDS-1:0]     macro_write;
  logic [7:0]                 macro_address [STATE_WORDS];
  logic [STATE_WORD_BITS-1:0] macro_read_data [STATE_WORDS];
  logic [STATE_WORD_BITS-1:0] write_data;

  // Load pipeline: read cycle, macro output cycle, load register
  logic                       read_valid;
  logic [3:0]                 read_tile;
  logic [2:0]                 read_word;
  logic                       read_zero;
  logic [STATE_WORDS-1:0]     read_select;
  logic                       output_valid;
  logic [3:0]                 output_tile;
  logic [2:0]                 output_word;
  logic                       output_zero;
  logic [STATE_WORDS-1:0]     output_select;
  logic [STATE_WORD_BITS-1:0] output_data;
  logic                       load_valid;
  logic [3:0]                 load_tile;
  logic [2:0]                 load_word;
  logic                       load_zero;
  logic [STATE_WORD_BITS-1:0] load_data;
  logic [STATE_WORD_BITS-1:0] load_floor;
  logic                       load_clk;
  logic                       ring_out_clk;

  // Write-back pipeline
  logic                       return_valid;
  logic [3:0]                 return_tile;
  logic [2:0]                 return_word;
  logic [STATE_WORD_BITS-1:0] return_data;
  logic                       return_clk;
  logic                       write_valid;
  logic [2:0]                 write_word;
  logic [7:0]                 write_address;
  logic [STATE_WORD_BITS-1:0] write_source;
  logic                       write_clk;

  // Advance the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
    end else if (slot == FRAME_BITS'(FRAME - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign slot_word = slot[2:0];
  assign slot_phase = slot[FRAME_BITS-1:3];

  // Judge the head for admission in the next cycle
  // The feeder takes k and G at the same edge, so the mark, k and G that
  // admission uses all come from this cycle.
  assign clear_now = clear_request ? clear_mask : '0;
  assign head_marked = marks[head_subband] || clear_now[head_subband];
  assign head_loaded = last_valid && (head_subband == last_subband) && !head_marked;
  assign snapshot_due = admit_gap >= 6'(SNAPSHOT_BEATS - 1);
  assign change_due = (admit_gap >= 6'(GAP - 1))
                      && (change_gap >= SPACING_BITS'(SPACING - 1))
                      && (slot == admit_frame);
  assign admit_next = head_valid && !admit && (head_loaded ? snapshot_due : change_due);

  // Admit and count the gaps
  always_ff @(posedge clk) begin
    if (reset) begin
      admit <= 1'b0;
      change_event <= 1'b0;
      admit_gap <= 6'(GAP);
      change_gap <= SPACING_BITS'(SPACING);
      last_valid <= 1'b0;
    end else begin
      admit <= admit_next;
      change_event <= admit_next && !head_loaded;
      if (admit) begin
        admit_gap <= 6'd1;
        last_valid <= 1'b1;
      end else if (admit_gap != 6'(GAP)) begin
        admit_gap <= admit_gap + 1'b1;
      end
      if (admit && change_event) begin
        change_gap <= SPACING_BITS'(1);
      end else if (change_gap != SPACING_BITS'(SPACING)) begin
        change_gap <= change_gap + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_next) begin
      admit_subband <= head_subband;
    end
    if (admit) begin
      last_subband <= admit_subband;
    end
  end

  // Set clear marks; a change drops the mark it has taken, and a request in
  // the admission cycle stays for the next snapshot
  always_ff @(posedge clk) begin
    if (reset) begin
      marks <= '1;
    end else begin
      for (int s = 0; s < SUBBANDS; s++) begin
        if (clear_now[s]) begin
          marks[s] <= 1'b1;
        end else if (admit && change_event && admit_subband == 4'(s)) begin
          marks[s] <= 1'b0;
        end
      end
    end
  end

  // Take the next phase in rotation for each change
  always_ff @(posedge clk) begin
    if (reset) begin
      admit_frame <= FRAME_BITS'(ADMIT_FRAME);
      change_record <= '0;
    end else if (admit && change_event) begin
      admit_frame <= FRAME_BITS'((32'(admit_frame) + SPACING) % FRAME);
      change_record <= PHASE_BITS'((32'(change_record) + PHASE_STEP) % PHASES);
    end
  end

  // Read the record that owns the next slot
  assign issue_valid = record_active[slot_phase];
  assign issue_tile = record_tile[slot_phase];
  assign issue_subband = record_new[slot_phase];
  assign issue_zero = record_zero[slot_phase];

  // Open a record on a change and step it through the tiles
  always_ff @(posedge clk) begin
    if (reset) begin
      record_active <= '0;
    end else begin
      if (issue_valid && slot_word == 3'(STATE_WORDS - 1) && issue_tile == 4'(TILES - 1)) begin
        record_active[slot_phase] <= 1'b0;
      end
      if (admit && change_event) begin
        record_active[change_record] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && slot_word == 3'(STATE_WORDS - 1)) begin
      record_tile[slot_phase] <= issue_tile + 1'b1;
    end
    if (admit && change_event) begin
      record_tile[change_record] <= '0;
      record_new[change_record] <= admit_subband;
      record_zero[change_record] <= marks[admit_subband];
      record_held[change_record] <= last_valid;
      record_old[change_record] <= last_subband;
    end
  end

  // Note the departing subband when a tile's burst starts
  always_ff @(posedge clk) begin
    if (reset) begin
      departing_valid <= '0;
    end else if (issue_valid && slot_word == 3'd0) begin
      departing_valid[issue_tile] <= record_held[slot_phase];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && slot_word == 3'd0) begin
      departing[issue_tile] <= record_old[slot_phase];
    end
  end

  // Drive the macros: a read in slot w, a write READ_TO_WRITE cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      for (int m = 0; m < STATE_WORDS; m++) begin
        macro_enable[m] <= (issue_valid && !issue_zero && slot_word == 3'(m))
                           || (write_valid && write_word == 3'(m));
        macro_write[m] <= write_valid && write_word == 3'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < STATE_WORDS; m++) begin
      if (write_valid && write_word == 3'(m)) begin
        macro_address[m] <= write_address;
      end else if (issue_valid && slot_word == 3'(m)) begin
        macro_address[m] <= {issue_subband, issue_tile};
      end
    end
  end

  for (genvar m = 0; m < STATE_WORDS; m++) begin : g_memory
    sic_sram u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (write_data),
      .read_data  (macro_read_data[m])
    );
  end

  // Follow each read to the macro output
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      output_valid <= 1'b0;
      load_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      output_valid <= read_valid;
      load_valid <= output_valid;
      ring_out_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tile <= issue_tile;
    read_word <= slot_word;
    read_zero <= issue_zero;
    for (int m = 0; m < STATE_WORDS; m++) begin
      read_select[m] <= issue_valid && !issue_zero && slot_word == 3'(m);
    end
    output_tile <= read_tile;
    output_word <= read_word;
    output_zero <= read_zero;
    output_select <= read_select;
    load_tile <= output_tile;
    load_word <= output_word;
    load_zero <= output_zero;
    ring_out_tile <= load_tile;
    ring_out_word <= load_word;
  end

  // Select the macro that was read; a cleared load selects none
  always_comb begin
    output_data = '0;
    for (int m = 0; m < STATE_WORDS; m++) begin
      output_data = output_data | (macro_read_data[m] & {STATE_WORD_BITS{output_select[m]}});
    end
  end

  sic_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (output_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= output_data;
  end

  // Put the diagonal floor into a cleared tile's diagonal entry
  always_comb begin
    load_floor = '0;
    for (int e = 0; e < ENTRIES_PER_WORD; e++) begin
      if (load_zero && 32'(load_word) * ENTRIES_PER_WORD + e == 32'(load_tile)) begin
        load_floor[e*2*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(DIAGONAL_FLOOR);
      end
    end
  end

  sic_clock_gate u_ring_out_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_out_clk)
  );

  always_ff @(posedge ring_out_clk) begin
    ring_out_data <= load_data | load_floor;
  end

  // Register the returning word
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tile <= ring_in_tile;
    return_word <= ring_in_word;
  end

  sic_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= ring_in_data;
  end

  // Look up the departing subband; a tile that held none is discarded
  if (WRITE_DELAY == 1) begin : g_direct_write
    assign write_valid = return_valid && departing_valid[return_tile];
    assign write_word = return_word;
    assign write_address = {departing[return_tile], return_tile};
    assign write_source = return_data;
  end else begin : g_staged_write
    logic                       staged_valid;
    logic [2:0]                 staged_word;
    logic [7:0]                 staged_address;
    logic [STATE_WORD_BITS-1:0] staged_data;
    logic                       staged_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        staged_valid <= 1'b0;
      end else begin
        staged_valid <= return_valid && departing_valid[return_tile];
      end
    end

    always_ff @(posedge clk) begin
      staged_word <= return_word;
      staged_address <= {departing[return_tile], return_tile};
    end

    sic_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (return_valid),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_data <= return_data;
    end

    assign write_valid = staged_valid;
    assign write_word = staged_word;
    assign write_address = staged_address;
    assign write_source = staged_data;
  end

  sic_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_source;
  end

endmodule
