// Four-state reset bench of the top

`timescale 1ns/1ps

module sic_top_reset_tb;
  import sic_pkg::*;

  localparam logic [31:0] IDENTIFICATION = 32'h5349_4301;
  localparam int READY_LIMIT = 40;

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
  int                    register_reset_cycles = 4;
  int                    idle_cycles = 600;
  longint                clk_edges = 0;
  longint                axil_edges = 0;
  bit                    main_checking = 1'b0;
  bit                    register_checking = 1'b0;
  int                    samples = 0;
  int                    errors = 0;
  int                    busy_errors = 0;
  longint                main_release_edge = 0;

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
  always @(negedge clk) begin
    if (main_checking && !rst_n && (s_ref_tready === 1'b1 || s_rx_tready === 1'b1 || m_res_tvalid === 1'b1)) begin
      busy_errors++;
      if (busy_errors <= 3) begin
        $display("ERROR stream handshake high in main reset at %t", $realtime);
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
  initial begin
    void'($value$plusargs("main_reset_cycles=%d", main_reset_cycles));
    #(main_reset_cycles * 1.0);
    rst_n = 1'b1;
    main_release_edge = clk_edges;
    $display("rst_n released after %0d clk edges (%t)", main_release_edge, $realtime);
  end

  initial begin
    void'($value$plusargs("register_reset_cycles=%d", register_reset_cycles));
    #(register_reset_cycles * 2.0);
    axil_rst_n = 1'b1;
    $display("axil_rst_n released after %0d axil_clk edges (%t)", axil_edges, $realtime);
  end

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
    bit          address_taken;
    bit          response_taken;
    logic [1:0]  response;
    logic [31:0] data;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("resets asserted at 0 ns with data inputs at X, valid inputs low, ready inputs at X");

    // Wait for both stream ports to be ready again
    wait (rst_n);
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

    // Idle with the data inputs at X and the valid inputs low
    wait (axil_rst_n);
    $display("idling for %0d clk cycles", idle_cycles);
    repeat (idle_cycles) @(negedge clk);
    $display("idle done at clk edge %0d, %0d samples so far", clk_edges, samples);

    // Read the identification register
    // Each step looks at the outputs a quarter cycle after an axil_clk edge,
    // which is what the next edge samples.
    @(posedge axil_clk);
    #0.25;
    s_axil_araddr = 8'h00;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    read_done = 1'b0;
    for (int i = 0; i < 16 && !read_done; i++) begin
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      response_taken = s_axil_rvalid === 1'b1;
      response = s_axil_rresp;
      data = s_axil_rdata;
      @(posedge axil_clk);
      #0.25;
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
        $display("read address accepted at axil_clk edge %0d", axil_edges);
      end
      if (response_taken) begin
        read_done = 1'b1;
        $display("read response accepted at axil_clk edge %0d: rresp %b, rdata %h", axil_edges, response, data);
        if (response !== 2'b00 || data !== IDENTIFICATION) begin
          $display("ERROR ID read returned rresp %b and rdata %h, expected 00 and %h", response, data,
                   IDENTIFICATION);
          errors++;
        end
      end
    end
    if (!read_done) begin
      $display("ERROR no read response within 16 axil_clk edges (arready %b, rvalid %b)", s_axil_arready,
               s_axil_rvalid);
      errors++;
    end

    // Idle after the read
    s_axil_rready = 1'bx;
    repeat (100) @(negedge clk);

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
