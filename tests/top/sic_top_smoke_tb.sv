// Top smoke bench

`timescale 1ns/1ps

module sic_top_smoke_tb;
  import sic_pkg::*;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

  logic [31:0] s_ref_tdata = '0;
  logic [TUSER_BITS-1:0] s_ref_tuser = '0;
  logic        s_ref_tlast = 1'b0;
  logic        s_ref_tvalid = 1'b0;
  logic        s_ref_tready;
  logic [31:0] s_rx_tdata = '0;
  logic [TUSER_BITS-1:0] s_rx_tuser = '0;
  logic        s_rx_tlast = 1'b0;
  logic        s_rx_tvalid = 1'b0;
  logic        s_rx_tready;
  logic [31:0] m_res_tdata;
  logic [TUSER_BITS-1:0] m_res_tuser;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          errors = 0;
  int          checked = 0;
  longint      cycle = 0;

  // Both clocks toggle in the active region of the same time step
  always #0.5 clk = ~clk;
  always #1.0 axil_clk = ~axil_clk;

  always @(posedge clk) cycle <= cycle + 1;

  sic_top dut (.*);

  // Beat queues of the two sources
  typedef struct packed {
    logic [31:0] data;
    logic [TUSER_BITS-1:0] user;
    logic        last;
  } beat_t;

  beat_t ref_queue[$];
  beat_t rx_queue[$];
  bit    source_gaps = 1'b0;

  always @(posedge clk) begin
    if (!s_ref_tvalid || s_ref_tready) begin
      if (ref_queue.size() > 0 && !(source_gaps && $urandom_range(3) == 0)) begin
        beat_t b;
        b = ref_queue.pop_front();
        s_ref_tdata <= b.data;
        s_ref_tuser <= b.user;
        s_ref_tlast <= b.last;
        s_ref_tvalid <= 1'b1;
      end else begin
        s_ref_tvalid <= 1'b0;
      end
    end
    if (!s_rx_tvalid || s_rx_tready) begin
      if (rx_queue.size() > 0 && !(source_gaps && $urandom_range(3) == 0)) begin
        beat_t b;
        b = rx_queue.pop_front();
        s_rx_tdata <= b.data;
        s_rx_tuser <= b.user;
        s_rx_tlast <= b.last;
        s_rx_tvalid <= 1'b1;
      end else begin
        s_rx_tvalid <= 1'b0;
      end
    end
  end

  // Expected residuals, one entry per beat
  beat_t expected[$];
  int    received_beats = 0;
  int    beat_in_snapshot = 0;
  bit    check_residuals = 1'b1;
  bit    data_checks = 1'b1;

  always @(posedge clk) begin
    if (m_res_tvalid && m_res_tready) begin
      received_beats++;
    end
    if (m_res_tvalid && m_res_tready && check_residuals) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected residual %h user %h", cycle, m_res_tdata, m_res_tuser);
        errors++;
      end else begin
        beat_t e;
        e = expected.pop_front();
        checked++;
        if ((data_checks && m_res_tdata !== e.data) || m_res_tuser !== e.user || m_res_tlast !== e.last) begin
          $display("ERROR cycle %0d: residual %h user %h last %b, expected %h user %h last %b",
                   cycle, m_res_tdata, m_res_tuser, m_res_tlast, e.data, e.user, e.last);
          errors++;
        end
      end
    end
  end

  // Probes inside the top, for this smoke bench only
  longint admit_cycle = -1;
  longint g_cycle = -1;
  longint last_first_cycle = -1;
  longint shortest_gap = 1000000;
  bit     measure_gap = 1'b0;

  always @(posedge clk) begin
    if (dut.admit) begin
      admit_cycle = cycle;
    end
    if (admit_cycle >= 0 && cycle == admit_cycle + 2) begin
      if (!(dut.chain_valid[0] && dut.chain_first[0])) begin
        $display("ERROR cycle %0d: beat 0 not at the tile 0 input two cycles after admit", cycle);
        errors++;
      end
    end
    if (dut.chain_valid[TILES] && dut.chain_kind[TILES] == KIND_G) begin
      g_cycle = cycle;
    end
    if (m_res_tvalid && dut.u_buffer.read_pointer[3:0] == 4'd1 && dut.u_buffer.load && g_cycle >= 0) begin
      if (measure_gap && last_first_cycle >= 0 && cycle - last_first_cycle < shortest_gap) begin
        shortest_gap = cycle - last_first_cycle;
      end
      last_first_cycle = cycle;
    end
  end

  longint first_admit = -1;
  bit     latency_shown = 1'b0;

  longint previous_tlast = -1;
  longint longest_tlast_gap = 0;

  always @(posedge clk) begin
    if (measure_gap && s_rx_tvalid && s_rx_tready && s_rx_tlast) begin
      if (previous_tlast >= 0 && cycle - previous_tlast > longest_tlast_gap) begin
        longest_tlast_gap = cycle - previous_tlast;
      end
      previous_tlast = cycle;
    end
  end

  longint last_beat_edge = -1;
  int     last_beats = 0;

  always @(posedge clk) begin
    if (last_beats < 2 && s_ref_tvalid && s_ref_tready && s_ref_tlast) begin
      last_beats++;
      last_beat_edge = cycle;
    end
    if (last_beats < 2 && s_rx_tvalid && s_rx_tready && s_rx_tlast) begin
      last_beats++;
      last_beat_edge = cycle;
    end
    if (dut.admit && first_admit < 0) first_admit = cycle;
    if (m_res_tvalid && first_admit >= 0 && !latency_shown) begin
      $display("  first residual on m_res %0d cycles after its admit cycle, %0d edges after the later TLAST was accepted",
               cycle - first_admit, cycle - last_beat_edge);
      latency_shown = 1'b1;
    end
  end

  logic   residual_seen = 1'b0;
  always @(posedge clk) begin
    if (dut.u_residual.residual_valid && dut.u_residual.residual_first && !residual_seen && g_cycle >= 0) begin
      $display("  first residual at the buffer input %0d cycles after g_16 left tile 15", cycle - g_cycle);
      residual_seen = 1'b1;
    end
  end

  // Clear requests to the sequencer
  int          clear_pulses = 0;
  logic [15:0] clear_marks = '0;

  always @(posedge clk) begin
    if (dut.clear_request) begin
      clear_pulses++;
      clear_marks = clear_marks | dut.clear_mask;
    end
  end

  task automatic expect_clear(input string name, input int pulses, input logic [15:0] marks);
    repeat (4) @(posedge clk);
    if (clear_pulses != pulses || clear_marks !== marks) begin
      $display("ERROR %s: %0d clear requests marking %h, expected %0d marking %h",
               name, clear_pulses, clear_marks, pulses, marks);
      errors++;
    end else begin
      $display("  %s: %0d clear requests marking %h", name, clear_pulses, clear_marks);
    end
    clear_pulses = 0;
    clear_marks = '0;
  endtask

  // Model of the stand-in array: tile 15 returns the converted d and g = x_0 (I)
  function automatic longint round_in(input logic [15:0] sample);
    return (longint'($signed(sample)) + (sample[15] ? 0 : 1)) >>> 1;
  endfunction

  function automatic logic [15:0] model_residual(input logic [15:0] sample, input int gain,
                                                  input logic [15:0] diagonal);
    longint value;
    longint product;
    longint shifted;
    if (gain == 0) begin
      value = round_in(sample);
    end else begin
      value = longint'($signed(sample)) <<< (gain - 1);
    end
    product = value * round_in(diagonal);
    product = product + (longint'(1) <<< (12 + gain)) - ((product < 0) ? 1 : 0);
    shifted = product >>> (13 + gain);
    if (shifted > 32767) return 16'h7fff;
    if (shifted < -32768) return 16'h8000;
    return shifted[15:0];
  endfunction

  int gain_of[16];

  // Queue one snapshot on both sources; expect its residuals if admitted
  task automatic queue_snapshot(input int frame, input int subband, input bit update,
                                input bit expect_out, input logic [15:0] fixed = 16'h0000,
                                input bit use_fixed = 1'b0);
    logic [TUSER_BITS-1:0] user;
    logic [15:0] diagonal;
    user = {SEQUENCE_BITS'(frame), update, 4'(subband)};
    for (int b = 0; b < 16; b++) begin
      beat_t r;
      beat_t x;
      logic [15:0] i_part;
      logic [15:0] q_part;
      r.data = use_fixed ? {fixed, fixed} : $urandom;
      if (b == 0) diagonal = r.data[15:0];
      r.user = user;
      r.last = (b == 15);
      ref_queue.push_back(r);
      i_part = use_fixed ? fixed : 16'($urandom);
      q_part = use_fixed ? fixed : 16'($urandom);
      x.data = {q_part, i_part};
      x.user = user;
      x.last = (b == 15);
      rx_queue.push_back(x);
      if (expect_out) begin
        beat_t e;
        e.data = {model_residual(q_part, gain_of[subband], diagonal),
                  model_residual(i_part, gain_of[subband], diagonal)};
        e.user = user;
        e.last = (b == 15);
        expected.push_back(e);
      end
    end
  endtask

  // Queue one snapshot with a chosen x_0 and chosen receive samples (I = Q)
  task automatic queue_rounding(input int frame, input int subband, input logic [15:0] diagonal,
                                input logic [15:0] samples[16]);
    logic [TUSER_BITS-1:0] user;
    user = {SEQUENCE_BITS'(frame), 1'b1, 4'(subband)};
    for (int b = 0; b < 16; b++) begin
      beat_t r;
      beat_t x;
      beat_t e;
      r.data = (b == 0) ? {16'h0000, diagonal} : $urandom;
      r.user = user;
      r.last = (b == 15);
      ref_queue.push_back(r);
      x.data = {samples[b], samples[b]};
      x.user = user;
      x.last = (b == 15);
      rx_queue.push_back(x);
      e.data = {model_residual(samples[b], gain_of[subband], diagonal),
                model_residual(samples[b], gain_of[subband], diagonal)};
      e.user = user;
      e.last = (b == 15);
      expected.push_back(e);
    end
  endtask

  // Queue a frame on one source only, with an optional early TLAST
  task automatic queue_frame(input bit on_receive, input int frame, input int subband, input int length);
    for (int b = 0; b < length; b++) begin
      beat_t r;
      r.data = $urandom;
      r.user = {SEQUENCE_BITS'(frame), 1'b1, 4'(subband)};
      r.last = (b == length - 1);
      if (on_receive) rx_queue.push_back(r);
      else ref_queue.push_back(r);
    end
  endtask

  // Register access
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    @(posedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    do @(posedge axil_clk); while (!(s_axil_awready && s_axil_wready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    do @(posedge axil_clk); while (!s_axil_bvalid);
    response = s_axil_bresp;
    s_axil_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axil_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    s_axil_rready <= 1'b0;
  endtask

  task automatic expect_read(input string name, input logic [7:0] address, input logic [31:0] value,
                             input logic [1:0] response = 2'b00);
    logic [31:0] data;
    logic [1:0]  got;
    axi_read(address, data, got);
    if (data !== value || got !== response) begin
      $display("ERROR %s: read %h resp %0d, expected %h resp %0d", name, data, got, value, response);
      errors++;
    end else begin
      $display("  %s = %h resp %0d", name, data, got);
    end
  endtask

  task automatic expect_write(input string name, input logic [7:0] address, input logic [31:0] value,
                              input logic [3:0] strobe, input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, value, strobe, got);
    if (got !== response) begin
      $display("ERROR %s: write resp %0d, expected %0d", name, got, response);
      errors++;
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || ref_queue.size() > 0 || rx_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (60) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d residual beats missing", expected.size());
      errors += 1;
      expected.delete();
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!s_ref_tready && waited < 400) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  logic [31:0] value;
  logic [1:0]  response;
  int          ready_cycles;
  longint      reset_end;

  initial begin
    for (int s = 0; s < 16; s++) gain_of[s] = 0;
    if ($test$plusargs("structure_only")) begin
      data_checks = 1'b0;
      $display("real array: residual values and saturation are not checked");
    end

    // Reset both domains
    $display("reset");
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    reset_end = cycle;
    while (!s_ref_tready) @(posedge clk);
    $display("  stream ready %0d cycles after rst_n rose", cycle - reset_end);

    // Registers
    $display("registers");
    expect_read("ID", 8'h00, 32'h5349_4301);
    expect_read("CONTROL", 8'h04, 32'h0);
    expect_read("EXPONENT_LO", 8'h20, 32'h6666_6666);
    expect_read("EXPONENT_HI", 8'h24, 32'h6666_6666);
    expect_read("STATUS", 8'h0c, 32'h0);
    expect_read("unlisted", 8'h14, 32'h0, 2'b10);
    expect_read("unaligned", 8'h05, 32'h0, 2'b10);
    expect_write("unlisted", 8'h40, 32'h1, 4'hf, 2'b10);
    expect_write("EXPONENT_LO", 8'h20, 32'h0f39_5a27, 4'hf, 2'b00);
    expect_read("EXPONENT_LO", 8'h20, 32'h4848_5847);
    expect_write("EXPONENT_HI", 8'h24, 32'h4444_5555, 4'b0010, 2'b00);
    expect_read("EXPONENT_HI", 8'h24, 32'h6666_5566);
    clear_pulses = 0;
    clear_marks = '0;
    expect_write("RX_SHIFT_LO", 8'h28, 32'h0000_0720, 4'hf, 2'b00);
    expect_read("RX_SHIFT_LO", 8'h28, 32'h0000_0520);
    expect_clear("G change", 1, 16'h0006);
    expect_write("RX_SHIFT_LO", 8'h28, 32'h0000_0520, 4'hf, 2'b00);
    expect_clear("G unchanged", 0, 16'h0000);
    expect_write("RX_SHIFT_LO", 8'h28, 32'h0000_0503, 4'he, 2'b00);
    expect_clear("G strobed off", 0, 16'h0000);
    gain_of[1] = 2;
    gain_of[2] = 5;
    expect_write("ID", 8'h00, 32'h1234, 4'hf, 2'b00);
    expect_read("ID", 8'h00, 32'h5349_4301);
    expect_write("CLEAR", 8'h08, 32'h0000_ffff, 4'hf, 2'b00);
    expect_clear("CLEAR", 1, 16'hffff);
    expect_write("CLEAR", 8'h08, 32'h0000_8421, 4'h1, 2'b00);
    expect_clear("CLEAR byte 0", 1, 16'h0021);
    expect_write("CONTROL", 8'h04, 32'h1, 4'h1, 2'b00);
    expect_read("CONTROL", 8'h04, 32'h1);

    // Snapshots through the array
    $display("snapshots");
    queue_snapshot(0, 0, 1'b1, 1'b1);
    queue_snapshot(1, 1, 1'b1, 1'b1);
    queue_snapshot(2, 1, 1'b0, 1'b1);
    queue_snapshot(3, 2, 1'b1, 1'b1);
    queue_snapshot(4, 0, 1'b1, 1'b1);
    drain(4000);
    $display("  %0d residual beats checked", checked);
    expect_read("SNAPSHOTS", 8'h30, 32'd5);
    expect_read("CHANGES", 8'h34, 32'd4);

    // Back-to-back snapshots at full rate
    $display("sustained");
    begin
      longint first_cycle;
      first_cycle = cycle;
      measure_gap = 1'b1;
      for (int n = 0; n < 12; n++) queue_snapshot(5 + n, n % 3, 1'b1, 1'b1);
      drain(8000);
      measure_gap = 1'b0;
      $display("  shortest spacing of residual snapshots %0d cycles", shortest_gap);
      $display("  longest interval between accepted receive TLASTs %0d cycles", longest_tlast_gap);
      if (longest_tlast_gap > 32) begin
        $display("ERROR sustained: receive TLASTs %0d cycles apart, at most 32 expected", longest_tlast_gap);
        errors++;
      end
      if (shortest_gap != 32) begin
        $display("ERROR sustained: snapshots %0d cycles apart, expected 32", shortest_gap);
        errors++;
      end
      expect_read("SNAPSHOTS", 8'h30, 32'd17);
    end

    // Exact halves round away from zero: g = -4096 or 4096 and small samples
    $display("rounding");
    begin
      logic [15:0] samples[16];
      samples = '{16'h0001, 16'hffff, 16'h0003, 16'hfffd, 16'h0000, 16'h0002, 16'hfffe, 16'h0005,
                  16'hfffb, 16'h7fff, 16'h8000, 16'h0004, 16'hfffc, 16'h0007, 16'hfff9, 16'h0006};
      queue_rounding(0, 0, 16'he000, samples);
      queue_rounding(1, 0, 16'h1fff, samples);
      queue_rounding(2, 1, 16'he000, samples);
      queue_rounding(3, 2, 16'h2000, samples);
      queue_rounding(4, 2, 16'hc001, samples);
      drain(4000);
      expect_read("SNAPSHOTS", 8'h30, 32'd22);
      expect_write("SATURATION", 8'h10, 32'h0000_ffff, 4'h3, 2'b00);
    end

    // Framing errors: an early TLAST on the reference side drops that frame and its partner
    $display("framing");
    queue_snapshot(1, 0, 1'b1, 1'b1);
    queue_frame(1'b0, 2, 0, 7);
    queue_frame(1'b1, 2, 0, 16);
    queue_snapshot(3, 0, 1'b1, 1'b1);
    // A beat whose TUSER differs from the first one drops the receive frame
    for (int b = 0; b < 16; b++) begin
      beat_t r;
      r.data = $urandom;
      r.user = {SEQUENCE_BITS'(4), 1'b1, 4'd0};
      r.last = (b == 15);
      ref_queue.push_back(r);
      r.user = (b == 9) ? {SEQUENCE_BITS'(4), 1'b1, 4'd1} : {SEQUENCE_BITS'(4), 1'b1, 4'd0};
      rx_queue.push_back(r);
    end
    queue_snapshot(5, 0, 1'b1, 1'b1);
    drain(4000);
    expect_read("FRAMING_ERRORS", 8'h38, 32'd4);
    expect_read("STATUS", 8'h0c, 32'h1);
    expect_write("STATUS", 8'h0c, 32'h1, 4'h1, 2'b00);
    expect_read("STATUS", 8'h0c, 32'h0);
    expect_read("SNAPSHOTS", 8'h30, 32'd25);

    // Residual gaps of 40 cycles at the full rate, each at another phase
    $display("residual gaps");
    begin
      int discards_before;
      logic [31:0] count;
      logic [1:0]  resp;
      axi_read(8'h3c, count, resp);
      discards_before = count;
      for (int n = 0; n < 36; n++) queue_snapshot(n, 4, 1'b1, 1'b1);
      while (expected.size() < 16 * 30) @(posedge clk);
      while (!m_res_tvalid) @(posedge clk);
      for (int g = 0; g < 8; g++) begin
        repeat (160 + 7 * g) @(posedge clk);
        m_res_tready <= 1'b0;
        repeat (40) @(posedge clk);
        m_res_tready <= 1'b1;
      end
      drain(4000);
      expect_read("DISCARDS after 40-cycle gaps", 8'h3c, discards_before);
    end

    // Saturation: G = 0 and a full-scale positive sample
    $display("saturation");
    queue_snapshot(6, 3, 1'b1, 1'b1, 16'h7fff, 1'b1);
    drain(4000);
    if (data_checks) begin
      expect_read("SATURATION", 8'h10, 32'h0000_0008);
      expect_write("SATURATION", 8'h10, 32'h0000_0008, 4'h1, 2'b00);
      expect_read("SATURATION", 8'h10, 32'h0);
    end

    // Discard: hold TREADY low while eight snapshots come out
    $display("discard");
    begin
      int beats_before;
      beats_before = received_beats;
      check_residuals = 1'b0;
      m_res_tready <= 1'b0;
      for (int n = 0; n < 8; n++) queue_snapshot(7 + n, 0, 1'b1, 1'b0);
      while (ref_queue.size() > 0 || rx_queue.size() > 0) @(posedge clk);
      repeat (1200) @(posedge clk);
      m_res_tready <= 1'b1;
      repeat (100) @(posedge clk);
      check_residuals = 1'b1;
      if ((received_beats - beats_before) != 32) begin
        $display("ERROR discard: %0d beats left, expected 32", received_beats - beats_before);
        errors++;
      end
      expect_read("DISCARDS", 8'h3c, 32'd6);
      expect_read("STATUS", 8'h0c, 32'h2);
    end

    // Main reset in mid-traffic
    $display("main reset");
    for (int n = 0; n < 4; n++) queue_snapshot(n, 1, 1'b1, 1'b0);
    repeat (100) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    check_residuals = 1'b0;
    expect_read("STATUS in reset", 8'h0c, 32'h6);
    expect_write("CLEAR in reset", 8'h08, 32'h1, 4'hf, 2'b10);
    rst_n <= 1'b1;
    ref_queue.delete();
    rx_queue.delete();
    s_ref_tvalid <= 1'b0;
    s_rx_tvalid <= 1'b0;

    // Count edges from R, the first clk edge after rst_n rises
    begin
      int edge_count;
      int tready_edge;
      int status_edge;
      edge_count = 0;
      tready_edge = -1;
      status_edge = -1;
      while ((tready_edge < 0 || status_edge < 0) && edge_count < 200) begin
        @(posedge clk);
        if (tready_edge < 0 && s_ref_tready && s_rx_tready) tready_edge = edge_count;
        if (status_edge < 0 && !dut.u_registers.main_busy) status_edge = edge_count;
        edge_count++;
      end
      $display("  both TREADYs first high at edge R+%0d, STATUS bit 2 first clear at edge R+%0d",
               tready_edge, status_edge);
    end
    repeat (200) @(posedge clk);
    check_residuals = 1'b1;
    expect_read("CONTROL kept", 8'h04, 32'h1);
    expect_read("STATUS", 8'h0c, 32'h2);
    queue_snapshot(0, 2, 1'b1, 1'b1);
    queue_snapshot(1, 2, 1'b1, 1'b1);
    drain(4000);

    // Register reset alone
    $display("register reset");
    axil_rst_n <= 1'b0;
    repeat (6) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
    expect_read("CONTROL", 8'h04, 32'h0);
    expect_read("SNAPSHOTS", 8'h30, 32'h0);
    expect_read("RX_SHIFT_LO", 8'h28, 32'h0);
    gain_of[2] = 0;
    queue_snapshot(2, 2, 1'b1, 1'b1);
    repeat (300) @(posedge clk);
    expect_read("SNAPSHOTS disabled", 8'h30, 32'h0);
    expect_write("CONTROL", 8'h04, 32'h1, 4'h1, 2'b00);
    drain(4000);
    expect_read("SNAPSHOTS", 8'h30, 32'h1);

    $display("%0d residual beats checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
