// Stored entry read register, forgetting scale and gain correction

module sic_entry_scaling
  import sic_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Read of the diagonal or of a later beat
  input  logic                        read_valid,
  input  logic                        read_diagonal,
  input  logic                        read_update,
  input  logic [2*ENTRY_BITS-1:0]     read_data,

  // Snapshot context from the chain input register
  input  logic [3:0]                  context_subband,
  input  logic [3:0]                  context_exponent,
  output logic [3:0]                  subband,
  output logic [3:0]                  exponent,

  // First members of the Givens pairs, SCALING_DEPTH cycles after the read
  output logic signed [INNER_BITS-1:0] scaled_real,
  output logic signed [INNER_BITS-1:0] scaled_imag
);

  logic [SCALING_DEPTH:0]        valid;
  logic [SCALING_DEPTH:0]        update;
  logic [SCALING_DEPTH:0]        stage_clk;
  logic signed [ENTRY_BITS-1:0]  entry_real_q;
  logic signed [ENTRY_BITS-1:0]  entry_imag_q;
  logic signed [INNER_BITS-1:0]  forgotten_real;
  logic signed [INNER_BITS-1:0]  forgotten_imag;
  logic [3:0]                    subband_q;
  logic [3:0]                    exponent_q;

  assign valid[0] = read_valid;
  assign update[0] = read_update;
  assign stage_clk[0] = clk;

  // Pipeline the valids and modes
  for (genvar k = 1; k <= SCALING_DEPTH; k++) begin : g_stage
    logic valid_q;
    logic update_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[k-1];
      end
    end

    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      update_q <= update[k-1];
    end

    assign valid[k] = valid_q;
    assign update[k] = update_q;
  end

  // Load the snapshot context with the diagonal's read
  always_ff @(posedge clk) begin
    if (read_diagonal) begin
      subband_q <= context_subband;
      exponent_q <= context_exponent;
    end
  end

  // Register the read entry
  always_ff @(posedge stage_clk[1]) begin
    entry_real_q <= read_data[ENTRY_BITS-1:0];
    entry_imag_q <= read_data[2*ENTRY_BITS-1:ENTRY_BITS];
  end

  // Scale by the forgetting factor
  sic_forgetting_scale u_scale (
    .clk_first  (stage_clk[2]),
    .clk_second (stage_clk[3]),
    .bypass     (!update[1]),
    .exponent   (exponent_q),
    .real_in    (entry_real_q),
    .imag_in    (entry_imag_q),
    .real_out   (forgotten_real),
    .imag_out   (forgotten_imag)
  );

  sic_gain_correction u_gain (
    .clk_first  (stage_clk[4]),
    .clk_second (stage_clk[5]),
    .bypass     (!update[3]),
    .real_in    (forgotten_real),
    .imag_in    (forgotten_imag),
    .real_out   (scaled_real),
    .imag_out   (scaled_imag)
  );

  assign subband = subband_q;
  assign exponent = exponent_q;

endmodule
