// =============================================================================
// reset_sync.sv
// Reset synchronizer with asynchronous assert and test bypass
// =============================================================================

`default_nettype none

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic release_n;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // Scan needs the reset pin to reach the flops directly
  assign rst_sync_n = test_mode ? rst_n : release_n;

endmodule

`default_nettype wire
