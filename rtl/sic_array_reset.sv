// Reset wave through the array

module sic_array_reset (
  input  logic clk,
  input  logic reset,
  input  logic chain_reset_returned,
  output logic array_ready
);

  logic returned;

  // Wait for the wave to come back from tile 15 and end
  // A short reset is still travelling when the top leaves reset, so the wave
  // must be seen high at the end of the chain before its fall counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 1'b0;
      array_ready <= 1'b0;
    end else if (!array_ready) begin
      if (chain_reset_returned) begin
        returned <= 1'b1;
      end else if (returned) begin
        array_ready <= 1'b1;
      end
    end
  end

endmodule
