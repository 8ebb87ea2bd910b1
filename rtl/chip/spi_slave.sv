// =============================================================================
// spi_slave.sv
// SPI mode 0 frame shifter and frame crossing into clk_core
// =============================================================================

`default_nettype none

module spi_slave (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        command_valid,
  output logic        command_write,
  output logic [6:0]  command_address,
  output logic [7:0]  command_data,
  input  logic        response_load,
  input  logic [15:0] response_word
);

  logic        frame_rst_n;
  logic [4:0]  bit_count;
  logic [14:0] shift;
  logic        held_write;
  logic [6:0]  held_address;
  logic [7:0]  held_data;
  logic        done_toggle;
  logic        done_synced;
  logic        done_seen;
  logic        frame_done;
  logic [15:0] response;

  // ---------------------------------------------------------------------------
  // Frame shifter (clk_spi)
  // ---------------------------------------------------------------------------

  // No synchronizer here because spi_sclk has no edges between frames. The
  // chip-select lead time before the first rising edge is timed as recovery.
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 5'd0;
      shift     <= 15'd0;
    end else if (!bit_count[4]) begin
      bit_count <= bit_count + 5'd1;
      shift     <= {shift[13:0], spi_mosi};
    end
  end

  // ---------------------------------------------------------------------------
  // Completed frame (clk_spi, chip reset only)
  // ---------------------------------------------------------------------------

  // Loaded on the 16th rising edge and left alone by spi_cs_n, so the core
  // can read the fields at any time until the next frame completes
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      held_write   <= 1'b0;
      held_address <= 7'd0;
      held_data    <= 8'd0;
      done_toggle  <= 1'b0;
    end else if (bit_count == 5'd15) begin
      held_write   <= shift[14];
      held_address <= shift[13:7];
      held_data    <= {shift[6:0], spi_mosi};
      done_toggle  <= ~done_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-done crossing (clk_core)
  // ---------------------------------------------------------------------------

  sync_2ff u_done_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (done_toggle),
    .q     (done_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_synced;
    end
  end

  assign frame_done = done_synced ^ done_seen;

  // Held fields are stable for the whole gap, so one enabled copy is enough
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_write   <= 1'b0;
      command_address <= 7'd0;
      command_data    <= 8'd0;
    end else if (frame_done) begin
      command_write   <= held_write;
      command_address <= held_address;
      command_data    <= held_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= frame_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Response (loaded in clk_core, shifted out in clk_spi)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response <= 16'd0;
    end else if (response_load) begin
      response <= response_word;
    end
  end

  // Bit 15 is on the pin as soon as spi_cs_n clears the counter, and bit
  // 15-n follows rising edge n. The response changes only in the frame gap.
  assign spi_miso = bit_count[4] ? 1'b0 : response[~bit_count[3:0]];

endmodule

`default_nettype wire
