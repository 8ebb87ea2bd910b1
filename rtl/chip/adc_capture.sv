// =============================================================================
// adc_capture.sv
// ADC bus capture and sample broadcast to the lanes
// =============================================================================

`default_nettype none

module adc_capture (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_div,
  input  logic        rst_div_n,
  input  logic        scan_en,
  input  logic        sample_strobe,
  input  logic [2:0]  lane_run,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid
);

  logic        run_any;
  logic        div_clk_gated;
  logic        core_clk_gated;
  logic [11:0] adc_i_div;
  logic [11:0] adc_q_div;

  assign run_any = |lane_run;

  // ---------------------------------------------------------------------------
  // Pad capture on clk_div
  // ---------------------------------------------------------------------------

  clock_gate u_div_gate (
    .clk         (clk_div),
    .enable      (run_any),
    .test_enable (scan_en),
    .gated_clk   (div_clk_gated)
  );

  always_ff @(posedge div_clk_gated or negedge rst_div_n) begin
    if (!rst_div_n) begin
      adc_i_div <= 12'd0;
      adc_q_div <= 12'd0;
    end else begin
      adc_i_div <= adc_i;
      adc_q_div <= adc_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer to clk_core
  // ---------------------------------------------------------------------------

  // The gate stays open one cycle after the last run falls, so smp_valid is
  // cleared before the clock stops instead of being held high.
  clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (run_any | smp_valid),
    .test_enable (scan_en),
    .gated_clk   (core_clk_gated)
  );

  always_ff @(posedge core_clk_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_i <= 12'd0;
      smp_q <= 12'd0;
    end else if (sample_strobe) begin
      smp_i <= adc_i_div;
      smp_q <= adc_q_div;
    end
  end

  always_ff @(posedge core_clk_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= sample_strobe & run_any;
    end
  end

endmodule

`default_nettype wire
