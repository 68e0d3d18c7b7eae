// Residual buffer

module sic_residual_buffer
  import sic_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Residuals of one snapshot, 16 beats in a row
  input  logic                  write_valid,
  input  logic                  write_first,
  input  logic [31:0]           write_data,
  input  logic [TUSER_BITS-1:0] write_user,

  // Snapshot dropped for lack of room
  output logic                  discard,

  // Residual stream
  output logic [31:0]           m_res_tdata,
  output logic [TUSER_BITS-1:0] m_res_tuser,
  output logic                  m_res_tlast,
  output logic                  m_res_tvalid,
  input  logic                  m_res_tready
);

  localparam int DEPTH = 32;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int BEATS = PORTS;

  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   occupied;
  logic                  room;
  logic                  writing;
  logic                  write_enable;
  logic                  advance;
  logic                  load;
  logic                  port_valid;

  logic [31:0]           entry [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic [TUSER_BITS-1:0] half_user [2];

  // Admit or discard the whole snapshot at its first beat
  // Every kept snapshot fills one aligned half, so 16 free entries means
  // that the half under the write pointer has been read out.
  assign occupied = write_pointer - read_pointer;
  assign room = occupied <= (INDEX_BITS + 1)'(DEPTH - BEATS);
  assign write_enable = write_valid && (write_first ? room : writing);

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      discard <= 1'b0;
      write_pointer <= '0;
    end else begin
      discard <= write_valid && write_first && !room;
      if (write_valid && write_first) begin
        writing <= room;
      end
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (write_enable && write_first && write_pointer[INDEX_BITS-1] == 1'(h)) begin
        half_user[h] <= write_user;
      end
    end
  end

  // Drive the port
  // m_res_tready reaches only the load enable of the port register, so the
  // port stays at full rate with its other inputs and outputs on flops.
  assign advance = !port_valid || m_res_tready;
  assign load = advance && occupied != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      read_pointer <= '0;
    end else if (advance) begin
      port_valid <= occupied != '0;
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Drop TVALID in the cycle the synchronized reset rises
  assign m_res_tvalid = port_valid && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_res_tdata <= '0;
      m_res_tuser <= '0;
      m_res_tlast <= 1'b0;
    end else if (load) begin
      m_res_tdata <= entry[read_pointer[INDEX_BITS-1:0]];
      m_res_tuser <= half_user[read_pointer[INDEX_BITS-1]];
      m_res_tlast <= read_pointer[INDEX_BITS-2:0] == '1;
    end
  end

endmodule
