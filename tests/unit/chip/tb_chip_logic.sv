// =============================================================================
// tb_chip_logic.sv
// Shared-logic bench through the pads with stub lanes
// =============================================================================

`timescale 1ns/1ps

module tb_chip_logic;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [11:0] adc_i     = 12'd0;
  logic [11:0] adc_q     = 12'hFFF;
  wire         adc_clk;
  wire  [7:0]  out_data;
  wire  [1:0]  out_lane;
  wire         out_valid;
  wire         out_clk;
  wire         spi_miso;
  wire  [2:0]  lock;

  singida_chip dut (
    .adc_i     (adc_i),
    .adc_clk   (adc_clk),
    .adc_q     (adc_q),
    .out_data  (out_data),
    .out_lane  (out_lane),
    .out_valid (out_valid),
    .out_clk   (out_clk),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .lock      (lock)
  );

  localparam realtime CORE_PERIOD = 8.6806;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // ADC launches 5 ns after its clock
  always @(posedge adc_clk) begin
    #5.0;
    adc_i <= adc_i + 12'd1;
    adc_q <= ~(adc_i + 12'd1);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  string bad_check;
  int    failures = 0;

  initial begin
    if (!$value$plusargs("bad=%s", bad_check)) bad_check = "";
  end

  // +bad=NAME inverts the expectation of check NAME, to show it can fail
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
  // SPI master
  // ---------------------------------------------------------------------------

  realtime last_edge16 = -1000.0;
  realtime gap         = 300.0;

  task automatic spi_frame(input logic [15:0] word, output logic [15:0] reply,
                           input int edges = 16, input realtime cs_hold = 20.0);
    logic [63:0] bits;
    bits  = {word, 48'd0};
    reply = 16'd0;
    if ($realtime < last_edge16 + gap) #(last_edge16 + gap - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #40.0;
    for (int n = 0; n < edges; n++) begin
      if (n < 16) reply[15 - n] = spi_miso;
      spi_sclk = 1'b1;
      if (n == 15) last_edge16 = $realtime;
      if (n == edges - 1) break;
      #40.0;
      spi_sclk = 1'b0;
      spi_mosi = bits[62 - n];
      #40.0;
    end
    if (cs_hold > 0.0) #(cs_hold);
    spi_cs_n = 1'b1;
    if (cs_hold < 40.0) #(40.0 - cs_hold);
    spi_sclk = 1'b0;
    if (edges < 16) last_edge16 = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data);
    logic [15:0] reply;
    spi_frame({1'b1, address, data}, reply);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [15:0] reply;
    spi_frame({1'b0, address, 8'h00}, reply);
    spi_frame(16'h0000, reply);
    if (reply[15:8] !== {1'b1, address}) begin
      $display("CHECK read_header FAIL reply %h for address %h", reply, address);
      failures++;
    end
    data = reply[7:0];
  endtask

  task automatic expect_read(input string name, input logic [6:0] address, input logic [7:0] want);
    logic [7:0] data;
    spi_read(address, data);
    check(name, {24'd0, data}, {24'd0, want});
  endtask

  function automatic logic [6:0] lane_address(input int lane, input logic [4:0] offset);
    return 7'(7'h20 + 7'h20 * lane + offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Execution latency (16th edge to response load)
  // ---------------------------------------------------------------------------

  realtime worst_latency = 0.0;

  always @(posedge clk_core) begin
    if (dut.u_core.response_load && $realtime - last_edge16 > worst_latency) begin
      worst_latency = $realtime - last_edge16;
    end
  end

  // ---------------------------------------------------------------------------
  // Output bus monitor
  // ---------------------------------------------------------------------------

  logic [7:0] expected_byte [3];
  int         byte_count    [3];
  int         byte_errors   = 0;
  bit         stream_check  = 1'b1;

  initial begin
    for (int k = 0; k < 3; k++) begin
      expected_byte[k] = 8'hA5;
      byte_count[k]    = 0;
    end
  end

  // Sampled mid-cycle of out_clk to stay clear of the launch edge
  always @(negedge out_clk) begin
    if (rst_n && out_valid) begin
      byte_count[out_lane]++;
      if (stream_check && out_data !== expected_byte[out_lane]) begin
        $display("byte mismatch lane %0d got %h expected %h at %0t", out_lane, out_data,
                 expected_byte[out_lane], $time);
        byte_errors++;
      end
      expected_byte[out_lane] = out_data + 8'd1;
    end
  end

  task automatic restart_stream(input int lane);
    expected_byte[lane] = 8'hA5;
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic chip_reset();
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #200.0;
    rst_n = 1'b1;
    #200.0;
    last_edge16 = -1000.0;
  endtask

  function automatic int lane_edges(input int lane);
    case (lane)
      0:       return dut.u_core.u_lane0.clock_edges;
      1:       return dut.u_core.u_lane1.clock_edges;
      default: return dut.u_core.u_lane2.clock_edges;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [15:0] reply;
    logic [7:0]  data;
    int          edges_before;
    int          count_before;
    int          samples_before;
    int          polls;

    // first frame after reset is a write
    chip_reset();
    spi_frame({1'b1, 7'h04, 8'h05}, reply);
    check("reset_response", {16'd0, reply}, 32'h0000);
    expect_read("first_frame_write", 7'h04, 8'h05);

    // first frame after reset is a read
    chip_reset();
    spi_frame({1'b0, 7'h00, 8'h00}, reply);
    spi_frame({1'b1, 7'h04, 8'h03}, reply);
    check("first_frame_read", {16'd0, reply}, 32'h80D4);
    spi_frame(16'h0000, reply);
    check("write_response", {16'd0, reply}, 32'h0000);

    // plain reads and writes
    expect_read("write_read", 7'h04, 8'h03);
    expect_read("chip_id", 7'h00, 8'hD4);
    expect_read("unmapped_read", 7'h1F, 8'h00);

    // cut frame changes neither a register nor the response
    spi_frame({1'b0, 7'h04, 8'h00}, reply);
    spi_frame({1'b1, 7'h04, 8'h06}, reply, 15);
    spi_frame(16'h0000, reply);
    check("cut_frame_response", {16'd0, reply}, 32'h8403);
    expect_read("cut_frame_no_effect", 7'h04, 8'h03);

    // chip select rising 0 ns and 40 ns after the 16th edge
    spi_frame({1'b1, 7'h04, 8'h02}, reply, 16, 0.0);
    expect_read("cs_rise_0ns", 7'h04, 8'h02);
    spi_frame({1'b1, 7'h04, 8'h01}, reply, 16, 40.0);
    expect_read("cs_rise_40ns", 7'h04, 8'h01);

    // edges after the 16th are ignored, even 32 more with MOSI low
    spi_frame({1'b1, 7'h04, 8'h04}, reply, 48);
    spi_frame(16'h0000, reply);
    check("extra_edges_response", {16'd0, reply}, 32'h0000);
    expect_read("extra_edges", 7'h04, 8'h04);

    // ------------------------------------------------------------------------
    // Register routing and broadcast
    // ------------------------------------------------------------------------

    spi_write(7'h01, 8'h07);
    spi_write(7'h04, 8'h00);
    spi_write(lane_address(1, 5'h04), 8'h55);
    expect_read("unicast_write", lane_address(0, 5'h04), 8'h00);
    expect_read("unicast_write", lane_address(1, 5'h04), 8'h55);
    expect_read("unicast_write", lane_address(2, 5'h04), 8'h00);

    spi_write(7'h04, 8'h05);
    spi_write(lane_address(1, 5'h05), 8'hAA);
    expect_read("broadcast_write", lane_address(0, 5'h05), 8'hAA);
    expect_read("broadcast_write", lane_address(1, 5'h05), 8'hAA);
    expect_read("broadcast_write", lane_address(2, 5'h05), 8'hAA);

    spi_write(7'h04, 8'h01);
    spi_write(lane_address(2, 5'h06), 8'h3C);
    expect_read("broadcast_mask", lane_address(0, 5'h06), 8'h3C);
    expect_read("broadcast_mask", lane_address(1, 5'h06), 8'h00);
    expect_read("broadcast_mask", lane_address(2, 5'h06), 8'h3C);
    expect_read("lane_status_off", lane_address(1, 5'h00), 8'h00);

    // ------------------------------------------------------------------------
    // Lane with its clock off
    // ------------------------------------------------------------------------

    spi_write(7'h04, 8'h00);
    spi_write(lane_address(2, 5'h07), 8'h11);
    spi_write(7'h01, 8'h03);
    #100.0;
    edges_before = lane_edges(2);
    #500.0;
    check("lane_clock_stopped", lane_edges(2), edges_before);
    spi_write(lane_address(2, 5'h07), 8'h33);
    spi_write(7'h04, 8'h07);
    spi_write(lane_address(0, 5'h07), 8'h22);
    expect_read("read_clock_off", lane_address(2, 5'h07), 8'h00);
    spi_write(7'h04, 8'h00);
    spi_write(7'h01, 8'h07);
    expect_read("dropped_write", lane_address(2, 5'h07), 8'h11);
    expect_read("broadcast_to_on_lanes", lane_address(1, 5'h07), 8'h22);

    // ------------------------------------------------------------------------
    // ADC path gated while no lane runs
    // ------------------------------------------------------------------------

    samples_before = dut.u_core.u_lane0.sample_count;
    edges_before   = 0;
    for (int n = 0; n < 40; n++) begin
      @(posedge clk_core);
      if (dut.u_core.u_adc_capture.core_clk_gated) edges_before++;
    end
    check("adc_gate_idle", edges_before, 0);
    check("no_samples_idle", dut.u_core.u_lane0.sample_count, samples_before);

    // ------------------------------------------------------------------------
    // Run lane 0, then clear LANE_ON alone
    // ------------------------------------------------------------------------

    spi_write(7'h01, 8'h01);
    restart_stream(0);
    spi_write(7'h02, 8'h01);
    #3000.0;
    expect_read("lane_tracking", lane_address(0, 5'h00), 8'h05);
    check("lock_pad_high", {29'd0, lock}, 32'h1);
    check("packer_stream_bytes", 32'(byte_count[0] > 4), 32'h1);
    check("sample_count", 32'(dut.u_core.u_lane0.sample_count > 100), 32'h1);
    check("sample_sequence", dut.u_core.u_lane0.sample_sequence_errors, 0);
    check("sample_spacing", dut.u_core.u_lane0.sample_spacing_errors, 0);
    check("sample_broadcast", dut.u_core.u_lane2.sample_count, 0);

    spi_write(7'h01, 8'h00);
    #200.0;
    count_before = byte_count[0];
    #800.0;
    check("no_bytes_after_stop", byte_count[0], count_before);
    check("stopped_lane_off", {29'd0, dut.u_core.u_lane0.state}, 32'd0);
    edges_before = lane_edges(0);
    #300.0;
    check("stop_by_lane_on", lane_edges(0), edges_before);
    check("lock_pad_low", {29'd0, lock}, 32'h0);
    expect_read("lock_idle", 7'h05, 8'h70);
    check("packer_stream", byte_errors, 0);

    // ------------------------------------------------------------------------
    // Soft reset in mid-byte
    // ------------------------------------------------------------------------

    spi_write(7'h01, 8'h01);
    restart_stream(0);
    #2500.0;
    wait (dut.u_core.u_lane0.bit_index == 3'd4);
    edges_before = dut.u_core.u_lane0.reset_edges;
    spi_write(7'h03, 8'h01);
    #150.0;
    restart_stream(0);
    check("soft_reset_length", dut.u_core.u_lane0.reset_edges - edges_before, 8);
    expect_read("soft_reset_read", 7'h03, 8'h00);
    count_before = byte_count[0];
    #2000.0;
    check("soft_reset_restart", 32'(byte_count[0] > count_before + 1), 32'h1);
    check("soft_reset_clears_partial", byte_errors, 0);
    spi_write(7'h02, 8'h00);

    // ------------------------------------------------------------------------
    // BIST: lane 0 running, lane 1 off, lane 2 on and stopped
    // ------------------------------------------------------------------------

    spi_write(7'h01, 8'h05);
    restart_stream(0);
    spi_write(7'h02, 8'h01);
    #1000.0;
    spi_write(7'h06, 8'h87);
    expect_read("bist_busy", 7'h06, 8'h87);
    spi_write(7'h06, 8'h81);
    expect_read("bist_write_ignored", 7'h06, 8'h87);
    polls = 0;
    do begin
      spi_read(7'h06, data);
      polls++;
    end while (data[7] && polls < 100);
    check("bist_finished", {24'd0, data}, 32'h07);
    expect_read("bist_skip", 7'h07, 8'h02);
    expect_read("bist_pass", 7'h08, 8'h01);
    expect_read("bist_pass", 7'h09, 8'h01);
    check("bist_sweep", dut.u_core.u_lane1.access_count[1], 5120);
    check("bist_sweep", dut.u_core.u_lane1.access_count[0], 2560);
    check("bist_sweep", dut.u_core.u_lane2.access_count[2], 2560);
    check("bist_skip_no_access", dut.u_core.u_lane0.access_count[1], 0);
    check("bist_skip_no_select", dut.u_core.u_lane0.select_cycles, 0);
    check("bist_stray_access", dut.u_core.u_lane0.stray_accesses + dut.u_core.u_lane1.stray_accesses
                               + dut.u_core.u_lane2.stray_accesses, 0);
    check("skipped_lane_still_runs", {29'd0, dut.u_core.u_lane0.state}, 32'd2);
    edges_before = lane_edges(1);
    #300.0;
    check("bist_clock_released", lane_edges(1), edges_before);

    // planted stuck bit in the coefficient memory of lane 2
    spi_write(7'h02, 8'h00);
    dut.u_core.u_lane2.fault_enable = 3'b010;
    spi_write(7'h06, 8'h84);
    polls = 0;
    do begin
      spi_read(7'h06, data);
      polls++;
    end while (data[7] && polls < 100);
    expect_read("bist_fault", 7'h09, 8'h09);
    expect_read("bist_results_cleared", 7'h07, 8'h00);
    dut.u_core.u_lane2.fault_enable = 3'b000;

    // ------------------------------------------------------------------------
    // Overflow with all lanes at one bit per cycle
    // ------------------------------------------------------------------------

    check("byte_stream", byte_errors, 0);
    stream_check = 1'b0;
    spi_write(7'h01, 8'h07);
    spi_write(7'h04, 8'h07);
    spi_write(lane_address(0, 5'h1F), 8'h00);
    spi_write(7'h02, 8'h07);
    #3000.0;
    spi_write(7'h02, 8'h00);
    expect_read("overflow_sticky", 7'h0A, 8'h07);
    expect_read("overflow_clear_on_read", 7'h0A, 8'h00);

    // ------------------------------------------------------------------------
    // Frame execution time
    // ------------------------------------------------------------------------

    $display("worst execution latency %0.1f ns", worst_latency);
    check("execute_latency", 32'(worst_latency <= 24.0 * CORE_PERIOD), 32'h1);

    if (failures == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    #2000000.0;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
