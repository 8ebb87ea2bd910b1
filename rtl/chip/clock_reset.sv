// =============================================================================
// clock_reset.sv
// Clock divider, test clock muxes and reset synchronizers
// =============================================================================

`default_nettype none

module clock_reset (
  input  logic clk_core,
  input  logic rst_n,
  input  logic spi_sclk,
  input  logic test_mode,
  output logic clk_div,
  output logic clk_spi,
  output logic rst_core_n,
  output logic rst_div_n,
  output logic sample_strobe
);

  logic [1:0] div_count;
  logic       div_clock;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // ---------------------------------------------------------------------------
  // Divide by four
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div_count <= 2'd0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  clock_buffer u_div_buffer (
    .clk     (div_count[1]),
    .clk_out (div_clock)
  );

  // The divided clock rises on the core edge that takes div_count to 2. The
  // strobe is high in the core cycle that follows, so capture registers on
  // either side of the clk_div boundary never load on a shared edge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= (div_count == 2'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Test clock muxes
  // ---------------------------------------------------------------------------

  clock_mux u_div_mux (
    .clk0    (div_clock),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_div)
  );

  clock_mux u_spi_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  // ---------------------------------------------------------------------------
  // Divided clock reset
  // ---------------------------------------------------------------------------

  reset_sync u_div_reset (
    .clk        (clk_div),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_div_n)
  );

endmodule

`default_nettype wire
