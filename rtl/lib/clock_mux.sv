// =============================================================================
// clock_mux.sv
// Static clock select on a kit mux cell
// =============================================================================

`default_nettype none

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // select is a static mode pin, so a plain mux cell is enough
  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule

`default_nettype wire
