// =============================================================================
// sram_512x32.sv
// Coefficient SRAM macro with gated clock and read register
// =============================================================================

`default_nettype none

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Functional port
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic        macro_clk;
  logic [31:0] macro_data;
  logic        read_pending;

  // ---------------------------------------------------------------------------
  // Macro clock
  // ---------------------------------------------------------------------------

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mem_enable | bist_mem_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable & mem_enable),
    .A_REN       (~write_enable & mem_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable & bist_mem_enable),
    .A_BIST_REN  (~bist_write_enable & bist_mem_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // Register the macro output beside the macro and hold it until the next
  // read, because the 512x32 gives its data 6.45 ns after the clock at the
  // slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (bist_enable) begin
      read_pending <= bist_mem_enable & ~bist_write_enable;
    end else begin
      read_pending <= mem_enable & ~write_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'h00000000;
    end else if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule

`default_nettype wire
