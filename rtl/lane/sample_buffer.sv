// =============================================================================
// sample_buffer.sv
// Circular buffer of CIC outputs in the 256x32 SRAM
// =============================================================================

`default_nettype none

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic [1:0]  slot,

  input  logic        cic_valid,
  input  logic [15:0] cic_i,
  input  logic [15:0] cic_q,

  input  logic        buf_read,
  input  logic [7:0]  buf_addr,
  output logic        buf_written,
  output logic [31:0] buf_rdata,

  output logic        smp_ram_enable,
  output logic        smp_ram_write,
  output logic [7:0]  smp_ram_addr,
  output logic [31:0] smp_ram_wdata,
  input  logic [31:0] smp_ram_rdata
);

  // Reads are accessed in slots 0 and 1, the write of a CIC output in slot 2.
  // Word k holds CIC output k modulo 256, I in the lower half.
  logic       run;
  logic       write_pending;
  logic [7:0] write_pointer;

  assign run       = active && !start;
  assign buf_rdata = smp_ram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (start) begin
      write_pending <= 1'b0;
    end else if (cic_valid && run) begin
      write_pending <= 1'b1;
    end else if (slot == 2'd1) begin
      write_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ram_enable <= 1'b0;
      smp_ram_write  <= 1'b0;
      smp_ram_addr   <= '0;
      smp_ram_wdata  <= '0;
      buf_written    <= 1'b0;
      write_pointer  <= '0;
    end else if (start) begin
      smp_ram_enable <= 1'b0;
      smp_ram_write  <= 1'b0;
      buf_written    <= 1'b0;
      write_pointer  <= '0;
    end else if (run && slot == 2'd1 && write_pending) begin
      smp_ram_enable <= 1'b1;
      smp_ram_write  <= 1'b1;
      smp_ram_addr   <= write_pointer;
      smp_ram_wdata  <= {cic_q, cic_i};
      buf_written    <= 1'b1;
      write_pointer  <= write_pointer + 8'd1;
    end else if (run && buf_read) begin
      smp_ram_enable <= 1'b1;
      smp_ram_write  <= 1'b0;
      smp_ram_addr   <= buf_addr;
      buf_written    <= 1'b0;
    end else begin
      smp_ram_enable <= 1'b0;
      smp_ram_write  <= 1'b0;
      buf_written    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    buf_read |-> (slot == 2'd3 || slot == 2'd0));

  assert property (@(posedge clk) disable iff (!rst_n)
    smp_ram_enable |-> $past(active));

endmodule

`default_nettype wire
