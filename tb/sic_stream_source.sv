// Input stream source

module sic_stream_source
  import sic_pkg::*;
  import sic_bench_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic        running,
  input  int          release_level,
  output logic [31:0] tdata,
  output logic [TUSER_BITS-1:0] tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  logic [63:0] beats [0:MAX_BEATS-1];
  logic [63:0] word;
  int index = 0;
  int idle_left = 0;
  int accepted = 0;
  int frames_done = 0;
  longint done_cycle [0:MAX_FRAMES-1];
  logic blocked;
  logic ended;
  int blocked_barrier;

  // Fill with end marks so that a short file ends the stream
  task automatic load(input string path);
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = {1'b1, 63'd0};
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      done_cycle[i] = -1;
    end
    $readmemh(path, beats);
    index = 0;
    idle_left = int'(beats[0][IDLE_LSB +: 7]);
    accepted = 0;
    frames_done = 0;
  endtask

  // Present the current beat unless idle or held at a barrier
  assign word = beats[index];
  assign ended = word[END_BIT];
  assign blocked = !ended && (int'(word[STOP_LSB +: 7]) > release_level);
  assign blocked_barrier = blocked ? int'(word[STOP_LSB +: 7]) : 0;
  assign tvalid = running && !ended && !blocked && (idle_left == 0);
  assign tdata = word[31:0];
  assign tuser = word[USER_LSB +: TUSER_BITS];
  assign tlast = word[BEAT_LAST_BIT];

  // Advance on each handshake
  always @(posedge clk) begin
    if (tvalid && tready) begin
      accepted <= accepted + 1;
      if (word[BEAT_LAST_BIT]) begin
        if (frames_done < MAX_FRAMES) begin
          done_cycle[frames_done] <= cycle;
        end
        frames_done <= frames_done + 1;
      end
      index <= index + 1;
      idle_left <= int'(beats[index + 1][IDLE_LSB +: 7]);
    end else if (running && !ended && !blocked && idle_left != 0) begin
      idle_left <= idle_left - 1;
    end
  end

endmodule
