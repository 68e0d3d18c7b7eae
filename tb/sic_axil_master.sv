// Register bus master

module sic_axil_master
  import sic_bench_pkg::*;
(
  input  logic        clk,
  input  logic        axil_clk,
  input  longint      cycle,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_EDGES = 2000;

  // Bus state at the last axil_clk edge
  logic aw_fire = 1'b0;
  logic w_fire = 1'b0;
  logic b_fire = 1'b0;
  logic ar_fire = 1'b0;
  logic r_fire = 1'b0;
  logic b_valid_seen = 1'b0;
  logic r_valid_seen = 1'b0;
  logic [1:0] b_resp_seen = '0;
  logic [1:0] r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;
  longint edge_cycle = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge axil_clk) begin
    aw_fire <= awvalid && awready;
    w_fire <= wvalid && wready;
    b_fire <= bvalid && bready;
    ar_fire <= arvalid && arready;
    r_fire <= rvalid && rready;
    b_valid_seen <= bvalid;
    r_valid_seen <= rvalid;
    b_resp_seen <= bresp;
    r_resp_seen <= rresp;
    r_data_seen <= rdata;
    edge_cycle <= cycle;
  end

  // Drive in the middle of the high phase of axil_clk, away from both clocks' rising edges
  task automatic step();
    do begin
      @(negedge clk);
    end while (!axil_clk);
  endtask

  task automatic abort();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // One write; effect_cycle is the clk cycle of the edge that completes the later handshake
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int w_delay, input int b_delay,
                       output logic [1:0] response, output longint effect_cycle);
    step();
    write_now(address, data, strobe, w_delay, b_delay, response, effect_cycle);
  endtask

  // A write whose valids rise at once, in any phase of axil_clk
  task automatic write_now(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int w_delay, input int b_delay,
                           output logic [1:0] response, output longint effect_cycle);
    bit aw_done;
    bit w_done;
    longint aw_cycle;
    longint w_cycle;
    int waited;
    logic [1:0] held_resp;
    bit held;

    aw_done = 0;
    w_done = 0;
    aw_cycle = 0;
    w_cycle = 0;
    awaddr = address;
    awvalid = 1'b1;
    if (w_delay == 0) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end

    // Address and data
    waited = 0;
    while (!(aw_done && w_done)) begin
      step();
      waited++;
      if (b_valid_seen) begin
        bench_fail($sformatf("write response to 0x%02h before its AW and W handshakes (cycle %0d)", address, cycle));
      end
      if (awvalid && aw_fire) begin
        aw_done = 1;
        aw_cycle = edge_cycle;
        awvalid = 1'b0;
      end
      if (wvalid && w_fire) begin
        w_done = 1;
        w_cycle = edge_cycle;
        wvalid = 1'b0;
      end
      if (!w_done && !wvalid && waited >= w_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (waited > TIMEOUT_EDGES) begin
        bench_fail($sformatf("write to 0x%02h not accepted within %0d axil_clk cycles", address, TIMEOUT_EDGES));
      end
    end
    effect_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;

    // Response, held until accepted
    bready = (b_delay == 0);
    waited = 0;
    held = 0;
    held_resp = '0;
    forever begin
      step();
      waited++;
      if (bready && b_fire) begin
        break;
      end
      if (held && (!b_valid_seen || b_resp_seen != held_resp)) begin
        bench_fail($sformatf("write response to 0x%02h changed before it was accepted (cycle %0d)", address, cycle));
      end
      if (b_valid_seen && !held) begin
        held = 1;
        held_resp = b_resp_seen;
      end
      if (waited >= b_delay) begin
        bready = 1'b1;
      end
      if (waited > TIMEOUT_EDGES) begin
        bench_fail($sformatf("no write response from 0x%02h within %0d axil_clk cycles", address, TIMEOUT_EDGES));
      end
    end
    response = b_resp_seen;
    bready = 1'b0;
    if (b_delay == 0 && edge_cycle > effect_cycle + 2 * RESPONSE_EDGES) begin
      bench_fail($sformatf("write response to 0x%02h came %0d clk cycles after the write edge", address,
                           edge_cycle - effect_cycle));
    end
  endtask

  // One read; sample_cycle is the clk cycle of the AR handshake edge
  task automatic read(input logic [7:0] address, input int r_delay,
                      output logic [31:0] data, output logic [1:0] response, output longint sample_cycle);
    step();
    read_now(address, r_delay, data, response, sample_cycle);
  endtask

  // A read whose valid rises at once, in any phase of axil_clk
  task automatic read_now(input logic [7:0] address, input int r_delay,
                          output logic [31:0] data, output logic [1:0] response, output longint sample_cycle);
    int waited;
    bit held;
    logic [33:0] held_value;

    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    forever begin
      step();
      waited++;
      if (r_valid_seen) begin
        bench_fail($sformatf("read data for 0x%02h before its AR handshake (cycle %0d)", address, cycle));
      end
      if (ar_fire) begin
        break;
      end
      if (waited > TIMEOUT_EDGES) begin
        bench_fail($sformatf("read of 0x%02h not accepted within %0d axil_clk cycles", address, TIMEOUT_EDGES));
      end
    end
    sample_cycle = edge_cycle;
    arvalid = 1'b0;

    // Data, held until accepted
    rready = (r_delay == 0);
    waited = 0;
    held = 0;
    held_value = '0;
    forever begin
      step();
      waited++;
      if (rready && r_fire) begin
        break;
      end
      if (held && (!r_valid_seen || {r_resp_seen, r_data_seen} != held_value)) begin
        bench_fail($sformatf("read data of 0x%02h changed before it was accepted (cycle %0d)", address, cycle));
      end
      if (r_valid_seen && !held) begin
        held = 1;
        held_value = {r_resp_seen, r_data_seen};
      end
      if (waited >= r_delay) begin
        rready = 1'b1;
      end
      if (waited > TIMEOUT_EDGES) begin
        bench_fail($sformatf("no read data from 0x%02h within %0d axil_clk cycles", address, TIMEOUT_EDGES));
      end
    end
    data = r_data_seen;
    response = r_resp_seen;
    rready = 1'b0;
    if (r_delay == 0 && edge_cycle > sample_cycle + 2 * RESPONSE_EDGES) begin
      bench_fail($sformatf("read data of 0x%02h came %0d clk cycles after the AR edge", address,
                           edge_cycle - sample_cycle));
    end
  endtask

  // Address and data of a write that a register reset will cut off; its response is never awaited
  task automatic write_lost(input logic [7:0] address, input logic [31:0] data, output longint effect_cycle);
    bit aw_done;
    bit w_done;
    int waited;

    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b0;
    aw_done = 0;
    w_done = 0;
    effect_cycle = -1;
    waited = 0;
    while (!(aw_done && w_done)) begin
      step();
      waited++;
      if (awvalid && aw_fire) begin
        aw_done = 1;
        awvalid = 1'b0;
        effect_cycle = edge_cycle;
      end
      if (wvalid && w_fire) begin
        w_done = 1;
        wvalid = 1'b0;
      end
      if (waited > TIMEOUT_EDGES) begin
        bench_fail($sformatf("write to 0x%02h not accepted within %0d axil_clk cycles", address, TIMEOUT_EDGES));
      end
    end
  endtask

endmodule
