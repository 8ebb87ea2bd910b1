// =============================================================================
// sync_2ff.sv
// Two-flop synchronizer on kit reset flops
// =============================================================================

`default_nettype none

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  // First stage drives only the second stage, so it can be placed adjacent
  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage1),
    .Q       (q)
  );

endmodule

`default_nettype wire
