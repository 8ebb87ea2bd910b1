// =============================================================================
// clock_buffer.sv
// Fixed buffer cell that carries a generated clock
// =============================================================================

`default_nettype none

module clock_buffer (
  input  logic clk,
  output logic clk_out
);

  // The generated clock is defined on this cell's output pin
  sg13g2_buf_4 u_buf (
    .A (clk),
    .X (clk_out)
  );

endmodule

`default_nettype wire
