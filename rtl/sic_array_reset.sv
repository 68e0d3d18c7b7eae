// Array ready after the reset wave

module sic_array_reset
  import sic_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic array_ready
);

  // The wave takes one register in the feeder, one per tile and one in the
  // residual unit. Count those edges from the top's own release instead of
  // watching tile 15's reset bit, which holds its power-up value or the tail
  // of an earlier wave until the new one arrives.
  localparam int WAVE_EDGES = TILES + 2;

  logic [$clog2(WAVE_EDGES+1)-1:0] count;

  // Open the array once the wave has passed tile 15
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      array_ready <= 1'b0;
    end else if (!array_ready) begin
      count <= count + 1'b1;
      array_ready <= count == WAVE_EDGES;
    end
  end

endmodule
