// Canceller top-level testbench

`timescale 1ns / 1ps

module sic_top_tb;
  import sic_pkg::*;
  import sic_bench_pkg::*;

  localparam longint WATCHDOG_CYCLES = 60000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int RESET_HOLD_CYCLES = 12;
  localparam int ACCESS_LOOP_CYCLES = 80;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  longint cycle = 0;
  longint axil_cycle = 0;

  // Reference stream
  logic [31:0] s_ref_tdata;
  logic [TUSER_BITS-1:0] s_ref_tuser;
  logic s_ref_tlast;
  logic s_ref_tvalid;
  logic s_ref_tready;

  // Receive stream
  logic [31:0] s_rx_tdata;
  logic [TUSER_BITS-1:0] s_rx_tuser;
  logic s_rx_tlast;
  logic s_rx_tvalid;
  logic s_rx_tready;

  // Residual stream
  logic [31:0] m_res_tdata;
  logic [TUSER_BITS-1:0] m_res_tuser;
  logic m_res_tlast;
  logic m_res_tvalid;
  logic m_res_tready = 1'b1;

  // Register interface
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // Scan, held off
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sic_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tuser    (s_ref_tuser),
    .s_ref_tlast    (s_ref_tlast),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_rx_tdata     (s_rx_tdata),
    .s_rx_tuser     (s_rx_tuser),
    .s_rx_tlast     (s_rx_tlast),
    .s_rx_tvalid    (s_rx_tvalid),
    .s_rx_tready    (s_rx_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tuser    (m_res_tuser),
    .m_res_tlast    (m_res_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Sources, checker and bus master
  logic sources_running = 1'b0;
  int release_level = 0;
  logic monitor_active = 1'b0;
  logic monitor_hold = 1'b0;
  int section_request = 0;

  sic_stream_source u_ref_source (
    .clk           (clk),
    .cycle         (cycle),
    .running       (sources_running),
    .release_level (release_level),
    .tdata         (s_ref_tdata),
    .tuser         (s_ref_tuser),
    .tlast         (s_ref_tlast),
    .tvalid        (s_ref_tvalid),
    .tready        (s_ref_tready)
  );

  sic_stream_source u_rx_source (
    .clk           (clk),
    .cycle         (cycle),
    .running       (sources_running),
    .release_level (release_level),
    .tdata         (s_rx_tdata),
    .tuser         (s_rx_tuser),
    .tlast         (s_rx_tlast),
    .tvalid        (s_rx_tvalid),
    .tready        (s_rx_tready)
  );

  sic_residual_monitor u_monitor (
    .clk             (clk),
    .cycle           (cycle),
    .active          (monitor_active),
    .hold_check      (monitor_hold),
    .section_request (section_request),
    .tdata           (m_res_tdata),
    .tuser           (m_res_tuser),
    .tlast           (m_res_tlast),
    .tvalid          (m_res_tvalid),
    .tready          (m_res_tready)
  );

  sic_axil_master u_axil (
    .clk     (clk),
    .axil_clk (axil_clk),
    .cycle   (cycle),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // Clocks: axil_clk rises with every other clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Edge counters; in a clocked block, cycle is the number of the current edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      bench_fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    end
  end

  // Count axil_clk edges; each one is an even-numbered clk edge
  always @(posedge axil_clk) begin
    axil_cycle <= axil_cycle + 1;
    if (cycle % 2 != 0) begin
      bench_fail($sformatf("axil_clk rose with clk edge %0d, expected an even edge", cycle));
    end
  end

  function automatic longint axil_edge_from(input longint clk_edge);
    return clk_edge + (clk_edge % 2);
  endfunction

  // Main reset: stream TREADY and m_res_tvalid low from the edge after the reset takes effect
  longint assert_cycle = 0;
  longint main_low_from = NEVER;
  longint main_low_to = NEVER;
  longint ready_watch_from = NEVER;
  longint ref_ready_cycle = -1;
  longint rx_ready_cycle = -1;
  longint ref_accept_cycle = -1;
  longint rx_accept_cycle = -1;

  always @(posedge clk) begin
    if (cycle >= main_low_from && cycle <= main_low_to) begin
      if (s_ref_tready || s_rx_tready) begin
        bench_fail($sformatf("stream TREADY high at cycle %0d while the main domain is in reset", cycle));
      end
      if (m_res_tvalid) begin
        bench_fail($sformatf("m_res_tvalid high at cycle %0d while the main domain is in reset", cycle));
      end
    end
    if (cycle > ready_watch_from) begin
      if (s_ref_tready && ref_ready_cycle <= ready_watch_from) begin
        ref_ready_cycle <= cycle;
      end
      if (s_rx_tready && rx_ready_cycle <= ready_watch_from) begin
        rx_ready_cycle <= cycle;
      end
      if (s_ref_tvalid && s_ref_tready && ref_accept_cycle <= ready_watch_from) begin
        ref_accept_cycle <= cycle;
      end
      if (s_rx_tvalid && s_rx_tready && rx_accept_cycle <= ready_watch_from) begin
        rx_accept_cycle <= cycle;
      end
    end
  end

  // Stream TREADY rises after edge READY_EDGE of the release, so the first handshake can come at the next edge
  task automatic check_ready_edge(input longint release_cycle, input string what);
    longint expected;
    expected = release_cycle + READY_EDGE;
    while (cycle <= expected + 1) begin
      @(negedge clk);
    end
    if (ref_ready_cycle != expected || rx_ready_cycle != expected) begin
      bench_fail($sformatf("%s: stream TREADY first high at edges %0d and %0d, expected %0d (edge %0d after rst_n rose before edge %0d)",
                           what, ref_ready_cycle, rx_ready_cycle, expected, READY_EDGE + 1, release_cycle));
    end
  endtask

  // Register reset: no ready or valid on the bus while the register domain is in reset
  longint axil_low_from = NEVER;
  longint axil_low_to = NEVER;

  always @(posedge axil_clk) begin
    if (axil_cycle >= axil_low_from && axil_cycle <= axil_low_to) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        bench_fail($sformatf("register bus ready or valid at cycle %0d while axil_rst_n is in effect", cycle));
      end
    end
  end

  // Script and notes from tb/gen_vectors.py
  logic [191:0] steps [0:MAX_STEPS-1];
  logic [8*64-1:0] notes [0:MAX_NOTES-1];
  string test_name;

  function automatic string note_text(input int index);
    string text;
    text = "";
    for (int i = 63; i >= 0; i--) begin
      if (notes[index][8 * i +: 8] != 8'd0) begin
        text = {text, string'(notes[index][8 * i +: 8])};
      end
    end
    return text;
  endfunction

  // Register access with checks
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response, input int w_delay, input int b_delay);
    logic [1:0] response;
    longint effect;
    u_axil.write(address, data, strobe, w_delay, b_delay, response, effect);
    if (response != expected_response) begin
      bench_fail($sformatf("write 0x%08h to 0x%02h (strobe %b) at cycle %0d: response %0d, expected %0d", data,
                           address, strobe, effect, response, expected_response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input logic [1:0] expected_response, input int r_delay);
    logic [31:0] data;
    logic [1:0] response;
    longint sample;
    u_axil.read(address, r_delay, data, response, sample);
    if (response != expected_response || (data & mask) != (expected & mask)) begin
      bench_fail($sformatf("read of 0x%02h at cycle %0d: 0x%08h response %0d, expected 0x%08h (mask 0x%08h) response %0d",
                           address, sample, data, response, expected, mask, expected_response));
    end
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  // Read STATUS or write CLEAR with the handshake at a chosen axil_clk edge
  // The master raises its valid at the first axil_clk edge after it starts and completes at the second after
  // that, so starting in the low phase after edge target - 6 lands on the target.
  task automatic access_at(input longint target, input bit is_read, input logic [15:0] mask,
                           output logic [31:0] data, output logic [1:0] response);
    longint handshake;
    if (target % 2 != 0 || cycle > target - 5) begin
      bench_fail($sformatf("access planned for edge %0d cannot be made from cycle %0d", target, cycle));
    end
    while (cycle < target - 5) begin
      @(negedge clk);
    end
    data = '0;
    if (is_read) begin
      u_axil.read(REG_STATUS, 0, data, response, handshake);
    end else begin
      u_axil.write(REG_CLEAR, {16'd0, mask}, 4'hF, 0, 0, response, handshake);
    end
    if (handshake != target) begin
      bench_fail($sformatf("access planned for edge %0d completed at edge %0d", target, handshake));
    end
  endtask

  // Probe STATUS bit 2 and CLEAR at the edge where bit 2 changes and at the next axil_clk edge
  task automatic busy_probe(input longint change_edge, input int order, input logic [15:0] mask, input bit rising);
    logic [31:0] data;
    logic [1:0] response;
    bit read_first;
    read_first = order == PROBE_READ_FIRST;
    fork
      begin
        longint at;
        at = read_first ? change_edge : change_edge + 2;
        access_at(at, 1'b1, mask, data, response);
        if (response != RESP_OKAY || data[2] != (rising ? at != change_edge : at == change_edge)) begin
          bench_fail($sformatf("STATUS read at edge %0d: bit 2 is %0d response %0d, bit 2 %s at edge %0d",
                               at, data[2], response, rising ? "rises" : "falls", change_edge));
        end
        $display("main reset: STATUS read at edge %0d, bit 2 is %0d", at, data[2]);
      end
      begin
        longint at;
        logic [1:0] wanted;
        logic [31:0] unused;
        logic [1:0] written;
        at = read_first ? change_edge + 2 : change_edge;
        wanted = (rising ? at != change_edge : at == change_edge) ? RESP_SLVERR : RESP_OKAY;
        access_at(at, 1'b0, mask, unused, written);
        if (written != wanted) begin
          bench_fail($sformatf("CLEAR at edge %0d returned %0d, expected %0d, STATUS bit 2 %s at edge %0d",
                               at, written, wanted, rising ? "rises" : "falls", change_edge));
        end
        $display("main reset: CLEAR at edge %0d returned %0d", at, written);
      end
    join
  endtask

  // Main reset assertion, optionally with STATUS and CLEAR probed around the rise of bit 2
  task automatic main_reset_assert(input int probe, input logic [15:0] mask, input int flags, input int phase);
    longint fall_edge;
    longint busy_edge;
    fall_edge = (probe != PROBE_LOOP) ? cycle + 8 : cycle + 1;
    if ((phase == PHASE_FIRST && (fall_edge + BUSY_RISE_EDGE - 1) % 2 != 0)
        || (phase == PHASE_SECOND && (fall_edge + BUSY_RISE_EDGE - 1) % 2 == 0)) begin
      fall_edge++;
    end
    busy_edge = axil_edge_from(fall_edge + BUSY_RISE_EDGE - 1);
    fork
      begin
        if (probe != PROBE_LOOP) begin
          busy_probe(busy_edge, probe, mask, 1'b1);
        end
      end
      begin
        while (cycle < fall_edge) begin
          @(negedge clk);
        end
        rst_n = 1'b0;
        if ((flags & RESET_RESIDUAL_READY) != 0) begin
          m_res_tready = 1'b0;
        end
        assert_cycle = cycle;
        monitor_hold = 1'b1;
        main_low_from = assert_cycle + RESET_EFFECT_EDGES;
        main_low_to = NEVER;
        while (cycle < assert_cycle + RESET_EFFECT_EDGES) begin
          @(negedge clk);
        end
        section_request++;
        $display("main reset: rst_n fell before edge %0d, STATUS bit 2 rises at edge %0d", assert_cycle, busy_edge);
      end
    join
  endtask

  // Main reset release: TREADY, STATUS bit 2 and CLEAR at their exact edges
  task automatic main_reset_release(input int probe, input logic [15:0] clear_mask, input int hold, input int phase,
                                    input int flags);
    longint release_cycle;
    longint busy_edge;
    longint write_cycle [$];
    logic [1:0] write_response [$];
    longint read_cycle [$];
    logic read_busy [$];

    // Choose the first edge after the release
    if (hold != 0) begin
      if (cycle > assert_cycle + hold) begin
        bench_fail($sformatf("rst_n cannot be held for %0d cycles from edge %0d, already at %0d", hold, assert_cycle,
                             cycle));
      end
      while (cycle < assert_cycle + hold) begin
        @(negedge clk);
      end
    end else begin
      @(negedge clk);
    end
    if (hold != 0 && phase != PHASE_ANY) begin
      bench_fail("a main reset release takes a hold or a phase, not both");
    end
    while ((phase == PHASE_FIRST && (cycle + BUSY_FALL_EDGE - 1) % 2 != 0)
           || (phase == PHASE_SECOND && (cycle + BUSY_FALL_EDGE - 1) % 2 == 0)) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    release_cycle = cycle;
    if ((flags & RESET_RESIDUAL_READY) != 0) begin
      m_res_tready = 1'b1;
    end
    if ((flags & RESET_STREAMS_OFFER) != 0 && !(s_ref_tvalid && s_rx_tvalid)) begin
      bench_fail($sformatf("both sources must offer a beat in the first cycle after rst_n rises (cycle %0d)", cycle));
    end
    busy_edge = axil_edge_from(release_cycle + BUSY_FALL_EDGE - 1);
    main_low_to = release_cycle + READY_EDGE - 1;
    ready_watch_from = release_cycle;
    $display("main reset: rst_n rose before edge %0d after %0d cycles low, STATUS bit 2 falls at edge %0d",
             release_cycle, release_cycle - assert_cycle, busy_edge);

    // A STATUS read and a CLEAR write offered in the first cycle
    if ((flags & RESET_BUS_FIRST) != 0) begin
      logic [31:0] data;
      logic [1:0] read_response;
      logic [1:0] write_response;
      longint sample;
      longint effect;
      fork
        u_axil.read_now(REG_STATUS, 0, data, read_response, sample);
        u_axil.write_now(REG_CLEAR, {16'd0, clear_mask}, 4'hF, 0, 0, write_response, effect);
      join
      if (read_response != RESP_OKAY || !data[2] || write_response != RESP_SLVERR) begin
        bench_fail($sformatf("STATUS and CLEAR offered in the first cycle after rst_n rose: bit 2 %0d response %0d, CLEAR response %0d",
                             data[2], read_response, write_response));
      end
      $display("main reset: STATUS and CLEAR offered in the first cycle, completed at edges %0d and %0d, bit 2 set and SLVERR",
               sample, effect);
    end

    // CLEAR and STATUS, probed or in a loop across the end of the reset
    if (probe != PROBE_LOOP) begin
      busy_probe(busy_edge, probe, clear_mask, 1'b0);
    end else begin
      fork
        begin
          while (cycle < release_cycle + ACCESS_LOOP_CYCLES) begin
            logic [1:0] response;
            longint effect;
            u_axil.write(REG_CLEAR, clear_mask, 4'hF, 0, 0, response, effect);
            write_cycle.push_back(effect);
            write_response.push_back(response);
          end
        end
        begin
          while (cycle < release_cycle + ACCESS_LOOP_CYCLES) begin
            logic [31:0] data;
            logic [1:0] response;
            longint sample;
            u_axil.read(REG_STATUS, 0, data, response, sample);
            read_cycle.push_back(sample);
            read_busy.push_back(data[2]);
          end
        end
      join
      foreach (write_cycle[i]) begin
        if (write_response[i] != ((write_cycle[i] <= busy_edge) ? RESP_SLVERR : RESP_OKAY)) begin
          bench_fail($sformatf("CLEAR at edge %0d returned %0d, STATUS bit 2 falls at edge %0d", write_cycle[i],
                               write_response[i], busy_edge));
        end
      end
      foreach (read_cycle[i]) begin
        if (read_busy[i] != (read_cycle[i] <= busy_edge)) begin
          bench_fail($sformatf("STATUS read at edge %0d: bit 2 is %0d, it falls at edge %0d", read_cycle[i],
                               read_busy[i], busy_edge));
        end
      end
      if (write_cycle.size() == 0 || write_cycle[0] > busy_edge || write_cycle[$] <= busy_edge
          || read_cycle[0] > busy_edge || read_cycle[$] <= busy_edge) begin
        bench_fail("the CLEAR writes and STATUS reads did not span the fall of STATUS bit 2");
      end
      $display("main reset: %0d CLEAR writes and %0d STATUS reads from edge %0d to %0d agree with the fall at edge %0d",
               write_cycle.size(), read_cycle.size(), read_cycle[0], read_cycle[$], busy_edge);
    end

    // Stream TREADY, and the first beats when the sources offered from the first cycle
    check_ready_edge(release_cycle, "main reset");
    if ((flags & RESET_STREAMS_OFFER) != 0
        && (ref_accept_cycle != release_cycle + READY_EDGE || rx_accept_cycle != release_cycle + READY_EDGE)) begin
      bench_fail($sformatf("beats offered from the first cycle after rst_n rose were accepted at edges %0d and %0d, expected %0d",
                           ref_accept_cycle, rx_accept_cycle, release_cycle + READY_EDGE));
    end
    $display("main reset: stream TREADY high at edge %0d, %0d edges after rst_n rose", ref_ready_cycle,
             ref_ready_cycle - release_cycle + 1);
    monitor_hold = 1'b0;
  endtask

  // Register reset release with a read and a write offered across it
  task automatic axil_reset_release(input logic [7:0] read_address, input logic [31:0] read_expected,
                                    input logic [7:0] write_address, input logic [31:0] write_data, input int flags);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint sample;
    longint effect;
    longint release_cycle;

    // Offer a read and a write before the release, or in the first cycle after it
    release_cycle = NEVER;
    if ((flags & RESET_BUS_FIRST) == 0) begin
      fork
        u_axil.read(read_address, 0, data, read_response, sample);
        u_axil.write(write_address, write_data, 4'hF, 0, 0, write_response, effect);
        begin
          u_axil.step();
          u_axil.step();
          axil_reset_end(flags, release_cycle);
        end
      join
    end else begin
      u_axil.step();
      u_axil.step();
      axil_reset_end(flags, release_cycle);
      fork
        u_axil.read_now(read_address, 0, data, read_response, sample);
        u_axil.write_now(write_address, write_data, 4'hF, 0, 0, write_response, effect);
      join
    end

    if (read_response != RESP_OKAY || data != read_expected) begin
      bench_fail($sformatf("first read after the register reset: 0x%08h response %0d, expected 0x%08h",
                           data, read_response, read_expected));
    end
    if (write_response != RESP_OKAY) begin
      bench_fail($sformatf("first write after the register reset returned %0d", write_response));
    end
    $display("register reset: axil_rst_n rose before edge %0d, read accepted at edge %0d, write at %0d%s",
             release_cycle, sample, effect, (flags & RESET_BUS_FIRST) != 0 ? ", both offered in the first cycle" : "");
    // The release falls between clk edges release_cycle - 1 and release_cycle; axil_clk edge n after it is clk edge release_cycle + 2n - 1
    if (sample != release_cycle + 2 * AXIL_ACCEPT_EDGE - 1 || effect != release_cycle + 2 * AXIL_ACCEPT_EDGE - 1) begin
      bench_fail($sformatf("requests offered around the register reset release were accepted at edges %0d and %0d, expected axil_clk edge %0d after the release (%0d)",
                           sample, effect, AXIL_ACCEPT_EDGE, release_cycle + 2 * AXIL_ACCEPT_EDGE - 1));
    end
  endtask

  // Release axil_rst_n, and with it the residual port and the sources when asked
  task automatic axil_reset_end(input int flags, output longint release_cycle);
    axil_rst_n = 1'b1;
    release_cycle = cycle;
    axil_low_to = axil_cycle + 1;
    if ((flags & RESET_RESIDUAL_READY) != 0) begin
      m_res_tready = 1'b1;
    end
    if ((flags & RESET_STREAMS_OFFER) != 0) begin
      release_level = flags >> 8;
      #(period_ns / 8.0);
      if (!(s_ref_tvalid && s_ref_tready && s_rx_tvalid && s_rx_tready)) begin
        bench_fail($sformatf("beats offered in the first cycle after axil_rst_n rose are not accepted at edge %0d (TVALID %b %b, TREADY %b %b)",
                             release_cycle, s_ref_tvalid, s_rx_tvalid, s_ref_tready, s_rx_tready));
      end
      $display("register reset: beats offered in the first cycle after axil_rst_n rose, both accepted at edge %0d",
               release_cycle);
    end
  endtask

  // A write and a read of one register at one edge; the read must return the old value
  task automatic same_edge(input logic [7:0] address, input logic [31:0] value_a, input logic [31:0] value_b,
                           input logic [31:0] current, input int attempts);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int hits;

    old_value = current;
    hits = 0;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      logic [31:0] data;
      logic [1:0] read_response;
      logic [1:0] write_response;
      longint sample;
      longint effect;
      logic [31:0] wanted;

      new_value = (attempt % 2 == 0) ? value_a : value_b;
      fork
        u_axil.write(address, new_value, 4'hF, 0, 0, write_response, effect);
        begin
          repeat (attempt / 2) u_axil.step();
          u_axil.read(address, 0, data, read_response, sample);
        end
      join
      wanted = (sample <= effect) ? old_value : new_value;
      if (read_response != RESP_OKAY || write_response != RESP_OKAY || data != wanted) begin
        bench_fail($sformatf("read of 0x%02h at cycle %0d with a write at cycle %0d: 0x%08h, expected 0x%08h",
                             address, sample, effect, data, wanted));
      end
      if (sample == effect) begin
        hits++;
      end
      old_value = new_value;
    end
    $display("registers: %0d of %0d write and read pairs on 0x%02h met at one edge", hits, attempts, address);
    if (hits == 0) begin
      bench_fail("no write and read of one register met at one edge");
    end
  endtask

  // Throughput at the input ports from the frame completion cycles
  task automatic throughput(input int first, input int last, input int flags);
    longint done [$];
    bit change [$];
    longint interval;
    longint steady_sum;
    int steady_count;
    int changes;
    int groups;
    real worst_group;
    real group_sum;

    while (u_ref_source.frames_done <= last || u_rx_source.frames_done <= last) begin
      @(negedge clk);
    end

    // Mark the changes; snapshot 0 is the first after the main reset
    for (int f = 0; f <= last; f++) begin
      done.push_back((u_ref_source.done_cycle[f] > u_rx_source.done_cycle[f]) ? u_ref_source.done_cycle[f]
                                                                              : u_rx_source.done_cycle[f]);
      change.push_back(f == 0 || u_ref_source.beats[16 * f][35:32] != u_ref_source.beats[16 * (f - 1)][35:32]);
    end

    // Hold every interval to its limit
    steady_sum = 0;
    steady_count = 0;
    for (int f = first + 1; f <= last; f++) begin
      bit near_change;
      interval = done[f] - done[f - 1];
      near_change = change[f] || change[f - 1] || (f >= 2 && change[f - 2]);
      if (interval > CHANGE_INTERVAL_LIMIT) begin
        bench_fail($sformatf("snapshot %0d completed %0d cycles after the one before (limit %0d)", f, interval,
                             CHANGE_INTERVAL_LIMIT));
      end
      if (!near_change) begin
        if (interval > SNAPSHOT_CYCLES) begin
          bench_fail($sformatf("snapshot %0d completed %0d cycles after the one before, not within two snapshots of a subband change",
                               f, interval));
        end
        steady_sum += interval;
        steady_count++;
      end
    end

    // Cost each group of changes from its first change to two snapshots after its last. Only changes whose own
    // interval lies in the window open a group, and an interval shorter than 32 cycles adds nothing.
    changes = 0;
    groups = 0;
    worst_group = 0.0;
    group_sum = 0.0;
    for (int f = first + 1; f <= last; f++) begin
      int group_first;
      int group_last;
      int members;
      longint cost;
      real per_change;

      if (!change[f]) begin
        continue;
      end
      group_first = f;
      group_last = f;
      members = 1;
      for (int g = f + 1; g <= last && g <= group_last + 2; g++) begin
        if (change[g]) begin
          group_last = g;
          members++;
        end
      end
      cost = 0;
      for (int g = group_first; g <= last && g <= group_last + 2; g++) begin
        if (done[g] - done[g - 1] > SNAPSHOT_CYCLES) begin
          cost += (done[g] - done[g - 1]) - SNAPSHOT_CYCLES;
        end
      end
      per_change = real'(cost) / members;
      $display("throughput: changes at snapshots %0d to %0d, %0d in the group, %0d extra cycles, %0.1f per change",
               group_first, group_last, members, cost, per_change);
      changes += members;
      groups++;
      group_sum += per_change;
      if (groups == 1 || per_change > worst_group) begin
        worst_group = per_change;
      end
      f = group_last;
    end
    $display("throughput: snapshots %0d to %0d, %0d steady intervals averaging %0.2f cycles, %0d changes in %0d groups, worst %0.1f and mean %0.1f extra cycles per change",
             first, last, steady_count, steady_count ? real'(steady_sum) / steady_count : 0.0, changes, groups,
             worst_group, groups ? group_sum / groups : 0.0);
    if ((flags & FIGURE_SNAPSHOT) != 0) begin
      if (steady_count == 0) begin
        bench_fail("no steady interval to measure");
      end
      $display("FIGURE snapshot_cycles %0d", (steady_sum + steady_count - 1) / steady_count);
    end
    if ((flags & FIGURE_CHANGE) != 0) begin
      if (groups == 0) begin
        bench_fail("no subband change to measure");
      end
      $display("FIGURE subband_change_cycles %0d", longint'($ceil(worst_group)));
    end
    if (groups != 0 && worst_group > CHANGE_COST_LIMIT) begin
      bench_fail($sformatf("a group of subband changes cost %0.1f cycles per change (limit %0d)", worst_group,
                           CHANGE_COST_LIMIT));
    end
  endtask

  // Discards counted by the design against snapshots that never left
  task automatic check_discards(input int base, input int least, input int most);
    logic [31:0] data;
    logic [1:0] response;
    longint sample;
    int missing;

    missing = u_monitor.skipped;
    u_axil.read(REG_DISCARDS, 0, data, response, sample);
    $display("backpressure: %0d snapshots discarded, DISCARDS reads %0d", missing, data);
    if (response != RESP_OKAY || data != base + missing) begin
      bench_fail($sformatf("DISCARDS reads %0d, but %0d snapshots never left", data, base + missing));
    end
    if (missing < least || missing > most) begin
      bench_fail($sformatf("%0d snapshots discarded, expected %0d to %0d", missing, least, most));
    end
    u_axil.read(REG_STATUS, 0, data, response, sample);
    if (data[1] != (base + missing > 0)) begin
      bench_fail($sformatf("STATUS bit 1 is %0d with %0d discards", data[1], base + missing));
    end
  endtask

  task automatic finish_run();
    if (u_monitor.beat != 0 || u_monitor.mandatory_left[u_monitor.position] != 0) begin
      bench_fail($sformatf("%0d expected snapshots never left (next is %0d)",
                           u_monitor.mandatory_left[u_monitor.position], u_monitor.position));
    end
    if (!u_ref_source.ended || !u_rx_source.ended) begin
      bench_fail($sformatf("stream beats left unsent (reference %0d, receive %0d accepted)", u_ref_source.accepted,
                           u_rx_source.accepted));
    end
    $display("%s: %0d snapshots exact, %0d discarded, %0d dropped by resets, %0d cycles", test_name,
             u_monitor.received, u_monitor.skipped, u_monitor.reset_dropped, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Run the script
  initial begin
    bit finished;
    longint axil_assert;
    longint release_cycle;
    longint deadline;

    finished = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test=NAME given");
    end
    u_ref_source.load({"tests/cases/vectors/", test_name, "_ref.hex"});
    u_rx_source.load({"tests/cases/vectors/", test_name, "_rx.hex"});
    u_monitor.load({"tests/cases/vectors/", test_name, "_expected.hex"});
    for (int i = 0; i < MAX_STEPS; i++) begin
      steps[i] = '0;
    end
    for (int i = 0; i < MAX_NOTES; i++) begin
      notes[i] = '0;
    end
    $readmemh({"tests/cases/vectors/", test_name, "_script.hex"}, steps);
    $readmemh({"tests/cases/vectors/", test_name, "_notes.hex"}, notes);
    if (steps[0][191:160] != OP_HEADER || u_monitor.total == 0) begin
      bench_fail($sformatf("no vectors for run %s in tests/cases/vectors", test_name));
    end

    // Both resets from the start; sources and checks begin once the resets have taken effect
    assert_cycle = cycle;
    axil_assert = axil_cycle;
    main_low_from = assert_cycle + RESET_EFFECT_EDGES;
    axil_low_from = axil_assert + RESET_EFFECT_EDGES;
    while (cycle < assert_cycle + RESET_EFFECT_EDGES + 1) begin
      @(negedge clk);
    end
    sources_running = 1'b1;
    monitor_active = 1'b1;
    wait_cycles(RESET_HOLD_CYCLES);
    u_axil.step();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    release_cycle = cycle;
    main_low_to = release_cycle + READY_EDGE - 1;
    axil_low_to = axil_cycle + 1;
    ready_watch_from = release_cycle;
    check_ready_edge(release_cycle, test_name);
    $display("%s: resets released before edge %0d, stream TREADY high at edge %0d", test_name, release_cycle,
             ref_ready_cycle);

    for (int index = 0; index < MAX_STEPS && !finished; index++) begin
      int op;
      int a;
      int b;
      int c;
      int d;
      int e;
      {op, a, b, c, d, e} = steps[index];
      case (op)
        OP_HEADER: begin
          if (a != MICRO_ROTATIONS || b != TUSER_BITS) begin
            bench_fail($sformatf("vectors made for %0d micro-rotations and %0d TUSER bits, sic_pkg has %0d and %0d; rerun tb/gen_vectors.py",
                                 a, b, MICRO_ROTATIONS, TUSER_BITS));
          end
        end
        OP_NOTE: begin
          $display("%s (cycle %0d)", note_text(a), cycle);
        end
        OP_WRITE: begin
          write_register(a[7:0], b, c[3:0], d[1:0], (e >> 8) & 'hFF, e & 'hFF);
        end
        OP_READ: begin
          read_register(a[7:0], b, c, d[1:0], e);
        end
        OP_RELEASE: begin
          @(negedge clk);
          release_level = a;
        end
        OP_WAIT_HALT: begin
          deadline = cycle + b;
          // A later stop at the same place stands for this one, since the script waits before it releases
          while (!((u_ref_source.blocked_barrier >= a || u_ref_source.ended)
                   && (u_rx_source.blocked_barrier >= a || u_rx_source.ended))) begin
            if (cycle > deadline) begin
              bench_fail($sformatf("sources did not reach stop %0d within %0d cycles (reference %0d, receive %0d beats accepted)",
                                   a, b, u_ref_source.accepted, u_rx_source.accepted));
            end
            @(negedge clk);
          end
        end
        OP_WAIT: begin
          wait_cycles(a);
        end
        OP_WAIT_COUNT: begin
          logic [31:0] data;
          logic [1:0] response;
          longint sample;
          deadline = cycle + c;
          forever begin
            u_axil.read(a[7:0], 0, data, response, sample);
            if (data == b) begin
              break;
            end
            if (data > b || cycle > deadline) begin
              bench_fail($sformatf("register 0x%02h reads %0d at cycle %0d, waiting for %0d", a, data, sample, b));
            end
          end
        end
        OP_WAIT_OUTPUT: begin
          deadline = cycle + b;
          while (u_monitor.position < a || u_monitor.beat != 0) begin
            if (cycle > deadline) begin
              bench_fail($sformatf("only %0d of the first %0d expected snapshots left within %0d cycles",
                                   u_monitor.received, a, b));
            end
            @(negedge clk);
          end
        end
        OP_READY_GAP: begin
          @(negedge clk);
          if (b == GAP_AFTER_FALL || b == GAP_AFTER_RISE) begin
            while (m_res_tvalid) begin
              @(negedge clk);
            end
          end
          if (b == GAP_AFTER_RISE) begin
            while (!m_res_tvalid) begin
              @(negedge clk);
            end
          end
          $display("backpressure: m_res_tready low for %0d cycles from edge %0d", a, cycle);
          m_res_tready = 1'b0;
          wait_cycles(a);
          m_res_tready = 1'b1;
        end
        OP_RESIDUAL_READY: begin
          @(negedge clk);
          m_res_tready = a[0];
        end
        OP_MAIN_RESET_ASSERT: begin
          main_reset_assert(a, b[15:0], c, d);
        end
        OP_MAIN_RESET_RELEASE: begin
          main_reset_release(a, b[15:0], c, d, e);
        end
        OP_AXIL_RESET_ASSERT: begin
          u_axil.step();
          axil_rst_n = 1'b0;
          if ((b & RESET_RESIDUAL_READY) != 0) begin
            m_res_tready = 1'b0;
          end
          axil_assert = axil_cycle;
          axil_low_from = axil_assert + RESET_EFFECT_EDGES;
          axil_low_to = NEVER;
          $display("register reset: axil_rst_n fell before edge %0d", cycle);
          if (a != 0) begin
            longint effect;
            longint effect_edge;
            // The write completes at the second axil_clk edge, where the reset takes effect
            effect_edge = cycle + 2 * RESET_EFFECT_EDGES - 1;
            u_axil.write_lost(c[7:0], d, effect);
            if (effect != effect_edge) begin
              bench_fail($sformatf("write cut off by the register reset completed at edge %0d, expected %0d", effect,
                                   effect_edge));
            end
            $display("register reset: write of 0x%08h to 0x%02h completed at edge %0d, where the reset takes effect", d,
                     c[7:0], effect);
          end
          u_axil.abort();
          repeat (RESET_EFFECT_EDGES + 1) u_axil.step();
        end
        OP_AXIL_RESET_RELEASE: begin
          axil_reset_release(a[7:0], b, c[7:0], d, e);
        end
        OP_CHECK_ACCEPTED: begin
          if (u_ref_source.accepted != a || u_rx_source.accepted != b) begin
            bench_fail($sformatf("with the enable clear, %0d reference and %0d receive beats were accepted, expected %0d and %0d",
                                 u_ref_source.accepted, u_rx_source.accepted, a, b));
          end
          repeat (c) begin
            @(negedge clk);
            if (s_ref_tready || s_rx_tready) begin
              bench_fail($sformatf("stream TREADY high at cycle %0d with both collectors full and the enable clear",
                                   cycle));
            end
          end
        end
        OP_QUIET: begin
          repeat (a) begin
            @(negedge clk);
            if (m_res_tvalid) begin
              bench_fail($sformatf("residual beat at cycle %0d while no snapshot may be admitted", cycle));
            end
          end
        end
        OP_SAME_EDGE: begin
          same_edge(a[7:0], b, c, d, e);
        end
        OP_THROUGHPUT: begin
          throughput(a, b, c);
        end
        OP_CHECK_DISCARDS: begin
          check_discards(a, b, c);
        end
        OP_END: begin
          finish_run();
          finished = 1;
        end
        default: begin
          bench_fail($sformatf("unknown script step 0x%02h at %0d", op, index));
        end
      endcase
    end
    if (!finished) begin
      bench_fail("script ran past its end");
    end
  end

endmodule
