// =============================================================================
// lane_clock_gate.sv
// Root clock gates and their enable flops per lane
// =============================================================================

`default_nettype none

module lane_clock_gate (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [2:0] lane_on,
  input  logic [2:0] bist_select,
  input  logic [2:0] soft_reset,
  input  logic [2:0] lane_idle,
  output logic [2:0] gate_enable_next,
  output logic [2:0] lane_clk
);

  logic [2:0] gate_enable;

  // ---------------------------------------------------------------------------
  // Enable flops
  // ---------------------------------------------------------------------------

  assign gate_enable_next = lane_on | bist_select | soft_reset | ~lane_idle;

  // Clocked from the ungated root and placed beside each gate, so the enable
  // path starts on the same branch as the clock it gates
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 3'b000;
    end else begin
      gate_enable <= gate_enable_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Gates
  // ---------------------------------------------------------------------------

  clock_gate u_gate_lane0 (
    .clk         (clk_core),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  clock_gate u_gate_lane1 (
    .clk         (clk_core),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  clock_gate u_gate_lane2 (
    .clk         (clk_core),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

endmodule

`default_nettype wire
