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

  // Resets
  logic                         main_reset_n;
  logic                         main_reset;
  logic                         register_reset_n;
  logic                         register_reset;
  logic                         array_ready;

  // Collectors and pairing
  logic                         reference_head_valid;
  logic [TUSER_BITS-1:0]        reference_head_user;
  logic                         reference_head_slot;
  logic                         reference_drop;
  logic                         reference_error;
  logic                         receive_head_valid;
  logic [TUSER_BITS-1:0]        receive_head_user;
  logic                         receive_head_slot;
  logic                         receive_drop;
  logic                         receive_error;
  logic                         pair_error;
  logic                         head_valid;
  logic                         admit_next;
  logic                         admit;

  // Feeder
  logic [2:0]                   head_shift;
  logic                         reference_read_slot;
  logic                         receive_read_slot;
  logic [3:0]                   read_index;
  logic                         reference_release;
  logic                         receive_release;
  logic [31:0]                  reference_data;
  logic [31:0]                  receive_data;

  // Admitted snapshot queue
  logic                         queue_full;
  logic                         queue_pop;
  logic [SEQUENCE_BITS-1:0]     queue_frame;
  logic [2:0]                   queue_shift;

  // Registers
  logic                         enable;
  logic [SUBBANDS-1:0][3:0]     exponents;
  logic [SUBBANDS-1:0][2:0]     shifts;
  logic                         clear_request;
  logic [SUBBANDS-1:0]          clear_mask;
  logic                         change_event;

  // Residuals
  logic                         residual_valid;
  logic                         residual_first;
  logic [31:0]                  residual_data;
  logic [TUSER_BITS-1:0]        residual_user;
  logic                         saturation_event;
  logic [3:0]                   saturation_subband;
  logic                         discard;

  // Chain, ring and scan between the tiles; index i is the input of tile i
  logic                         chain_reset      [TILES+1];
  logic                         chain_valid      [TILES+1];
  logic                         chain_first      [TILES+1];
  logic [1:0]                   chain_kind       [TILES+1];
  logic [3:0]                   chain_subband    [TILES+1];
  logic                         chain_update     [TILES+1];
  logic [3:0]                   chain_exponent   [TILES+1];
  logic                         chain_saturated  [TILES+1];
  logic [2*WORD_BITS-1:0]       chain_data       [TILES+1];
  logic                         ring_valid       [TILES+1];
  logic [3:0]                   ring_tile        [TILES+1];
  logic [2:0]                   ring_word        [TILES+1];
  logic [STATE_WORD_BITS-1:0]   ring_data        [TILES+1];
  logic                         scan_enable      [TILES+1];
  logic [7:0]                   scan_chain       [TILES+1];

  // Synchronize the resets
  sic_reset_sync u_main_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (main_reset_n)
  );

  sic_reset_sync u_register_reset (
    .clk         (axil_clk),
    .reset_n_in  (axil_rst_n),
    .reset_n_out (register_reset_n)
  );

  assign main_reset = !main_reset_n;
  assign register_reset = !register_reset_n;

  sic_array_reset u_array_reset (
    .clk                  (clk),
    .reset                (main_reset),
    .array_ready          (array_ready)
  );

  // Collect the reference and receive frames
  sic_stream_collector u_reference (
    .clk          (clk),
    .reset        (main_reset),
    .array_ready  (array_ready),
    .scan_en      (scan_en),
    .s_tdata      (s_ref_tdata),
    .s_tuser      (s_ref_tuser),
    .s_tlast      (s_ref_tlast),
    .s_tvalid     (s_ref_tvalid),
    .s_tready     (s_ref_tready),
    .frame_error  (reference_error),
    .head_valid   (reference_head_valid),
    .head_user    (reference_head_user),
    .head_slot    (reference_head_slot),
    .head_drop    (reference_drop),
    .head_admit   (admit),
    .read_slot    (reference_read_slot),
    .read_index   (read_index),
    .read_release (reference_release),
    .read_data    (reference_data)
  );

  sic_stream_collector u_receive (
    .clk          (clk),
    .reset        (main_reset),
    .array_ready  (array_ready),
    .scan_en      (scan_en),
    .s_tdata      (s_rx_tdata),
    .s_tuser      (s_rx_tuser),
    .s_tlast      (s_rx_tlast),
    .s_tvalid     (s_rx_tvalid),
    .s_tready     (s_rx_tready),
    .frame_error  (receive_error),
    .head_valid   (receive_head_valid),
    .head_user    (receive_head_user),
    .head_slot    (receive_head_slot),
    .head_drop    (receive_drop),
    .head_admit   (admit),
    .read_slot    (receive_read_slot),
    .read_index   (read_index),
    .read_release (receive_release),
    .read_data    (receive_data)
  );

  // Pair the frames and offer the head
  sic_snapshot_pairing u_pairing (
    .clk             (clk),
    .reset           (main_reset),
    .enable          (enable),
    .queue_ready     (!queue_full),
    .reference_valid (reference_head_valid),
    .reference_user  (reference_head_user),
    .reference_drop  (reference_drop),
    .receive_valid   (receive_head_valid),
    .receive_user    (receive_head_user),
    .receive_drop    (receive_drop),
    .head_valid      (head_valid),
    .admit           (admit),
    .pair_error      (pair_error)
  );

  // Sequence admissions and state swaps
  sic_swap_sequencer u_sequencer (
    .clk            (clk),
    .reset          (main_reset),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_subband   (reference_head_user[3:0]),
    .admit_next     (admit_next),
    .admit          (admit),
    .clear_request  (clear_request),
    .clear_mask     (clear_mask),
    .change_event   (change_event),
    .ring_out_valid (ring_valid[0]),
    .ring_out_tile  (ring_tile[0]),
    .ring_out_word  (ring_word[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (ring_valid[TILES]),
    .ring_in_tile   (ring_tile[TILES]),
    .ring_in_word   (ring_word[TILES]),
    .ring_in_data   (ring_data[TILES])
  );

  // Send admitted snapshots into tile 0
  sic_chain_feeder u_feeder (
    .clk                 (clk),
    .reset               (main_reset),
    .admit_next          (admit_next),
    .admit               (admit),
    .head_subband        (reference_head_user[3:0]),
    .head_update         (reference_head_user[4]),
    .reference_slot      (reference_head_slot),
    .receive_slot        (receive_head_slot),
    .exponents           (exponents),
    .shifts              (shifts),
    .head_shift          (head_shift),
    .reference_read_slot (reference_read_slot),
    .receive_read_slot   (receive_read_slot),
    .read_index          (read_index),
    .reference_release   (reference_release),
    .receive_release     (receive_release),
    .reference_data      (reference_data),
    .receive_data        (receive_data),
    .chain_reset         (chain_reset[0]),
    .chain_valid         (chain_valid[0]),
    .chain_first         (chain_first[0]),
    .chain_kind          (chain_kind[0]),
    .chain_subband       (chain_subband[0]),
    .chain_update        (chain_update[0]),
    .chain_exponent      (chain_exponent[0]),
    .chain_saturated     (chain_saturated[0]),
    .chain_data          (chain_data[0])
  );

  sic_snapshot_queue u_queue (
    .clk        (clk),
    .reset      (main_reset),
    .scan_en    (scan_en),
    .push       (admit),
    .push_frame (reference_head_user[TUSER_BITS-1:5]),
    .push_shift (head_shift),
    .full       (queue_full),
    .pop        (queue_pop),
    .pop_frame  (queue_frame),
    .pop_shift  (queue_shift)
  );

  // Array
  assign scan_enable[0] = scan_en;
  assign scan_chain[0] = scan_in;

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    sic_tile u_tile (
      .clk                 (clk),
      .tile_id             (4'(i)),
      .chain_in_reset      (chain_reset[i]),
      .chain_in_valid      (chain_valid[i]),
      .chain_in_first      (chain_first[i]),
      .chain_in_kind       (chain_kind[i]),
      .chain_in_subband    (chain_subband[i]),
      .chain_in_update     (chain_update[i]),
      .chain_in_exponent   (chain_exponent[i]),
      .chain_in_saturated  (chain_saturated[i]),
      .chain_in_data       (chain_data[i]),
      .chain_out_reset     (chain_reset[i+1]),
      .chain_out_valid     (chain_valid[i+1]),
      .chain_out_first     (chain_first[i+1]),
      .chain_out_kind      (chain_kind[i+1]),
      .chain_out_subband   (chain_subband[i+1]),
      .chain_out_update    (chain_update[i+1]),
      .chain_out_exponent  (chain_exponent[i+1]),
      .chain_out_saturated (chain_saturated[i+1]),
      .chain_out_data      (chain_data[i+1]),
      .ring_in_valid       (ring_valid[i]),
      .ring_in_tile        (ring_tile[i]),
      .ring_in_word        (ring_word[i]),
      .ring_in_data        (ring_data[i]),
      .ring_out_valid      (ring_valid[i+1]),
      .ring_out_tile       (ring_tile[i+1]),
      .ring_out_word       (ring_word[i+1]),
      .ring_out_data       (ring_data[i+1]),
      .scan_en_in          (scan_enable[i]),
      .scan_in             (scan_chain[i]),
      .scan_en_out         (scan_enable[i+1]),
      .scan_out            (scan_chain[i+1])
    );
  end

  assign scan_out = scan_chain[TILES];

  // Form the residuals
  sic_residual_unit u_residual (
    .clk                  (clk),
    .reset                (main_reset),
    .array_ready          (array_ready),
    .scan_en              (scan_en),
    .chain_valid          (chain_valid[TILES]),
    .chain_first          (chain_first[TILES]),
    .chain_kind           (chain_kind[TILES]),
    .chain_subband        (chain_subband[TILES]),
    .chain_update         (chain_update[TILES]),
    .chain_saturated      (chain_saturated[TILES]),
    .chain_data           (chain_data[TILES]),
    .queue_pop            (queue_pop),
    .queue_frame          (queue_frame),
    .queue_shift          (queue_shift),
    .residual_valid       (residual_valid),
    .residual_first       (residual_first),
    .residual_data        (residual_data),
    .residual_user        (residual_user),
    .saturation_event     (saturation_event),
    .saturation_subband   (saturation_subband)
  );

  sic_residual_buffer u_buffer (
    .clk          (clk),
    .reset        (main_reset),
    .scan_en      (scan_en),
    .write_valid  (residual_valid),
    .write_first  (residual_first),
    .write_data   (residual_data),
    .write_user   (residual_user),
    .discard      (discard),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready)
  );

  // Registers
  sic_registers u_registers (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .register_reset     (register_reset),
    .main_reset         (main_reset),
    .main_in_reset      (main_reset || !array_ready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .enable             (enable),
    .exponents          (exponents),
    .shifts             (shifts),
    .clear_request      (clear_request),
    .clear_mask         (clear_mask),
    .admitted           (admit),
    .changed            (change_event),
    .framing_errors     (2'(reference_error) + 2'(receive_error) + 2'(pair_error)),
    .discarded          (discard),
    .saturation_event   (saturation_event),
    .saturation_subband (saturation_subband)
  );

endmodule
