// Bench constants and fail task

package sic_bench_pkg;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_CLEAR = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_SATURATION = 8'h10;
  localparam logic [7:0] REG_SNAPSHOTS = 8'h30;
  localparam logic [7:0] REG_DISCARDS = 8'h3C;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Script operations, written by tb/gen_vectors.py
  localparam int OP_END = 'h00;
  localparam int OP_NOTE = 'h01;
  localparam int OP_WRITE = 'h02;
  localparam int OP_READ = 'h03;
  localparam int OP_RELEASE = 'h04;
  localparam int OP_WAIT_HALT = 'h05;
  localparam int OP_WAIT = 'h06;
  localparam int OP_WAIT_COUNT = 'h07;
  localparam int OP_WAIT_OUTPUT = 'h08;
  localparam int OP_READY_GAP = 'h09;
  localparam int OP_MAIN_RESET_ASSERT = 'h0A;
  localparam int OP_MAIN_RESET_RELEASE = 'h0B;
  localparam int OP_AXIL_RESET_ASSERT = 'h0C;
  localparam int OP_AXIL_RESET_RELEASE = 'h0D;
  localparam int OP_CHECK_ACCEPTED = 'h0E;
  localparam int OP_QUIET = 'h0F;
  localparam int OP_SAME_EDGE = 'h10;
  localparam int OP_THROUGHPUT = 'h11;
  localparam int OP_CHECK_DISCARDS = 'h12;
  localparam int OP_HEADER = 'h13;
  localparam int OP_RESIDUAL_READY = 'h14;

  localparam int FIGURE_SNAPSHOT = 1;
  localparam int FIGURE_CHANGE = 2;

  // Vector sizes
  localparam int MAX_BEATS = 16384;
  localparam int MAX_EXPECTED = 16384;
  localparam int MAX_STEPS = 1024;
  localparam int MAX_NOTES = 128;
  localparam int MAX_FRAMES = MAX_BEATS / 16;

  // Beat word: data 31:0, user 47:32, last 48, idle 55:49, stop 62:56, end 63
  localparam int USER_LSB = 32;
  localparam int BEAT_LAST_BIT = 48;
  localparam int IDLE_LSB = 49;
  localparam int STOP_LSB = 56;
  localparam int END_BIT = 63;

  // Expected word: residual 31:0, user 47:32, last 48, optional 49, section 55:52, end 63
  localparam int EXPECT_OPTIONAL_BIT = 49;
  localparam int SECTION_LSB = 52;

  // Limits from the interface description
  localparam int SNAPSHOT_CYCLES = 32;
  localparam int CHANGE_INTERVAL_LIMIT = 160;
  localparam int CHANGE_COST_LIMIT = 128;
  localparam int RESET_EFFECT_EDGES = 2;
  localparam int RESPONSE_EDGES = 2;

  // Reset edges, counting the first edge of the domain's clock after the reset input changes as edge 1
  localparam int READY_EDGE = 22;
  localparam int BUSY_RISE_EDGE = 3;
  localparam int BUSY_FALL_EDGE = 22;
  localparam int AXIL_ACCEPT_EDGE = 4;

  // Main reset probes and flags
  localparam int PROBE_LOOP = 0;
  localparam int PROBE_READ_FIRST = 1;
  localparam int PROBE_WRITE_FIRST = 2;
  localparam int PHASE_ANY = 0;
  localparam int PHASE_FIRST = 1;
  localparam int PHASE_SECOND = 2;
  localparam int RESET_RESIDUAL_READY = 1;
  localparam int RESET_STREAMS_OFFER = 2;
  localparam int RESET_BUS_FIRST = 4;

  // Residual gap starts
  localparam int GAP_NOW = 0;
  localparam int GAP_AFTER_FALL = 1;
  localparam int GAP_AFTER_RISE = 2;

  bit failed = 1'b0;

  // End the run on the first fault; the flag keeps a later BENCH PASS out of the same time step
  task automatic bench_fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

endpackage
