// =============================================================================
// tb_byte_packer.sv
// Byte packer order, clear and overflow bench
// =============================================================================

`timescale 1ns/1ps

module tb_byte_packer;

  logic       clk_core       = 1'b0;
  logic       rst_n          = 1'b0;
  logic [2:0] lane_run       = 3'b000;
  logic [2:0] soft_reset     = 3'b000;
  logic [2:0] bit_data       = 3'b000;
  logic [2:0] bit_valid      = 3'b000;
  logic       overflow_clear = 1'b0;
  wire        clk_div;
  wire        clk_spi;
  wire        rst_core_n;
  wire        rst_div_n;
  wire        sample_strobe;
  wire  [2:0] overflow;
  wire  [7:0] out_data;
  wire  [1:0] out_lane;
  wire        out_valid;

  clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .spi_sclk      (1'b0),
    .test_mode     (1'b0),
    .clk_div       (clk_div),
    .clk_spi       (clk_spi),
    .rst_core_n    (rst_core_n),
    .rst_div_n     (rst_div_n),
    .sample_strobe (sample_strobe)
  );

  byte_packer dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_div        (clk_div),
    .rst_div_n      (rst_div_n),
    .sample_strobe  (sample_strobe),
    .lane_run       (lane_run),
    .soft_reset     (soft_reset),
    .bit_data       (bit_data),
    .bit_valid      (bit_valid),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .out_data       (out_data),
    .out_lane       (out_lane),
    .out_valid      (out_valid)
  );

  localparam realtime CORE_PERIOD = 8.6806;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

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
  // Bit sources
  // ---------------------------------------------------------------------------

  // Pending bits per lane, next bit in position 0
  logic [1023:0] pending [3];
  int            pending_count [3] = '{0, 0, 0};

  task automatic queue_bit(input int lane, input logic value);
    pending[lane][pending_count[lane]] = value;
    pending_count[lane]++;
  endtask

  task automatic queue_byte(input int lane, input logic [7:0] value);
    for (int n = 7; n >= 0; n--) queue_bit(lane, value[n]);
  endtask

  // One bit per lane per cycle while bits are pending
  always @(posedge clk_core) begin
    #1.0;
    for (int k = 0; k < 3; k++) begin
      bit_valid[k] = 1'b0;
      if (pending_count[k] > 0) begin
        bit_data[k]  = pending[k][0];
        bit_valid[k] = 1'b1;
        pending[k]   = pending[k] >> 1;
        pending_count[k]--;
      end
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #2.0;
  endtask

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  logic [9:0] received [$];
  int         launch_errors = 0;
  realtime    last_div_edge = 0.0;

  always @(negedge clk_div) begin
    if (out_valid) received.push_back({out_lane, out_data});
  end

  always @(posedge clk_div) last_div_edge = $realtime;

  always @(out_valid or out_data or out_lane) begin
    if (rst_div_n && $realtime != last_div_edge) launch_errors++;
  end

  function automatic logic [31:0] pack_received(input int first, input int count);
    logic [31:0] word;
    word = 32'd0;
    for (int n = 0; n < count; n++) word = {word[25:0], 4'(received[first + n][9:8]), 2'b00};
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int first;
    int lane1_before;

    #100.0;
    rst_n = 1'b1;
    wait_cycles(12);

    // round robin with all three lanes filling at once
    lane_run = 3'b111;
    wait_cycles(3);
    queue_byte(0, 8'h10);
    queue_byte(0, 8'h11);
    queue_byte(1, 8'h20);
    queue_byte(1, 8'h21);
    queue_byte(2, 8'h30);
    queue_byte(2, 8'h31);
    wait_cycles(60);
    check("byte_count", received.size(), 6);
    check("round_robin_order", {received[0][9:8], received[1][9:8], received[2][9:8],
                                received[3][9:8], received[4][9:8], received[5][9:8]},
                               {2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2});
    check("byte_data", {received[0][7:0], received[1][7:0], received[2][7:0], received[3][7:0]},
                       32'h10203011);
    check("byte_data", {received[4][7:0], received[5][7:0]}, 16'h2131);

    // partial byte dropped when run falls
    first = received.size();
    for (int n = 0; n < 5; n++) queue_bit(0, 1'b1);
    wait_cycles(8);
    lane_run[0] = 1'b0;
    wait_cycles(1);
    lane_run[0] = 1'b1;
    queue_byte(0, 8'h5A);
    wait_cycles(24);
    check("clear_on_run_fall", {22'd0, received[first]}, {22'd0, 2'd0, 8'h5A});

    // partial byte dropped on soft reset
    first = received.size();
    for (int n = 0; n < 3; n++) queue_bit(1, 1'b1);
    wait_cycles(6);
    soft_reset[1] = 1'b1;
    wait_cycles(8);
    soft_reset[1] = 1'b0;
    queue_byte(1, 8'hC3);
    wait_cycles(24);
    check("clear_on_soft_reset", {22'd0, received[first]}, {22'd0, 2'd1, 8'hC3});

    // bits of a stopped lane are ignored
    first = received.size();
    lane_run[2] = 1'b0;
    wait_cycles(2);
    for (int n = 0; n < 4; n++) queue_bit(2, 1'b1);
    wait_cycles(8);
    lane_run[2] = 1'b1;
    queue_byte(2, 8'h96);
    wait_cycles(24);
    check("bits_only_when_running", {22'd0, received[first]}, {22'd0, 2'd2, 8'h96});
    check("single_byte", received.size() - first, 1);

    // overflow with all lanes at one bit per cycle
    for (int n = 0; n < 24; n++) begin
      queue_byte(0, 8'(n));
      queue_byte(1, 8'(n));
      queue_byte(2, 8'(n));
    end
    wait_cycles(150);
    check("overflow_set", {29'd0, overflow}, 3'b111);
    check("fifo_has_bytes", 32'(dut.level[1] != 0), 1);

    // a stopped lane loses its FIFO and sends nothing more
    lane_run[1] = 1'b0;
    wait_cycles(2);
    check("fifo_cleared", {29'd0, dut.level[1]}, 0);
    wait_cycles(8);
    lane1_before = 0;
    foreach (received[n]) if (received[n][9:8] == 2'd1) lane1_before++;
    wait_cycles(60);
    first = 0;
    foreach (received[n]) if (received[n][9:8] == 2'd1) first++;
    check("no_bytes_after_clear", first, lane1_before);

    // clear on read
    lane_run = 3'b000;
    wait_cycles(100);
    overflow_clear = 1'b1;
    wait_cycles(1);
    overflow_clear = 1'b0;
    check("overflow_clear", {29'd0, overflow}, 0);

    check("launch_on_clk_div", launch_errors, 0);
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
