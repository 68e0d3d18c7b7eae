// Admitted snapshot queue

module sic_snapshot_queue
  import sic_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Push at admission
  input  logic                     push,
  input  logic [SEQUENCE_BITS-1:0] push_frame,
  input  logic [2:0]               push_shift,
  output logic                     full,

  // Pop at the cosine product
  input  logic                     pop,
  output logic [SEQUENCE_BITS-1:0] pop_frame,
  output logic [2:0]               pop_shift
);

  // Hold every snapshot in flight, from admission to its g_16 beat
  localparam int IN_FLIGHT = (ADMIT_TO_TILE + SNAPSHOT_BEATS + TILES * TILE_LATENCY) / SNAPSHOT_BEATS + 2;
  localparam int DEPTH = 2 ** $clog2(IN_FLIGHT);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int RECORD_BITS = SEQUENCE_BITS + 3;

  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic [RECORD_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign full = (write_pointer - read_pointer) == (INDEX_BITS + 1)'(DEPTH);

  // Store the entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [RECORD_BITS-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= {push_frame, push_shift};
    end

    assign entry[e] = stored;
  end

  assign {pop_frame, pop_shift} = entry[read_pointer[INDEX_BITS-1:0]];

endmodule
