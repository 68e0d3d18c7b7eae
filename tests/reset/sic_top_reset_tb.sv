// Four-state reset bench of the top

`timescale 1ns/1ps

module sic_top_reset_tb;
  import sic_pkg::*;

  localparam logic [31:0] IDENTIFICATION = 32'h5349_4301;
  localparam logic [7:0]  STATUS = 8'h0C;
  // SATURATION and the counters SNAPSHOTS, CHANGES, FRAMING_ERRORS and DISCARDS
  localparam logic [39:0] KNOWN_REGISTERS = {8'h3C, 8'h38, 8'h34, 8'h30, 8'h10};
  localparam int READY_LIMIT = 40;

  // Edges after the last release of rst_n, edge 1 being the first clk edge after it
  localparam int READY_EDGE = 22;
  localparam int ACCEPT_EDGE = 23;
  localparam int LAST_BUSY_ACCESS_EDGE = 23;
  localparam int POLL_EDGES = 30;

  // Clocks and resets
  logic                  clk = 1'b0;
  logic                  axil_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  axil_rst_n = 1'b0;

  // Streams
  logic [31:0]           s_ref_tdata = 'x;
  logic [TUSER_BITS-1:0] s_ref_tuser = 'x;
  logic                  s_ref_tlast = 1'bx;
  logic                  s_ref_tvalid = 1'b0;
  logic                  s_ref_tready;
  logic [31:0]           s_rx_tdata = 'x;
  logic [TUSER_BITS-1:0] s_rx_tuser = 'x;
  logic                  s_rx_tlast = 1'bx;
  logic                  s_rx_tvalid = 1'b0;
  logic                  s_rx_tready;
  logic [31:0]           m_res_tdata;
  logic [TUSER_BITS-1:0] m_res_tuser;
  logic                  m_res_tlast;
  logic                  m_res_tvalid;
  logic                  m_res_tready = 1'bx;

  // Registers
  logic [7:0]            s_axil_awaddr = 'x;
  logic                  s_axil_awvalid = 1'b0;
  logic                  s_axil_awready;
  logic [31:0]           s_axil_wdata = 'x;
  logic [3:0]            s_axil_wstrb = 'x;
  logic                  s_axil_wvalid = 1'b0;
  logic                  s_axil_wready;
  logic [1:0]            s_axil_bresp;
  logic                  s_axil_bvalid;
  logic                  s_axil_bready = 1'bx;
  logic [7:0]            s_axil_araddr = 'x;
  logic                  s_axil_arvalid = 1'b0;
  logic                  s_axil_arready;
  logic [31:0]           s_axil_rdata;
  logic [1:0]            s_axil_rresp;
  logic                  s_axil_rvalid;
  logic                  s_axil_rready = 1'bx;

  // Scan
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = 'x;
  logic [7:0]            scan_out;

  // Bench state
  int                    main_reset_cycles = 4;
  int                    main_gap_cycles = 0;
  int                    main_second_cycles = 0;
  int                    register_reset_cycles = 4;
  int                    idle_cycles = 600;
  int                    tail_cycles = 100;
  int                    poll_delay = 0;
  longint                clk_edges = 0;
  longint                axil_edges = 0;
  bit                    main_checking = 1'b0;
  bit                    register_checking = 1'b0;
  int                    samples = 0;
  int                    errors = 0;
  int                    busy_errors = 0;
  longint                main_release_edge = 0;
  bit                    main_released = 1'b0;
  bit                    offering = 1'b0;
  longint                ref_accept_edge = -1;
  longint                rx_accept_edge = -1;
  bit                    poll_done = 1'b0;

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

  // Drive both clocks from one process so that axil_clk rises with every other clk rising edge
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
  end

  // Report one output that is not 0 or 1
  // Only the first three samples of each output are printed, the rest counted.
  localparam int OUTPUTS = 13;
  string NAMES [OUTPUTS];
  int unknown_count [OUTPUTS];

  initial begin
    NAMES = '{"s_ref_tready", "s_rx_tready", "m_res_tvalid", "m_res_tlast", "m_res_tuser", "scan_out",
              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
              "s_axil_rvalid", "s_axil_rresp"};
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
    end
  end

  task automatic note(input int index, input logic [31:0] value, input bit known);
    if (!known) begin
      unknown_count[index]++;
      if (unknown_count[index] <= 3) begin
        $display("X %-15s = %b at %t, clk edge %0d, axil_clk edge %0d", NAMES[index], value, $realtime,
                 clk_edges, axil_edges);
      end
    end
  endtask

  // Sample the control outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (main_checking) begin
      samples++;
      note(0, 32'(s_ref_tready), !$isunknown(s_ref_tready));
      note(1, 32'(s_rx_tready), !$isunknown(s_rx_tready));
      note(2, 32'(m_res_tvalid), !$isunknown(m_res_tvalid));
      note(3, 32'(m_res_tlast), !$isunknown(m_res_tlast));
      note(4, 32'(m_res_tuser), !$isunknown(m_res_tuser));
      note(5, 32'(scan_out), !$isunknown(scan_out));
    end
    if (register_checking) begin
      note(6, 32'(s_axil_awready), !$isunknown(s_axil_awready));
      note(7, 32'(s_axil_wready), !$isunknown(s_axil_wready));
      note(8, 32'(s_axil_bvalid), !$isunknown(s_axil_bvalid));
      note(9, 32'(s_axil_bresp), !$isunknown(s_axil_bresp));
      note(10, 32'(s_axil_arready), !$isunknown(s_axil_arready));
      note(11, 32'(s_axil_rvalid), !$isunknown(s_axil_rvalid));
      note(12, 32'(s_axil_rresp), !$isunknown(s_axil_rresp));
    end
  end

  // Check that no port offers a handshake while its domain is held in reset
  // Both stream TREADYs stay low, and not unknown, until edge 22 after the
  // last release of rst_n, however many resets came before it.
  always @(negedge clk) begin
    if (main_checking && !rst_n && (s_ref_tready === 1'b1 || s_rx_tready === 1'b1 || m_res_tvalid === 1'b1)) begin
      busy_errors++;
      if (busy_errors <= 3) begin
        $display("ERROR stream handshake high in main reset at %t", $realtime);
      end
    end
    if (main_checking && (!main_released || clk_edges < main_release_edge + READY_EDGE)
        && (s_ref_tready !== 1'b0 || s_rx_tready !== 1'b0)) begin
      busy_errors++;
      if (busy_errors <= 3 && main_released) begin
        $display("ERROR stream TREADY %b %b after clk edge %0d, edge %0d after the last release of rst_n", s_ref_tready,
                 s_rx_tready, clk_edges, clk_edges - main_release_edge);
      end else if (busy_errors <= 3) begin
        $display("ERROR stream TREADY %b %b after clk edge %0d, before the last release of rst_n", s_ref_tready,
                 s_rx_tready, clk_edges);
      end
    end
    if (register_checking && !axil_rst_n && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1
        || s_axil_bvalid === 1'b1 || s_axil_arready === 1'b1 || s_axil_rvalid === 1'b1)) begin
      busy_errors++;
      if (busy_errors <= 3) begin
        $display("ERROR register handshake high in register reset at %t", $realtime);
      end
    end
  end

  // Start tile 15's reset bit at 1 and the one behind it at 0
  // Odd tiles start at 1 and even tiles at 0, so the end of the chain shows a
  // 1 and then a 0 ahead of the reset wave, however long the reset is. With
  // the netlists, run.sh writes the forces on each tile's reset flop, and the
  // bits are loaded at the first clk edge.
`ifdef NETLIST
  `include "reset_stale_netlist.svh"
`else
  for (genvar t = 0; t < TILES; t++) begin : g_stale
    initial begin
      if ($test$plusargs("stale_chain")) begin
        force dut.g_tile[t].u_tile.u_chain_input.reset_q = 1'(t % 2);
        #0.25;
        release dut.g_tile[t].u_tile.u_chain_input.reset_q;
      end
    end
  end
`endif

  initial begin
    if ($test$plusargs("stale_chain")) begin
      $display("tile reset bits start at 1 in odd tiles and 0 in even tiles");
    end
  end

  // Record the first beat accepted on each stream
  always @(posedge clk) begin
    if (offering && s_ref_tvalid && s_ref_tready === 1'b1 && ref_accept_edge < 0) begin
      ref_accept_edge <= clk_edges + 1;
    end
    if (offering && s_rx_tvalid && s_rx_tready === 1'b1 && rx_accept_edge < 0) begin
      rx_accept_edge <= clk_edges + 1;
    end
  end

  // Start checking each domain one edge after its reset takes effect
  // The synchronizer makes the assertion take effect at the second edge, and
  // the registered outputs load their reset values at the third.
  initial begin
    wait (clk_edges == 3);
    main_checking = 1'b1;
    $display("checking clk outputs from clk edge 3 (%t)", $realtime);
  end

  initial begin
    wait (axil_edges == 3);
    register_checking = 1'b1;
    $display("checking axil_clk outputs from axil_clk edge 3 (%t)", $realtime);
  end

  // Release the resets between edges after their minimum length
  // A second assertion follows the first release after main_gap_cycles, when that is not 0
  initial begin
    void'($value$plusargs("main_reset_cycles=%d", main_reset_cycles));
    void'($value$plusargs("main_gap_cycles=%d", main_gap_cycles));
    void'($value$plusargs("main_second_cycles=%d", main_second_cycles));
    #(main_reset_cycles * 1.0);
    rst_n = 1'b1;
    if (main_gap_cycles > 0) begin
      $display("rst_n released after %0d clk edges (%t), asserted again %0d cycles later for %0d cycles", clk_edges,
               $realtime, main_gap_cycles, main_second_cycles);
      #(main_gap_cycles * 1.0);
      rst_n = 1'b0;
      #(main_second_cycles * 1.0);
      rst_n = 1'b1;
    end
    main_release_edge = clk_edges;
    main_released = 1'b1;
    $display("rst_n released for the last time after %0d clk edges (%t)", main_release_edge, $realtime);

    // Offer a beat on both streams from the first cycle after the release
    if ($test$plusargs("offer_beats")) begin
      s_ref_tdata = '0;
      s_ref_tuser = '0;
      s_ref_tlast = 1'b0;
      s_ref_tvalid = 1'b1;
      s_rx_tdata = '0;
      s_rx_tuser = '0;
      s_rx_tlast = 1'b0;
      s_rx_tvalid = 1'b1;
      offering = 1'b1;
      $display("beats offered on both streams from the first cycle after the release");
    end
  end

  initial begin
    void'($value$plusargs("register_reset_cycles=%d", register_reset_cycles));
    #(register_reset_cycles * 2.0);
    axil_rst_n = 1'b1;
    $display("axil_rst_n released after %0d axil_clk edges (%t)", axil_edges, $realtime);
  end

  // Read STATUS back to back from the register release to edge 30 after the last main release
  // A read whose handshake completes at edge 23 or earlier after that release
  // must see bit 2 set, and one at edge 24 or later must see it clear. The
  // port takes a new read only once the last response is accepted, so one
  // handshake edge is kept. poll_delay moves the reads by axil_clk cycles.
  task automatic poll_status();
    longint      asked;
    longint      handshake;
    longint      relative;
    bit          waiting;
    bit          busy;
    bit          address_taken;
    bit          response_taken;
    bit          stopping;
    bit          busy_seen;
    bit          clear_seen;
    int          reads;
    logic [1:0]  response;
    logic [31:0] data;

    asked = 0;
    waiting = 1'b0;
    stopping = 1'b0;
    busy_seen = 1'b0;
    clear_seen = 1'b0;
    reads = 0;
    void'($value$plusargs("poll_delay=%d", poll_delay));
    repeat (poll_delay + 1) @(posedge axil_clk);
    #0.25;
    s_axil_araddr = STATUS;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (s_axil_arvalid || waiting) begin
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      response_taken = s_axil_rvalid === 1'b1;
      response = s_axil_rresp;
      data = s_axil_rdata;
      handshake = clk_edges + 2;
      @(posedge axil_clk);
      #0.25;

      // Judge a response against the edge of its handshake
      if (response_taken && !waiting) begin
        $display("ERROR read data without a read request at clk edge %0d", clk_edges);
        errors++;
        break;
      end
      if (response_taken) begin
        waiting = 1'b0;
        relative = main_released ? asked - main_release_edge : 0;
        busy = relative <= LAST_BUSY_ACCESS_EDGE;
        reads++;
        if (response !== 2'b00 || data[2] !== busy) begin
          $display("ERROR STATUS read completing at clk edge %0d (edge %0d after the last release): rresp %b, bit 2 %b, expected %b",
                   asked, relative, response, data[2], busy);
          errors++;
        end
        if (relative > 0) begin
          $display("STATUS read completing at edge %0d after the last release: bit 2 %b", relative, data[2]);
        end
        busy_seen |= relative > 0 && relative <= LAST_BUSY_ACCESS_EDGE;
        clear_seen |= relative > LAST_BUSY_ACCESS_EDGE;
      end

      // Keep the request up until the window has passed
      if (address_taken) begin
        asked = handshake;
        waiting = 1'b1;
        if (stopping) begin
          s_axil_arvalid = 1'b0;
          s_axil_araddr = 'x;
        end
      end
      stopping |= main_released && clk_edges >= main_release_edge + POLL_EDGES;
      if (main_released && clk_edges > main_release_edge + READY_LIMIT + POLL_EDGES) begin
        $display("ERROR STATUS reads still going at clk edge %0d", clk_edges);
        errors++;
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'bx;
    $display("%0d STATUS reads from %0d axil_clk cycles after the register release", reads, poll_delay);
    if (!busy_seen || !clear_seen) begin
      $display("ERROR the STATUS reads did not span edge %0d after the last release", LAST_BUSY_ACCESS_EDGE);
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("poll_status")) begin
      wait (axil_rst_n);
      poll_status();
    end
    poll_done = 1'b1;
  end

  // Read one register and report its response
  // Each step looks at the outputs a quarter cycle after an axil_clk edge,
  // which is what the next edge samples.
  task automatic read_register(input logic [7:0] address, output bit done, output logic [1:0] response,
                               output logic [31:0] data);
    bit address_taken;
    bit response_taken;

    @(posedge axil_clk);
    #0.25;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    done = 1'b0;
    for (int i = 0; i < 16 && !done; i++) begin
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      response_taken = s_axil_rvalid === 1'b1;
      response = s_axil_rresp;
      data = s_axil_rdata;
      @(posedge axil_clk);
      #0.25;
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
        $display("read address %h accepted at axil_clk edge %0d", address, axil_edges);
      end
      if (response_taken) begin
        done = 1'b1;
        $display("read response accepted at axil_clk edge %0d: rresp %b, rdata %h", axil_edges, response, data);
      end
    end
    if (!done) begin
      $display("ERROR no response to a read of %h within 16 axil_clk edges (arready %b, rvalid %b)", address,
               s_axil_arready, s_axil_rvalid);
      errors++;
    end
  endtask

  // Stop a run that hangs
  initial begin
    #100us;
    $display("RESET SIM FAIL time-out at %t", $realtime);
    $finish;
  end

  // Run the sequence
  initial begin
    bit          ready_seen;
    longint      ready_edge;
    bit          read_done;
    logic [1:0]  response;
    logic [31:0] data;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("tail_cycles=%d", tail_cycles));
    $display("resets asserted at 0 ns with data inputs at X, valid inputs low, ready inputs at X");

    // Wait for both stream ports to be ready again, at edge 22 after the last release
    wait (main_released);
    ready_seen = 1'b0;
    while (!ready_seen && clk_edges < main_release_edge + READY_LIMIT) begin
      @(negedge clk);
      ready_seen = s_ref_tready === 1'b1 && s_rx_tready === 1'b1;
    end
    ready_edge = clk_edges;
    if (ready_seen) begin
      $display("stream ports ready %0d clk edges after the release", ready_edge - main_release_edge);
    end else begin
      $display("ERROR stream ports not ready %0d clk edges after the release (s_ref_tready %b, s_rx_tready %b)",
               READY_LIMIT, s_ref_tready, s_rx_tready);
      errors++;
    end
    if (ready_seen && ready_edge - main_release_edge != READY_EDGE) begin
      $display("ERROR stream ports ready at edge %0d after the release, expected %0d", ready_edge - main_release_edge,
               READY_EDGE);
      errors++;
    end

    // Check the first beats accepted
    if (offering) begin
      while (clk_edges < main_release_edge + ACCEPT_EDGE) begin
        @(negedge clk);
      end
      $display("first beats accepted at edges %0d and %0d after the release", ref_accept_edge - main_release_edge,
               rx_accept_edge - main_release_edge);
      if (ref_accept_edge != main_release_edge + ACCEPT_EDGE || rx_accept_edge != main_release_edge + ACCEPT_EDGE) begin
        $display("ERROR first beats accepted at edges %0d and %0d after the release, expected %0d",
                 ref_accept_edge - main_release_edge, rx_accept_edge - main_release_edge, ACCEPT_EDGE);
        errors++;
      end
    end

    // Idle with the data inputs at X and the valid inputs low, unless beats are offered
    wait (axil_rst_n);
    wait (poll_done);
    $display("idling for %0d clk cycles", idle_cycles);
    repeat (idle_cycles) @(negedge clk);
    $display("idle done at clk edge %0d, %0d samples so far", clk_edges, samples);

    // Read the identification register
    read_register(8'h00, read_done, response, data);
    if (read_done && (response !== 2'b00 || data !== IDENTIFICATION)) begin
      $display("ERROR ID read returned rresp %b and rdata %h, expected 00 and %h", response, data,
               IDENTIFICATION);
      errors++;
    end

    // Read the sticky saturation bits and the counters
    // Their values depend on the beats offered, so only the response and
    // known data are checked.
    for (int i = 0; i < 5; i++) begin
      read_register(KNOWN_REGISTERS[8*i +: 8], read_done, response, data);
      if (read_done && (response !== 2'b00 || $isunknown(data))) begin
        $display("ERROR read of %h returned rresp %b and rdata %h, expected 00 and known data",
                 KNOWN_REGISTERS[8*i +: 8], response, data);
        errors++;
      end
    end

    // Idle after the reads
    s_axil_rready = 1'bx;
    repeat (tail_cycles) @(negedge clk);

    // Report
    // The data outputs are shown and not judged.
    $display("data outputs at the end: m_res_tdata %h, s_axil_rdata %h", m_res_tdata, s_axil_rdata);
    if (busy_errors != 0) begin
      $display("ERROR %0d samples with a handshake high in reset", busy_errors);
      errors++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("ERROR %s was not 0 or 1 in %0d samples", NAMES[i], unknown_count[i]);
        errors++;
      end
    end
    $display("%0d clk samples of the outputs, last at clk edge %0d", samples, clk_edges);
    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
