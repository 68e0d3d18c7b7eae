// Stream collector

module sic_stream_collector
  import sic_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  array_ready,
  input  logic                  scan_en,

  // Stream port
  input  logic [31:0]           s_tdata,
  input  logic [TUSER_BITS-1:0] s_tuser,
  input  logic                  s_tlast,
  input  logic                  s_tvalid,
  output logic                  s_tready,

  // Dropped frame
  output logic                  frame_error,

  // Oldest complete frame not yet admitted
  output logic                  head_valid,
  output logic [TUSER_BITS-1:0] head_user,
  output logic                  head_slot,
  input  logic                  head_drop,
  input  logic                  head_admit,

  // Read port of the chain feeder
  input  logic                  read_slot,
  input  logic [3:0]            read_index,
  input  logic                  read_release,
  output logic [31:0]           read_data
);

  localparam int BEATS = 16;

  logic                  ready;
  logic                  beat_valid;
  logic [31:0]           beat_data;
  logic [TUSER_BITS-1:0] beat_user;
  logic                  beat_last;

  logic [3:0]            beat_count;
  logic [TUSER_BITS-1:0] frame_user;
  logic                  frame_bad;
  logic                  write_slot;

  logic [1:0]            slot_full;
  logic [1:0]            slot_busy;
  logic [1:0]            slot_free;
  logic                  newest_slot;
  logic [TUSER_BITS-1:0] slot_user [2];

  logic                  user_mismatch;
  logic                  frame_end;
  logic                  frame_good;
  logic                  frame_complete;
  logic                  writer_idle;
  logic [4:0]            beats_taken;
  logic [5:0]            room;

  logic [31:0]           entry [2*BEATS];
  logic [2*BEATS-1:0]    entry_clk;

  // Capture the port
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_tvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_tdata;
    beat_user <= s_tuser;
    beat_last <= s_tlast;
  end

  // Check the frame
  assign user_mismatch = (beat_count != 4'd0) && (beat_user != frame_user);
  assign frame_end = beat_valid && (beat_last || beat_count == 4'(BEATS - 1));
  assign frame_good = !frame_bad && !user_mismatch && beat_last && beat_count == 4'(BEATS - 1);
  assign frame_complete = frame_end && frame_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 4'd0;
      frame_bad <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_end && !frame_good;
      if (beat_valid) begin
        if (frame_end) begin
          beat_count <= 4'd0;
          frame_bad <= 1'b0;
        end else begin
          beat_count <= beat_count + 4'd1;
          frame_bad <= frame_bad || user_mismatch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_count == 4'd0) begin
      frame_user <= beat_user;
    end
  end

  // Track the two slots
  assign slot_free = ~(slot_full | slot_busy);
  assign head_valid = |slot_full;
  assign head_slot = (&slot_full) ? !newest_slot : slot_full[1];
  assign head_user = slot_user[head_slot];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_full[s] <= 1'b0;
        slot_busy[s] <= 1'b0;
      end else begin
        if (frame_complete && write_slot == 1'(s)) begin
          slot_full[s] <= 1'b1;
        end else if ((head_drop || head_admit) && head_slot == 1'(s)) begin
          slot_full[s] <= 1'b0;
        end
        slot_busy[s] <= (slot_busy[s] || (head_admit && head_slot == 1'(s)))
                        && !(read_release && read_slot == 1'(s));
      end
    end

    always_ff @(posedge clk) begin
      if (frame_complete && write_slot == 1'(s)) begin
        slot_user[s] <= frame_user;
      end
    end
  end

  // Choose the slot to fill
  assign writer_idle = beat_count == 4'd0 && !beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      newest_slot <= 1'b0;
    end else begin
      if (frame_complete) begin
        write_slot <= !write_slot;
        newest_slot <= write_slot;
      end else if (writer_idle && !slot_free[write_slot] && slot_free[!write_slot]) begin
        write_slot <= !write_slot;
      end
    end
  end

  // Count the room left for beats
  // TREADY leaves a register, so a beat may still arrive in the cycle after
  // it falls; room is counted with that beat taken whenever TREADY is high.
  assign beats_taken = {1'b0, beat_count} + {4'd0, beat_valid};
  assign room = slot_free[write_slot]
              ? (6'(BEATS) - {1'b0, beats_taken}) + (slot_free[!write_slot] ? 6'(BEATS) : 6'd0)
              : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= array_ready && room > {5'd0, ready};
    end
  end

  // Drop TREADY in the cycle the synchronized reset rises
  assign s_tready = ready && !reset;

  // Store the beats
  for (genvar e = 0; e < 2 * BEATS; e++) begin : g_entry
    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_slot == 1'(e / BEATS) && beat_count == 4'(e % BEATS)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= beat_data;
    end

    assign entry[e] = stored;
  end

  assign read_data = entry[{read_slot, read_index}];

endmodule
