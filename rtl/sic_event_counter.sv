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
  logic [3:0] sampled;
  logic [3:0] taken;
  logic [3:0] increment;

  // Tally events on clk
  // The tally wraps; the register domain adds the difference since its last
  // sample, so no event between two axil_clk edges is lost or counted twice.
  // The register-domain reset clears both sides on the same edges.
  always_ff @(posedge clk) begin
    if (register_reset) begin
      tally <= 4'd0;
    end else begin
      tally <= tally + {2'd0, events};
    end
  end

  // Accumulate on axil_clk
  assign increment = sampled - taken;

  always_ff @(posedge axil_clk) begin
    if (register_reset) begin
      sampled <= 4'd0;
      taken <= 4'd0;
      count <= 32'd0;
      counted <= 1'b0;
    end else begin
      sampled <= tally;
      taken <= sampled;
      count <= count + {28'd0, increment};
      counted <= increment != 4'd0;
    end
  end

endmodule
