// =============================================================================
// tb_clock_reset.sv
// Divider phase, sample strobe and reset synchronizer bench
// =============================================================================

`timescale 1ns/1ps

module tb_clock_reset;

  logic clk_core  = 1'b0;
  logic rst_n     = 1'b0;
  logic spi_sclk  = 1'b0;
  logic test_mode = 1'b0;
  wire  clk_div;
  wire  clk_spi;
  wire  rst_core_n;
  wire  rst_div_n;
  wire  sample_strobe;

  clock_reset dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .test_mode     (test_mode),
    .clk_div       (clk_div),
    .clk_spi       (clk_spi),
    .rst_core_n    (rst_core_n),
    .rst_div_n     (rst_div_n),
    .sample_strobe (sample_strobe)
  );

  localparam realtime CORE_PERIOD = 8.6806;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #40.0 spi_sclk = ~spi_sclk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  string bad_check;
  int    failures = 0;

  initial begin
    if (!$value$plusargs("bad=%s", bad_check)) bad_check = "";
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    logic [31:0] expected;
    expected = (name == bad_check) ? ~want : want;
    if (got !== expected) begin
      $display("CHECK %s FAIL got %h expected %h at %0t", name, got, expected, $time);
      failures++;
    end else begin
      $display("CHECK %s ok", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core edge counter
  // ---------------------------------------------------------------------------

  int core_edge = 0;

  always @(posedge clk_core) core_edge++;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int release_edge;
    int div_rise_edge;
    int div_edges;
    int strobe_errors;
    int strobes;
    int high_count;
    logic previous_div;

    // reset held with clocks running
    #100.0;
    check("core_reset_held", {31'd0, rst_core_n}, 0);
    check("div_reset_held", {31'd0, rst_div_n}, 0);
    check("div_held_low", {31'd0, clk_div}, 0);

    // release between edges, count core edges to the synchronized release
    @(negedge clk_core);
    rst_n = 1'b1;
    release_edge = core_edge;
    wait (rst_core_n === 1'b1);
    check("core_reset_release_edges", core_edge - release_edge, 2);

    // first divided edge two core edges after the release
    release_edge = core_edge;
    wait (clk_div === 1'b1);
    div_rise_edge = core_edge;
    check("div_phase", div_rise_edge - release_edge, 2);

    // divided-clock reset released on its second edge
    div_edges = 1;
    #0.1;
    while (rst_div_n !== 1'b1) begin
      @(posedge clk_div);
      div_edges++;
      #0.1;
    end
    check("div_reset_release_edges", div_edges, 2);

    // duty cycle, strobe slot and rate over 64 core cycles
    strobe_errors = 0;
    strobes       = 0;
    high_count    = 0;
    previous_div  = clk_div;
    repeat (64) begin
      @(posedge clk_core);
      #1.0;
      if (clk_div) high_count++;
      if (sample_strobe) strobes++;
      // the strobe is high exactly in the cycle after clk_div rose
      if (sample_strobe !== (clk_div && !previous_div)) strobe_errors++;
      previous_div = clk_div;
    end
    check("div_duty", high_count, 32);
    check("strobe_rate", strobes, 16);
    check("strobe_slot", strobe_errors, 0);
    check("spi_clock_func", {31'd0, clk_spi}, {31'd0, spi_sclk});

    // asynchronous assertion with no clock edge in between
    @(posedge clk_core);
    #2.0;
    rst_n = 1'b0;
    #0.5;
    check("reset_async_assert", {30'd0, rst_core_n, rst_div_n}, 0);
    #100.0;
    rst_n = 1'b1;
    #200.0;

    // test mode: clocks muxed onto clk_core, synchronizers bypassed
    test_mode = 1'b1;
    #(CORE_PERIOD * 3.25);
    check("test_clock_mux", {30'd0, clk_div, clk_spi}, {30'd0, clk_core, clk_core});
    #(CORE_PERIOD / 2.0);
    check("test_clock_mux", {30'd0, clk_div, clk_spi}, {30'd0, clk_core, clk_core});
    rst_n = 1'b0;
    #0.5;
    check("test_reset_bypass", {30'd0, rst_core_n, rst_div_n}, 0);
    @(negedge clk_core);
    rst_n = 1'b1;
    #0.5;
    check("test_reset_bypass", {30'd0, rst_core_n, rst_div_n}, 3);

    if (failures == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    #100000.0;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
