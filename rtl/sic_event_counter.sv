// Event counter across the clock domains

module sic_event_counter (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        register_reset,

  // Events in one clk cycle
  input  logic [1:0]  events,

  // Register domain
  output logic [31:0] count,
  output logic        counted
);

  logic [3:0] tally;
  logic [3:0] taken;
  logic [3:0] increment;

  // Tally events on clk
  // The tally wraps; at each axil_clk edge the register domain adds what it
  // gained over the last two clk cycles, so no event is lost or counted
  // twice. The register-domain reset clears both sides on the same edges.
  always_ff @(posedge clk) begin
    if (register_reset) begin
      tally <= 4'd0;
    end else begin
      tally <= tally + {2'd0, events};
    end
  end

  // Accumulate on axil_clk
  assign increment = tally - taken;
  assign counted = increment != 4'd0;

  always_ff @(posedge axil_clk) begin
    if (register_reset) begin
      taken <= 4'd0;
      count <= 32'd0;
    end else begin
      taken <= tally;
      count <= count + {28'd0, increment};
    end
  end

endmodule
