// Reset synchronizer

module sic_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Sample the raw reset on two flops; both edges take effect on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2;

endmodule
