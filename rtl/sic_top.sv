// Canceller top

module sic_top
  import sic_pkg::*;
(
  // Clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axil_clk,
  input  logic                  axil_rst_n,

  // Reference stream
  input  logic [31:0]           s_ref_tdata,
  input  logic [TUSER_BITS-1:0] s_ref_tuser,
  input  logic                  s_ref_tlast,
  input  logic                  s_ref_tvalid,
  output logic                  s_ref_tready,

  // Receive stream
  input  logic [31:0]           s_rx_tdata,
  input  logic [TUSER_BITS-1:0] s_rx_tuser,
  input  logic                  s_rx_tlast,
  input  logic                  s_rx_tvalid,
  output logic                  s_rx_tready,

  // Residual stream
  output logic [31:0]           m_res_tdata,
  output logic [TUSER_BITS-1:0] m_res_tuser,
  output logic                  m_res_tlast,
  output logic                  m_res_tvalid,
  input  logic                  m_res_tready,

  // Register interface
  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [7:0]            s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // Scan
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

endmodule
