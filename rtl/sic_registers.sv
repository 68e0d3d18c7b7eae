// Control and status registers

module sic_registers
  import sic_pkg::*;
(
  input  logic                     clk,
  input  logic                     axil_clk,
  input  logic                     register_reset,
  input  logic                     main_reset,
  input  logic                     main_in_reset,

  // AXI4-Lite slave
  input  logic [7:0]               s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [7:0]               s_axil_araddr,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  // Settings for the main domain
  output logic                     enable,
  output logic [SUBBANDS-1:0][3:0] exponents,
  output logic [SUBBANDS-1:0][2:0] shifts,
  output logic                     clear_request,
  output logic [SUBBANDS-1:0]      clear_mask,

  // Events from the main domain
  input  logic                     admitted,
  input  logic                     changed,
  input  logic [1:0]               framing_errors,
  input  logic                     discarded,
  input  logic                     saturation_event,
  input  logic [3:0]               saturation_subband
);

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h04;
  localparam logic [7:0] ADDRESS_CLEAR          = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h0c;
  localparam logic [7:0] ADDRESS_SATURATION     = 8'h10;
  localparam logic [7:0] ADDRESS_EXPONENT_LO    = 8'h20;
  localparam logic [7:0] ADDRESS_EXPONENT_HI    = 8'h24;
  localparam logic [7:0] ADDRESS_RX_SHIFT_LO    = 8'h28;
  localparam logic [7:0] ADDRESS_RX_SHIFT_HI    = 8'h2c;
  localparam logic [7:0] ADDRESS_SNAPSHOTS      = 8'h30;
  localparam logic [7:0] ADDRESS_CHANGES        = 8'h34;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h38;
  localparam logic [7:0] ADDRESS_DISCARDS       = 8'h3c;

  localparam logic [31:0] IDENTIFICATION = 32'h5349_4301;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Register domain state
  logic                     control_enable;
  logic [SUBBANDS-1:0][3:0] exponent;
  logic [SUBBANDS-1:0][2:0] shift;
  logic                     framing_sticky;
  logic                     discard_sticky;
  logic [SUBBANDS-1:0]      saturation;
  logic                     clear_toggle;
  logic [SUBBANDS-1:0]      clear_bits;
  logic                     main_busy;

  // Write channel
  logic                     write_ready;
  logic                     write_response;
  logic [7:0]               write_address;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic                     write_listed;
  logic                     write_error;
  logic [31:0]              write_bits;

  // Read channel
  logic                     read_ready;
  logic                     read_response;
  logic [7:0]               read_address;
  logic [31:0]              read_value;
  logic                     read_listed;

  // Counters
  logic [31:0]              snapshot_count;
  logic [31:0]              change_count;
  logic [31:0]              framing_count;
  logic [31:0]              discard_count;
  logic                     framing_counted;
  logic                     discard_counted;

  // Saturation report across the domains
  logic                     saturation_toggle;
  logic [3:0]               saturation_last;
  logic                     saturation_taken;

  // Clear request across the domains
  logic                     clear_seen;
  logic                     clear_pending;
  logic [SUBBANDS-1:0][2:0] shift_seen;
  logic [SUBBANDS-1:0]      shift_marks;

  function automatic logic [3:0] clamp_exponent(input logic [3:0] value);
    if (value < 4'd4) begin
      return 4'd4;
    end else if (value > 4'd8) begin
      return 4'd8;
    end else begin
      return value;
    end
  endfunction

  function automatic logic [2:0] clamp_shift(input logic [2:0] value);
    return (value > 3'd5) ? 3'd5 : value;
  endfunction

  // Sample the main domain's reset state
  always_ff @(posedge axil_clk) begin
    main_busy <= main_in_reset;
  end

  // Accept a write with address and data together
  // Ready is raised for one cycle after both valids are seen, and the
  // address, data and strobes were captured in that cycle; the master holds
  // them until the handshake.
  assign s_axil_awready = write_ready && !register_reset;
  assign s_axil_wready = write_ready && !register_reset;

  always_ff @(posedge axil_clk) begin
    if (!write_ready) begin
      write_address <= s_axil_awaddr;
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_comb begin
    case (write_address)
      ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_CLEAR, ADDRESS_STATUS, ADDRESS_SATURATION,
      ADDRESS_EXPONENT_LO, ADDRESS_EXPONENT_HI, ADDRESS_RX_SHIFT_LO, ADDRESS_RX_SHIFT_HI,
      ADDRESS_SNAPSHOTS, ADDRESS_CHANGES, ADDRESS_FRAMING_ERRORS, ADDRESS_DISCARDS:
        write_listed = 1'b1;
      default:
        write_listed = 1'b0;
    endcase
  end

  assign write_error = !write_listed || (write_address == ADDRESS_CLEAR && main_busy);

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign write_bits[8*b+7:8*b] = write_strobe[b] ? write_data[8*b+7:8*b] : 8'd0;
  end

  always_ff @(posedge axil_clk) begin
    if (register_reset) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      write_ready <= !write_ready && !write_response && s_axil_awvalid && s_axil_wvalid;
      if (write_ready) begin
        write_response <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Drop the handshakes in the cycle the synchronized reset rises
  assign s_axil_bvalid = write_response && !register_reset;

  // Update the registers
  // A sticky bit set by an event in the same cycle as a write that clears
  // it stays set.
  always_ff @(posedge axil_clk) begin
    if (register_reset) begin
      control_enable <= 1'b0;
      exponent <= {SUBBANDS{4'd6}};
      shift <= '0;
      framing_sticky <= 1'b0;
      discard_sticky <= 1'b0;
      saturation <= '0;
      clear_toggle <= 1'b0;
      clear_bits <= '0;
    end else begin
      if (write_ready && !write_error) begin
        case (write_address)
          ADDRESS_CONTROL: begin
            if (write_strobe[0]) begin
              control_enable <= write_data[0];
            end
          end
          ADDRESS_CLEAR: begin
            clear_toggle <= !clear_toggle;
            clear_bits <= write_bits[SUBBANDS-1:0];
          end
          ADDRESS_EXPONENT_LO, ADDRESS_EXPONENT_HI: begin
            for (int j = 0; j < 8; j++) begin
              if (write_strobe[j / 2]) begin
                exponent[j + (write_address[2] ? 8 : 0)] <= clamp_exponent(write_data[4*j+:4]);
              end
            end
          end
          ADDRESS_RX_SHIFT_LO, ADDRESS_RX_SHIFT_HI: begin
            for (int j = 0; j < 8; j++) begin
              if (write_strobe[j / 2]) begin
                shift[j + (write_address[2] ? 8 : 0)] <= clamp_shift(write_data[4*j+:3]);
              end
            end
          end
          default: begin
          end
        endcase
      end

      // Sticky status
      if (framing_counted) begin
        framing_sticky <= 1'b1;
      end else if (write_ready && write_address == ADDRESS_STATUS && write_bits[0]) begin
        framing_sticky <= 1'b0;
      end
      if (discard_counted) begin
        discard_sticky <= 1'b1;
      end else if (write_ready && write_address == ADDRESS_STATUS && write_bits[1]) begin
        discard_sticky <= 1'b0;
      end
      for (int s = 0; s < SUBBANDS; s++) begin
        if (saturation_toggle != saturation_taken && saturation_last == 4'(s)) begin
          saturation[s] <= 1'b1;
        end else if (write_ready && write_address == ADDRESS_SATURATION && write_bits[s]) begin
          saturation[s] <= 1'b0;
        end
      end
    end
  end

  // Accept a read
  assign s_axil_arready = read_ready && !register_reset;

  always_ff @(posedge axil_clk) begin
    if (!read_ready) begin
      read_address <= s_axil_araddr;
    end
  end

  always_comb begin
    read_listed = 1'b1;
    read_value = 32'd0;
    case (read_address)
      ADDRESS_ID:             read_value = IDENTIFICATION;
      ADDRESS_CONTROL:        read_value = {31'd0, control_enable};
      ADDRESS_CLEAR:          read_value = 32'd0;
      ADDRESS_STATUS:         read_value = {29'd0, main_busy, discard_sticky, framing_sticky};
      ADDRESS_SATURATION:     read_value = {16'd0, saturation};
      ADDRESS_EXPONENT_LO:    read_value = exponent[7:0];
      ADDRESS_EXPONENT_HI:    read_value = exponent[15:8];
      ADDRESS_RX_SHIFT_LO: begin
        for (int j = 0; j < 8; j++) begin
          read_value[4*j+:3] = shift[j];
        end
      end
      ADDRESS_RX_SHIFT_HI: begin
        for (int j = 0; j < 8; j++) begin
          read_value[4*j+:3] = shift[j + 8];
        end
      end
      ADDRESS_SNAPSHOTS:      read_value = snapshot_count;
      ADDRESS_CHANGES:        read_value = change_count;
      ADDRESS_FRAMING_ERRORS: read_value = framing_count;
      ADDRESS_DISCARDS:       read_value = discard_count;
      default:                read_listed = 1'b0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (register_reset) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      read_ready <= !read_ready && !read_response && s_axil_arvalid;
      if (read_ready) begin
        read_response <= 1'b1;
        s_axil_rresp <= read_listed ? OKAY : SLVERR;
        s_axil_rdata <= read_value;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  assign s_axil_rvalid = read_response && !register_reset;

  // Count the main domain's events
  sic_event_counter u_snapshots (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .register_reset (register_reset),
    .events         ({1'b0, admitted}),
    .count          (snapshot_count),
    .counted        ()
  );

  sic_event_counter u_changes (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .register_reset (register_reset),
    .events         ({1'b0, changed}),
    .count          (change_count),
    .counted        ()
  );

  sic_event_counter u_framing_errors (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .register_reset (register_reset),
    .events         (framing_errors),
    .count          (framing_count),
    .counted        (framing_counted)
  );

  sic_event_counter u_discards (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .register_reset (register_reset),
    .events         ({1'b0, discarded}),
    .count          (discard_count),
    .counted        (discard_counted)
  );

  // Pass saturation to the register domain
  // Snapshots leave the array at least 32 clk cycles apart, so one toggle
  // and subband register carry every report.
  always_ff @(posedge clk) begin
    if (register_reset) begin
      saturation_toggle <= 1'b0;
      saturation_last <= 4'd0;
    end else if (saturation_event) begin
      saturation_toggle <= !saturation_toggle;
      saturation_last <= saturation_subband;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (register_reset) begin
      saturation_taken <= 1'b0;
    end else begin
      saturation_taken <= saturation_toggle;
    end
  end

  // Pass settings to the main domain
  // The main domain reads k and G directly from the register flops. The
  // enable is sampled on every clk edge, so a pair that completes at the edge
  // of a CONTROL write still sees the old enable. A CLEAR write is a toggle
  // in the register domain, and the main domain turns each change into one
  // clk pulse.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      enable <= 1'b0;
    end else begin
      enable <= control_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (register_reset) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  // Mark every subband whose G changes, in the clk cycle from which the
  // main domain sees the new G
  // This covers writes and the register reset alike, so the mark, k and G
  // always reach admission from the same edge.
  always_ff @(posedge clk) begin
    shift_seen <= shift;
  end

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_shift_mark
    assign shift_marks[s] = shift[s] != shift_seen[s];
  end

  // A CLEAR write's request is high in the clk cycle that follows the
  // write's edge. It is held low while the register reset clears the toggle.
  assign clear_pending = clear_toggle != clear_seen && !register_reset;
  assign clear_request = clear_pending || shift_marks != '0;
  assign clear_mask = (clear_pending ? clear_bits : '0) | shift_marks;

  assign exponents = exponent;
  assign shifts = shift;

endmodule
