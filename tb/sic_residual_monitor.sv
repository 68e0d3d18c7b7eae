// Residual stream checker

module sic_residual_monitor
  import sic_pkg::*;
  import sic_bench_pkg::*;
(
  input logic        clk,
  input longint      cycle,
  input logic        active,
  input logic        hold_check,
  input int          section_request,
  input logic [31:0] tdata,
  input logic [TUSER_BITS-1:0] tuser,
  input logic        tlast,
  input logic        tvalid,
  input logic        tready
);

  logic [63:0] expected [0:MAX_EXPECTED-1];
  int mandatory_left [0:MAX_EXPECTED/16];
  int total = 0;
  int position = 0;
  int current = 0;
  int beat = 0;
  int received = 0;
  int skipped = 0;
  int reset_dropped = 0;
  int section = 0;
  logic stalled = 1'b0;
  logic [TUSER_BITS+32:0] stalled_beat = '0;

  task automatic load(input string path);
    for (int i = 0; i < MAX_EXPECTED; i++) begin
      expected[i] = {1'b1, 63'd0};
    end
    $readmemh(path, expected);
    total = 0;
    while (total < MAX_EXPECTED / 16 && !expected[16 * total][END_BIT]) begin
      total++;
    end
    mandatory_left[total] = 0;
    for (int s = total - 1; s >= 0; s--) begin
      mandatory_left[s] = mandatory_left[s + 1] + (optional(s) ? 0 : 1);
    end
    $display("monitor: %0d expected snapshots, %0d of them required", total, mandatory_left[0]);
  endtask

  function automatic logic optional(input int s);
    return expected[16 * s][EXPECT_OPTIONAL_BIT];
  endfunction

  function automatic int section_of(input int s);
    return int'(expected[16 * s][SECTION_LSB +: 4]);
  endfunction

  function automatic logic [TUSER_BITS-1:0] user_of(input logic [63:0] word);
    return word[USER_LSB +: TUSER_BITS];
  endfunction

  function automatic string describe(input logic [31:0] data, input logic [TUSER_BITS-1:0] user);
    string mode;
    mode = user[4] ? "update" : "freeze";
    return $sformatf("I %0d Q %0d (frame %0d, %s, subband %0d)", $signed(data[15:0]), $signed(data[31:16]),
                     user[TUSER_BITS-1:5], mode, user[3:0]);
  endfunction

  // Check every residual beat against the expected snapshots in order
  always @(posedge clk) begin
    int s;
    logic [63:0] word;

    // Skip what a main reset dropped
    if (section != section_request) begin
      if (beat != 0) begin
        $display("monitor: snapshot %0d cut after %0d beats by the main reset (cycle %0d)", current, beat, cycle);
        beat = 0;
      end
      while (position < total && section_of(position) == section) begin
        if (!optional(position)) begin
          bench_fail($sformatf("snapshot %0d was admitted long before the main reset but never left", position));
        end
        position++;
        reset_dropped++;
      end
      section++;
    end

    if (active && tvalid && tready) begin
      if (beat == 0) begin
        s = position;
        while (s < total && section_of(s) == section && optional(s)
               && !(user_of(expected[16 * s]) == tuser && expected[16 * s][31:0] == tdata)) begin
          s++;
        end
        if (s >= total || section_of(s) != section) begin
          bench_fail($sformatf("unexpected residual at cycle %0d: %s, after %0d snapshots", cycle,
                               describe(tdata, tuser), received));
        end
        word = expected[16 * s];
        if (user_of(word) != tuser || word[31:0] != tdata || tlast) begin
          bench_fail($sformatf("snapshot %0d port 0 at cycle %0d: expected %s, seen %s%s", s, cycle,
                               describe(word[31:0], user_of(word)), describe(tdata, tuser),
                               tlast ? " with TLAST" : ""));
        end
        skipped += s - position;
        position = s;
        current = s;
        beat = 1;
      end else begin
        word = expected[16 * current + beat];
        if (user_of(word) != tuser || word[31:0] != tdata || tlast != (beat == 15)) begin
          bench_fail($sformatf("snapshot %0d port %0d at cycle %0d: expected %s%s, seen %s%s", current, beat,
                               cycle, describe(word[31:0], user_of(word)), beat == 15 ? " with TLAST" : "",
                               describe(tdata, tuser), tlast ? " with TLAST" : ""));
        end
        beat++;
        if (beat == 16) begin
          beat = 0;
          position = current + 1;
          received++;
          if (received % 32 == 0) begin
            $display("monitor: %0d snapshots exact (cycle %0d)", received, cycle);
          end
        end
      end
    end

    // A stalled beat must stay valid and unchanged
    if (active && !hold_check && stalled) begin
      if (!tvalid) begin
        bench_fail($sformatf("m_res_tvalid fell at cycle %0d before its beat was accepted", cycle));
      end else if ({tlast, tuser, tdata} != stalled_beat) begin
        bench_fail($sformatf("residual beat changed at cycle %0d while m_res_tready was low", cycle));
      end
    end
    stalled = active && tvalid && !tready;
    stalled_beat = {tlast, tuser, tdata};
  end

endmodule
