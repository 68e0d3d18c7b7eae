// Row state in flip-flops

module sic_row_state
  import sic_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [3:0]                 tile_id,

  // Chain read, one slot per cycle from the diagonal on
  input  logic                       read_start,
  input  logic                       read_step,
  output logic [2*ENTRY_BITS-1:0]    read_data,

  // Chain write, one slot per cycle from the diagonal on
  input  logic                       write_start,
  input  logic                       write_step,
  input  logic                       write_enable,
  input  logic                       write_diagonal,
  input  logic [ENTRY_BITS-1:0]      diagonal_value,
  input  logic [2*ENTRY_BITS-1:0]    entry_value,

  // Ring swap of one word
  input  logic                       swap,
  input  logic [2:0]                 swap_word,
  input  logic [STATE_WORD_BITS-1:0] swap_data,
  output logic [STATE_WORD_BITS-1:0] swap_old
);

  localparam int SLOTS = STATE_WORDS * ENTRIES_PER_WORD;
  localparam int ENTRY_WIDTH = 2 * ENTRY_BITS;

  logic [ENTRY_WIDTH-1:0] entry [SLOTS];
  logic [4:0]             read_slot_q;
  logic [4:0]             write_slot_q;
  logic [SLOTS-1:0]       write_select_q;
  logic [ENTRY_WIDTH-1:0] write_data_q;

  // Step the read slot
  always_ff @(posedge clk) begin
    if (read_start) begin
      read_slot_q <= {1'b0, tile_id};
    end else if (read_step) begin
      read_slot_q <= read_slot_q + 5'd1;
    end
  end

  assign read_data = entry[read_slot_q];

  // Step the write slot and register the write
  always_ff @(posedge clk) begin
    if (write_start) begin
      write_slot_q <= {1'b0, tile_id};
    end else if (write_step) begin
      write_slot_q <= write_slot_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        write_select_q[s] <= write_enable && (write_slot_q == 5'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_data_q <= write_diagonal ? {{ENTRY_BITS{1'b0}}, diagonal_value} : entry_value;
    end
  end

  // Store each slot behind its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   swap_here;
    logic                   slot_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    assign swap_here = swap && (swap_word == 3'(s / ENTRIES_PER_WORD));

    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select_q[s] || swap_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= swap_here ? swap_data[ENTRY_WIDTH*(s%ENTRIES_PER_WORD) +: ENTRY_WIDTH] : write_data_q;
    end

    assign entry[s] = entry_q;
  end

  // Read the old word for the ring
  always_comb begin
    swap_old = '0;
    for (int w = 0; w < STATE_WORDS; w++) begin
      if (swap_word == 3'(w)) begin
        swap_old = {entry[4*w+3], entry[4*w+2], entry[4*w+1], entry[4*w]};
      end
    end
  end

endmodule
