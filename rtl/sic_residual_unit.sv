// Residual unit

module sic_residual_unit
  import sic_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         array_ready,
  input  logic                         scan_en,

  // Chain from tile 15
  input  logic                         chain_valid,
  input  logic                         chain_first,
  input  logic [1:0]                   chain_kind,
  input  logic [3:0]                   chain_subband,
  input  logic                         chain_update,
  input  logic                         chain_saturated,
  input  logic [2*WORD_BITS-1:0]       chain_data,

  // Admitted snapshot queue
  output logic                         queue_pop,
  input  logic [SEQUENCE_BITS-1:0]     queue_frame,
  input  logic [2:0]                   queue_shift,

  // Residuals
  output logic                         residual_valid,
  output logic                         residual_first,
  output logic [31:0]                  residual_data,
  output logic [TUSER_BITS-1:0]        residual_user,

  // Snapshot saturation
  output logic                         saturation_event,
  output logic [3:0]                   saturation_subband
);

  localparam int PRODUCT_BITS = 2 * WORD_BITS;
  localparam int HALF_BITS = WORD_BITS / 2;
  localparam int SLICE_BITS = WORD_BITS / 4;
  localparam int SLICES = 4;
  localparam int SLICE_PRODUCT_BITS = WORD_BITS + SLICE_BITS + 1;
  localparam int PAIR_BITS = WORD_BITS + 2 * SLICE_BITS + 1;

  // The rounding offset 2^(12+G) for G up to 7
  localparam int OFFSET_BITS = 20;

  // Chain input register
  logic                         in_valid;
  logic                         in_first;
  logic [1:0]                   in_kind;
  logic [3:0]                   in_subband;
  logic                         in_update;
  logic                         in_saturated;
  logic [2*WORD_BITS-1:0]       in_data;

  logic                         take_d;
  logic                         take_g;
  logic [3:0]                   write_index;
  logic [3:0]                   next_index;

  logic [2*WORD_BITS-1:0]       a_entry [PORTS];
  logic [PORTS-1:0]             a_clk;

  // Snapshot held from its g beat
  logic                         run;
  logic [3:0]                   port;
  logic signed [WORD_BITS-1:0]  g_for_i;
  logic signed [WORD_BITS-1:0]  g_for_q;
  logic                         g_nonzero;
  logic                         g_saturated;
  logic [2:0]                   shift;
  logic [TUSER_BITS-1:0]        user;

  // Select stage
  logic                         select_valid;
  logic                         select_first;
  logic                         select_last;
  logic signed [WORD_BITS-1:0]  select_i;
  logic signed [WORD_BITS-1:0]  select_q;

  // Multiply stages
  logic                         partial_valid;
  logic                         partial_first;
  logic                         partial_last;
  logic signed [HALF_BITS+SLICE_BITS+1:0] low_product_i [SLICES];
  logic signed [HALF_BITS+SLICE_BITS+1:0] low_product_q [SLICES];
  logic signed [HALF_BITS+SLICE_BITS:0] high_product_i [SLICES];
  logic signed [HALF_BITS+SLICE_BITS:0] high_product_q [SLICES];
  logic                         partial_negative_i;
  logic                         partial_negative_q;

  logic                         slice_valid;
  logic                         slice_first;
  logic                         slice_last;
  logic signed [SLICE_PRODUCT_BITS-1:0] slice_i [SLICES];
  logic signed [SLICE_PRODUCT_BITS-1:0] slice_q [SLICES];
  logic [OFFSET_BITS-1:0]       offset_i;
  logic [OFFSET_BITS-1:0]       offset_q;

  logic                         pair_valid;
  logic                         pair_first;
  logic                         pair_last;
  logic signed [PAIR_BITS-1:0] low_i;
  logic signed [PAIR_BITS-1:0] low_q;
  logic signed [PAIR_BITS-1:0] high_i;
  logic signed [PAIR_BITS-1:0] high_q;

  logic                         sum_valid;
  logic                         sum_first;
  logic                         sum_last;
  logic signed [PRODUCT_BITS-1:0] sum_i;
  logic signed [PRODUCT_BITS-1:0] sum_q;
  logic [OFFSET_BITS-1:0]       half;
  logic [OFFSET_BITS-1:0]       half_less;

  // Rounding stage
  logic [SAMPLE_BITS-1:0]       rounded_i;
  logic [SAMPLE_BITS-1:0]       rounded_q;
  logic                         clamped_i;
  logic                         clamped_q;
  logic                         any_clamped;

  // Capture the chain
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= chain_first;
    in_kind <= chain_kind;
    in_subband <= chain_subband;
    in_update <= chain_update;
    in_saturated <= chain_saturated;
    in_data <= chain_data;
  end

  // Beats from before the reset wave are still leaving the array; array_ready
  // keeps them out
  assign take_d = in_valid && array_ready && in_kind == KIND_D;
  assign take_g = in_valid && array_ready && in_kind == KIND_G;

  // Store d'_0 .. d'_15
  assign write_index = in_first ? 4'd0 : next_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 4'd0;
    end else if (take_d) begin
      next_index <= write_index + 4'd1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_d && write_index == 4'(p)),
      .test_enable (scan_en),
      .gated_clk   (a_clk[p])
    );

    logic [2*WORD_BITS-1:0] stored;

    always_ff @(posedge a_clk[p]) begin
      stored <= in_data;
    end

    assign a_entry[p] = stored;
  end

  // Latch the cosine product and the queued frame
  // Snapshots leave tile 15 at least 32 cycles apart, so the held fields and
  // the stored values last until the last port has been selected.
  assign queue_pop = take_g;

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      port <= 4'd0;
    end else if (take_g) begin
      run <= 1'b1;
      port <= 4'd0;
    end else if (run) begin
      run <= port != 4'(PORTS - 1);
      port <= port + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_g) begin
      g_nonzero <= in_data[WORD_BITS-1:0] != '0;
      g_saturated <= in_saturated;
      shift <= queue_shift;
      half <= OFFSET_BITS'(1) << (12 + queue_shift);
      half_less <= (OFFSET_BITS'(1) << (12 + queue_shift)) - OFFSET_BITS'(1);
      user <= {queue_frame, in_update, in_subband};
    end
  end

  // Hold one copy of g for each multiplier
  // Each bit of g feeds a row of partial products in both multipliers. Two copies, loaded in the same
  // cycle, halve that fanout, and keep stops synthesis from merging the equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (take_g) begin
      g_for_i <= in_data[WORD_BITS-1:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (take_g) begin
      g_for_q <= in_data[WORD_BITS-1:0];
    end
  end

  // Select a_p
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= run;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      select_first <= port == 4'd0;
      select_last <= port == 4'(PORTS - 1);
      select_i <= a_entry[port][WORD_BITS-1:0];
      select_q <= a_entry[port][2*WORD_BITS-1:WORD_BITS];
    end
  end

  // Multiply each half of a_p by four 5-bit slices of g
  // g is unsigned in its lower slices and signed in the top one, and so is a_p in its halves. Splitting
  // a_p keeps each product to 10 x 6 bits, which a cycle holds at SS with the fanout of g.
  function automatic logic signed [SLICE_BITS:0] g_slice(
    input logic signed [WORD_BITS-1:0] g,
    input int                          k
  );
    if (k == SLICES - 1) begin
      return {g[WORD_BITS-1], g[WORD_BITS-1-:SLICE_BITS]};
    end else begin
      return {1'b0, g[SLICE_BITS*k+:SLICE_BITS]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      partial_first <= select_first;
      partial_last <= select_last;
      for (int k = 0; k < SLICES; k++) begin
        low_product_i[k] <= $signed({1'b0, select_i[HALF_BITS-1:0]}) * g_slice(g_for_i, k);
        low_product_q[k] <= $signed({1'b0, select_q[HALF_BITS-1:0]}) * g_slice(g_for_q, k);
        high_product_i[k] <= $signed(select_i[WORD_BITS-1:HALF_BITS]) * g_slice(g_for_i, k);
        high_product_q[k] <= $signed(select_q[WORD_BITS-1:HALF_BITS]) * g_slice(g_for_q, k);
      end
      partial_negative_i <= select_i != '0 && g_nonzero && (select_i[WORD_BITS-1] != g_for_i[WORD_BITS-1]);
      partial_negative_q <= select_q != '0 && g_nonzero && (select_q[WORD_BITS-1] != g_for_q[WORD_BITS-1]);
    end
  end

  // Join the halves of each slice product and choose the rounding offset
  // The offset is 2^(12+G) for a non-negative product and one less for a
  // negative one, which rounds half away from zero after the shift.
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      slice_first <= partial_first;
      slice_last <= partial_last;
      for (int k = 0; k < SLICES; k++) begin
        slice_i[k] <= (SLICE_PRODUCT_BITS'(high_product_i[k]) <<< HALF_BITS) + SLICE_PRODUCT_BITS'(low_product_i[k]);
        slice_q[k] <= (SLICE_PRODUCT_BITS'(high_product_q[k]) <<< HALF_BITS) + SLICE_PRODUCT_BITS'(low_product_q[k]);
      end
      offset_i <= partial_negative_i ? half_less : half;
      offset_q <= partial_negative_q ? half_less : half;
    end
  end

  // Add the slices in pairs, the offset with the low pair
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      pair_first <= slice_first;
      pair_last <= slice_last;
      low_i <= PAIR_BITS'(slice_i[0]) + (PAIR_BITS'(slice_i[1]) <<< SLICE_BITS) + PAIR_BITS'(offset_i);
      low_q <= PAIR_BITS'(slice_q[0]) + (PAIR_BITS'(slice_q[1]) <<< SLICE_BITS) + PAIR_BITS'(offset_q);
      high_i <= PAIR_BITS'(slice_i[2]) + (PAIR_BITS'(slice_i[3]) <<< SLICE_BITS);
      high_q <= PAIR_BITS'(slice_q[2]) + (PAIR_BITS'(slice_q[3]) <<< SLICE_BITS);
    end
  end

  // Add the halves
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_first <= pair_first;
      sum_last <= pair_last;
      sum_i <= (PRODUCT_BITS'(high_i) <<< (2 * SLICE_BITS)) + PRODUCT_BITS'(low_i);
      sum_q <= (PRODUCT_BITS'(high_q) <<< (2 * SLICE_BITS)) + PRODUCT_BITS'(low_q);
    end
  end

  // Shift by 13 + G and saturate
  function automatic logic [SAMPLE_BITS:0] shift_saturate(
    input logic signed [PRODUCT_BITS-1:0] value,
    input logic [2:0]                     gain
  );
    logic signed [PRODUCT_BITS-1:0] shifted;
    shifted = value >>> (13 + gain);
    if (shifted > PRODUCT_BITS'(32767)) begin
      return {1'b1, 16'h7fff};
    end else if (shifted < -PRODUCT_BITS'(32768)) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, shifted[SAMPLE_BITS-1:0]};
    end
  endfunction

  assign {clamped_i, rounded_i} = shift_saturate(sum_i, shift);
  assign {clamped_q, rounded_q} = shift_saturate(sum_q, shift);

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      residual_first <= sum_first;
      residual_data <= {rounded_q, rounded_i};
      residual_user <= user;
    end
  end

  // Report the snapshot's saturation after its last port
  always_ff @(posedge clk) begin
    if (reset) begin
      any_clamped <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= 1'b0;
      if (sum_valid) begin
        any_clamped <= (any_clamped && !sum_first) || clamped_i || clamped_q;
        saturation_event <= sum_last && (g_saturated || (any_clamped && !sum_first) || clamped_i || clamped_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      saturation_subband <= user[3:0];
    end
  end

endmodule
