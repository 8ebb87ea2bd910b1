// =============================================================================
// singida_tb.sv
// Self-checking chip testbench for Singida-DEMOD
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module singida_tb;

  // ---------------------------------------------------------------------------
  // Chip registers
  // ---------------------------------------------------------------------------

  localparam logic [6:0] CHIP_ID      = 7'h00;
  localparam logic [6:0] LANE_ON      = 7'h01;
  localparam logic [6:0] LANE_RUN     = 7'h02;
  localparam logic [6:0] SOFT_RESET   = 7'h03;
  localparam logic [6:0] BCAST        = 7'h04;
  localparam logic [6:0] LOCK_IDLE    = 7'h05;
  localparam logic [6:0] BIST_CTRL    = 7'h06;
  localparam logic [6:0] BIST_RESULT0 = 7'h07;
  localparam logic [6:0] OUT_OVERFLOW = 7'h0A;

  // Revision 2.0, where releases 1.x read 0xD3
  localparam logic [7:0] CHIP_ID_VALUE = 8'hD4;

  // Lane register offsets
  localparam logic [4:0] STATUS    = 5'h00;
  localparam logic [4:0] FREQ      = 5'h01;
  localparam logic [4:0] DECIM     = 5'h04;
  localparam logic [4:0] RSTEP     = 5'h05;
  localparam logic [4:0] GAINS     = 5'h08;
  localparam logic [4:0] TGAIN_ACQ = 5'h0A;
  localparam logic [4:0] COEF_ADDR = 5'h10;
  localparam logic [4:0] COEF_DATA = 5'h12;
  localparam logic [4:0] FREQ_EST  = 5'h14;
  localparam logic [4:0] BIT_COUNT = 5'h18;

  // CGAIN_ACQ, CGAIN_TRK, TGAIN_ACQ, TGAIN_TRK, LOCK_TH
  localparam logic [7:0] GAIN_RESET [5] = '{8'hC5, 8'hD7, 8'hD2, 8'hE5, 8'h68};

  // TGAIN_ACQ at reset, also written before every start and after every soft
  // reset. 0xD3, the reset value of releases 1.x, is written where a run
  // needs the smaller timing kick.
  localparam logic [7:0] TGAIN_ACQ_RESET     = 8'hD2;
  localparam logic [7:0] TGAIN_ACQ_RELEASE_1 = 8'hD3;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  localparam int  LANES            = 3;
  localparam real RESET_LOW_NS     = 200.0;
  localparam real RESET_TO_SPI_NS  = 200.0;
  localparam real FULL_LOAD_NS     = 100000.0;
  localparam real ONE_LANE_NS      = 40000.0;
  localparam real IDLE_NS          = 40000.0;
  localparam int  LOCK_SYMBOLS     = 1500;
  localparam real LOCK_WINDOW      = 128.0;
  localparam int  CHECK_BITS       = 96;
  localparam real BITS_PER_KCYCLE  = 51.8;
  localparam int  COEF_WORDS       = 512;
  localparam int  MF_FIRST_WORD    = 256;
  localparam int  MF_MAX_WORDS     = 20;
  localparam int  START_LEAD       = 36;
  localparam real LOCK_QUIET_SYMBOLS = 100.0;
  localparam int  SETTLE_CYCLES    = 40;
  localparam int  STATE_WORDS      = 2048;
  localparam real HOLD_SYMBOLS     = 128.0;
  localparam string CASES          = "tests/cases/";

  // ---------------------------------------------------------------------------
  // Pins and models
  // ---------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire  [11:0] adc_i;
  wire  [11:0] adc_q;
  wire         adc_clk;
  wire  [7:0]  out_data;
  wire  [1:0]  out_lane;
  wire         out_valid;
  wire         out_clk;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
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

  adc_source u_adc (
    .adc_clk (adc_clk),
    .adc_i   (adc_i),
    .adc_q   (adc_q)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  byte_receiver u_rx (
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_lane  (out_lane),
    .out_data  (out_data)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  real         period_ns;
  string       test_name;
  int          seed;
  int          errors;
  real         watchdog_ns;
  logic [2:0]  lane_on_value;
  logic [2:0]  lane_run_value;
  logic [31:0] config_words [16];
  logic [31:0] coefficients [COEF_WORDS];
  int          coefficient_count;
  bit          padded_image;
  int          lane_source [LANES];
  real         symbol_ns;
  bit          record_start;
  bit          record_restarted;
  int          start_samples [$];
  logic [31:0] state_words [STATE_WORDS];
  int          state_checks;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
  endtask

  function automatic int total_errors();
    return errors + u_spi.errors + u_rx.errors;
  endfunction

  // Checks kept outside the bench make their last reports on this event
  event run_ending;

  task automatic finish_run();
    -> run_ending;
    #0;
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    period_ns = 8.6806;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Pad monitors
  // ---------------------------------------------------------------------------
  // lock_low: the pad must stay low (stopped lane, reset). lock_held: the pad
  // must not fall (retune, BIST beside a running lane).

  logic [2:0] lock_low;
  int         sessions [LANES];
  logic [2:0] lock_held;
  int         lock_reports;

  always @(lock or lock_low or lock_held) begin
    for (int k = 0; k < LANES; k++) begin
      if ((lock_low[k] && lock[k] !== 1'b0) || (lock_held[k] && lock[k] !== 1'b1)) begin
        if (lock_reports < 8)
          fail($sformatf("lock[%0d] is %b", k, lock[k]));
        else
          errors++;
        lock_reports++;
      end
    end
  end

  // The first byte of a session leaves after the hold of 128 symbols and 7
  // more bits, counted from the last rise of the lane's lock pad, and within
  // two symbols of that.
  real        lock_rise_ns [LANES];
  bit         first_byte_due [LANES];
  logic [2:0] lock_before;
  int         first_bytes;

  always @(lock) begin
    for (int k = 0; k < LANES; k++)
      if (lock[k] === 1'b1 && lock_before[k] !== 1'b1)
        lock_rise_ns[k] = $realtime;
    lock_before = lock;
  end

  always @(u_rx.byte_seen) begin
    int  lane;
    real symbols;
    lane = u_rx.byte_seen_lane;
    if (lane < LANES && first_byte_due[lane]) begin
      first_byte_due[lane] = 1'b0;
      first_bytes++;
      symbols = (u_rx.byte_seen_ns - lock_rise_ns[lane]) / symbol_ns;
      if (lock_rise_ns[lane] < 0.0)
        fail($sformatf("lane %0d sent its first byte without a lock", lane));
      else if (symbols < HOLD_SYMBOLS + 6.0 || symbols > HOLD_SYMBOLS + 9.0)
        fail($sformatf("lane %0d first byte %0.2f symbols after lock", lane, symbols));
      else
        $display("lane %0d first byte %0.2f symbols after lock", lane, symbols);
    end
  end

  always @(run_ending)
    if (test_name != "spi" && first_bytes == 0)
      fail("no first byte of a session was timed against the hold");

  // Divided clock period, while rst_n stays high outside test mode. Both
  // divided clocks rise with a rising edge of clk_core.
  real adc_clk_rise_ns;
  real reset_rise_ns;
  real clk_core_rise_ns;

  always @(posedge clk_core)
    clk_core_rise_ns = $realtime;

  always @(posedge adc_clk) begin
    real measured;
    measured = $realtime - adc_clk_rise_ns;
    if (rst_n && !test_mode && adc_clk_rise_ns > reset_rise_ns + 20.0 * period_ns) begin
      if (measured < 3.99 * period_ns || measured > 4.01 * period_ns)
        fail($sformatf("adc_clk period %0.3f ns", measured));
      if (out_clk !== adc_clk)
        fail("out_clk and adc_clk differ");
      if (clk_core !== 1'b1 || $realtime - clk_core_rise_ns > 1.0)
        fail($sformatf("adc_clk rises %0.3f ns after a rising edge of clk_core",
                       $realtime - clk_core_rise_ns));
    end
    adc_clk_rise_ns = $realtime;
  end

  // ---------------------------------------------------------------------------
  // SPI access
  // ---------------------------------------------------------------------------

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data);
    logic [15:0] response;
    u_spi.transfer({1'b1, address, data}, 16, response);
  endtask

  // A read returns its data in the next frame, which reads CHIP_ID
  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [15:0] response;
    u_spi.transfer({1'b0, address, 8'h00}, 16, response);
    u_spi.transfer({1'b0, CHIP_ID, 8'h00}, 16, response);
    data = response[7:0];
  endtask

  // Consecutive addresses, pipelined one frame apart
  task automatic spi_read_bytes(input logic [6:0] address, input int count,
                                output logic [31:0] value);
    logic [15:0] response;
    value = '0;
    u_spi.transfer({1'b0, address, 8'h00}, 16, response);
    for (int n = 1; n <= count; n++) begin
      logic [6:0] next;
      next = (n < count) ? 7'(address + n) : CHIP_ID;
      u_spi.transfer({1'b0, next, 8'h00}, 16, response);
      value[8 * (n - 1) +: 8] = response[7:0];
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] expected,
                                 input string name);
    logic [7:0] data;
    spi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %02h, expected %02h", name, data, expected));
  endtask

  function automatic logic [6:0] lane_address(input int lane, input logic [4:0] offset);
    return 7'(32 + 32 * lane) | 7'(offset);
  endfunction

  task automatic lane_write(input int lane, input logic [4:0] offset, input logic [7:0] data);
    spi_write(lane_address(lane, offset), data);
  endtask

  // Lowest byte first, so the value applies as a whole on the last
  task automatic lane_write_bytes(input int lane, input logic [4:0] offset, input int count,
                                  input logic [31:0] value);
    for (int n = 0; n < count; n++)
      lane_write(lane, 5'(offset + n), value[8 * n +: 8]);
  endtask

  task automatic lane_read_bytes(input int lane, input logic [4:0] offset, input int count,
                                 output logic [31:0] value);
    spi_read_bytes(lane_address(lane, offset), count, value);
  endtask

  task automatic expect_lane(input int lane, input logic [4:0] offset, input int count,
                             input logic [31:0] expected, input string name);
    logic [31:0] value;
    lane_read_bytes(lane, offset, count, value);
    if (value !== expected)
      fail($sformatf("lane %0d %s reads %0h, expected %0h", lane, name, value, expected));
  endtask

  task automatic expect_lane_reset(input int lane, input string when);
    expect_lane(lane, STATUS, 1, 32'h00, {"STATUS ", when});
    expect_lane(lane, FREQ, 3, 32'h000000, {"FREQ ", when});
    expect_lane(lane, DECIM, 1, 32'h02, {"DECIM ", when});
    expect_lane(lane, RSTEP, 3, 32'h399999, {"RSTEP ", when});
    expect_lane(lane, COEF_ADDR, 2, 32'h0000, {"COEF_ADDR ", when});
    expect_lane(lane, COEF_DATA, 1, 32'h00, {"COEF_DATA ", when});
    expect_lane(lane, FREQ_EST, 3, 32'h000000, {"FREQ_EST ", when});
    expect_lane(lane, BIT_COUNT, 2, 32'h0000, {"BIT_COUNT ", when});
    for (int n = 0; n < 5; n++)
      expect_lane(lane, 5'(GAINS + n), 1, 32'(GAIN_RESET[n]), {"gain or LOCK_TH ", when});
  endtask

  task automatic set_lane_on(input logic [2:0] value);
    lane_on_value = value;
    spi_write(LANE_ON, {5'b0, value});
  endtask

  task automatic set_lane_run(input logic [2:0] value);
    lane_run_value = value;
    spi_write(LANE_RUN, {5'b0, value});
  endtask

  // Time after a frame's last edge by which the core has acted on it
  task automatic wait_frame_done();
    real target;
    target = u_spi.last_edge_ns + SETTLE_CYCLES * period_ns;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // Next frame starts offset_ns after a rising edge of adc_clk
  task automatic align_frame(input real offset_ns);
    real wait_ns;
    wait_ns = u_spi.ready_ns() - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);
    @(posedge adc_clk);
    #(offset_ns);
  endtask

  // The next frame starts offset_ns after the adc_clk edge that launches a
  // record sample, chosen so that the lane's first sample, lead_samples
  // later, is one of start_samples. The lane model decodes the workload
  // record without a bit error from those samples and the four after them,
  // while a few starts elsewhere give short error bursts after lock. A lane
  // started by LANE_RUN takes its first sample 36 samples after the edge, and
  // one restarted by a soft reset 38 or 39.
  task automatic wait_start_sample(input int lead_samples, input real offset_ns);
    real wait_ns;
    bit  found;
    if (start_samples.size() == 0)
      return;
    wait_ns = u_spi.ready_ns() - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);
    found = 1'b0;
    while (!found) begin
      @(posedge adc_clk);
      foreach (start_samples[n])
        if ((u_adc.index + lead_samples) % u_adc.length == start_samples[n])
          found = 1'b1;
    end
    #(offset_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The lock check starts 1 ns after rst_n falls, once the reset has acted
  task automatic chip_reset(input real low_ns);
    rst_n = 1'b0;
    u_spi.forget();
    u_rx.silence_all();
    lock_held      = 3'b000;
    lane_on_value  = 3'b000;
    lane_run_value = 3'b000;
    #(1.0);
    lock_low = 3'b111;
    reset_held = 1'b1;
    for (int k = 0; k < LANES; k++)
      sessions[k]++;
    #(low_ns - 1.0);
    reset_held = 1'b0;
    rst_n = 1'b1;
    reset_rise_ns = $realtime;
  endtask

  // While rst_n is low outside test mode the divider is stopped with both
  // divided clocks low, and the output bus is low
  bit reset_held        = 1'b0;
  int reset_pin_reports = 0;

  always @(reset_held or test_mode or adc_clk or out_clk or out_valid or out_lane or out_data)
    if (reset_held && test_mode === 1'b0
        && {adc_clk, out_clk, out_valid, out_lane, out_data} !== '0) begin
      if (reset_pin_reports < 8)
        fail($sformatf("adc_clk %b, out_clk %b and bus %b %b %02h during the chip reset",
                       adc_clk, out_clk, out_valid, out_lane, out_data));
      else
        errors++;
      reset_pin_reports++;
    end

  // First frame may start RESET_TO_SPI_NS after the rising edge of rst_n
  task automatic wait_after_reset();
    real target;
    target = reset_rise_ns + RESET_TO_SPI_NS;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // A simulated flop keeps its start state until its reset net falls or it is
  // clocked with the reset low, while the chip resets on the level. From a
  // random start a reset net may already be low, so the first two pulses
  // bring every one of them high and low once:
  // - rst_n falls 1 ns after time zero, before the first clk_core edge, with
  //   spi_cs_n low and test_mode high. The bypass makes the core, divider
  //   and lane resets fall with the pin, because a lane reset flop that
  //   starts at 1 would otherwise hold its lane out of reset on the first
  //   edge, which also clocks a lane whose gate latch starts open;
  // - rst_n is then high for three core edges, until the synchronized core
  //   reset has risen and the lane reset flops have taken the cleared soft
  //   resets, and falls before the gate-enable flops can open a lane clock,
  //   so every lane reset rises and falls;
  // - after a full release every domain has run out of reset, and the last
  //   pulse resets every flop at once. Pads and bus are judged from 1 ns
  //   after it falls, as in chip_reset.
  task automatic power_up();
    rst_n          = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b0;
    lock_low       = 3'b000;
    lock_held      = 3'b000;
    lock_reports   = 0;
    lane_on_value  = 3'b000;
    lane_run_value = 3'b000;
    reset_rise_ns  = 0.0;

    // Pin and frame resets
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    u_spi.deselect();
    #(RESET_LOW_NS - 1.0);

    // Three core edges high, the third 0.27 periods before the fall
    @(posedge clk_core);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    #(2.9 * period_ns);
    rst_n = 1'b0;
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    #(RESET_LOW_NS);

    // Judged reset
    u_rx.enabled = 1'b1;
    chip_reset(RESET_LOW_NS + 0.37 * period_ns);
    wait_after_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Cases and lane setup
  // ---------------------------------------------------------------------------

  task automatic load_case(input string name);
    for (int n = 0; n < 16; n++)
      config_words[n] = '0;
    $readmemh({CASES, name, "_config.hex"}, config_words, 0, 10);
    if (config_words[8] == 0 || config_words[9] == 0) begin
      fail({"case ", name, " has no configuration"});
      return;
    end
    u_adc.load({CASES, name, "_adc.hex"}, int'(config_words[8]));
    u_rx.load({CASES, name, "_bits.hex"}, int'(config_words[9]));
    load_start_samples(name);
    symbol_ns = real'(config_words[10]) / 1000.0 * period_ns;
  endtask

  // Optional list of lane start samples, one a line after comment lines
  task automatic load_start_samples(input string name);
    int    file;
    int    sample;
    string line;
    start_samples.delete();
    file = $fopen({CASES, name, "_starts.hex"}, "r");
    if (file == 0)
      return;
    while ($fgets(line, file) != 0)
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", sample) == 1)
        start_samples.push_back(sample);
    $fclose(file);
  endtask

  function automatic logic [23:0] case_freq(input int lane);
    return config_words[lane_source[lane]][23:0];
  endfunction

  function automatic logic [23:0] case_true_freq(input int lane);
    return config_words[3 + lane_source[lane]][23:0];
  endfunction

  // The lane is programmed as the source lane and must carry its bits
  task automatic mirror_lane(input int lane, input int source);
    lane_source[lane] = source;
    u_rx.source[lane] = source;
  endtask

  task automatic program_lane(input int lane, input bit tgain_acq_too = 1'b1);
    lane_write_bytes(lane, FREQ, 3, 32'(case_freq(lane)));
    lane_write(lane, DECIM, config_words[6][7:0]);
    lane_write_bytes(lane, RSTEP, 3, config_words[7]);
    if (tgain_acq_too)
      lane_write(lane, TGAIN_ACQ, TGAIN_ACQ_RESET);
  endtask

  // Words after the last nonzero one are taken as unused by the lane
  task automatic read_coefficients();
    for (int n = 0; n < COEF_WORDS; n++)
      coefficients[n] = '0;
    $readmemh({CASES, "coefficients.hex"}, coefficients);
    coefficient_count = 0;
    for (int n = 0; n < COEF_WORDS; n++)
      if (coefficients[n] != 0)
        coefficient_count = n + 1;
    if (coefficient_count == 0)
      fail({CASES, "coefficients.hex is missing or empty"});
    if (padded_image)
      pad_matched_filter();
  endtask

  // The same matched filter set between two pairs of opposite taps, at
  // positions 6 and 8. The second word of each pair sits at the end of the
  // twenty, behind zero words. The next sample has arrived by the time those
  // words are read, so they read the pairs' samples one entry further down the
  // line, and each pair cancels only if the line kept its sample whole. The
  // position 8 pair needs the entry beyond the last position.
  task automatic pad_matched_filter();
    logic [31:0] taps [$];
    for (int n = MF_FIRST_WORD; n < coefficient_count; n++)
      taps.push_back(coefficients[n] & 32'h7FFFFFFF);
    for (int n = MF_FIRST_WORD; n < MF_FIRST_WORD + MF_MAX_WORDS; n++)
      coefficients[n] = '0;
    coefficients[MF_FIRST_WORD]     = 32'h00067FFF;
    coefficients[MF_FIRST_WORD + 1] = 32'h00087FFF;
    foreach (taps[t])
      coefficients[MF_FIRST_WORD + 2 + t] = taps[t];
    coefficient_count = MF_FIRST_WORD + MF_MAX_WORDS;
    coefficients[coefficient_count - 2] = 32'h00088001;
    coefficients[coefficient_count - 1] = 32'h80068001;
  endtask

  // Broadcast to every lane that is on, with every lane OFF
  task automatic load_coefficients();
    read_coefficients();
    spi_write(BCAST, {5'b0, lane_on_value});
    lane_write_bytes(0, COEF_ADDR, 2, 32'h0);
    for (int n = 0; n < coefficient_count; n++)
      for (int b = 0; b < 4; b++)
        lane_write(0, COEF_DATA, coefficients[n][8 * b +: 8]);
    spi_write(BCAST, 8'h00);
    for (int k = 0; k < LANES; k++)
      if (lane_on_value[k])
        expect_lane(k, COEF_ADDR, 2, 32'(coefficient_count % 512), "COEF_ADDR after load");
  endtask

  // A lane cannot lock within its first lock window, so its pad must stay low
  // for the first LOCK_QUIET_SYMBOLS of a session. The release is dropped if
  // the session has ended by then.
  task automatic hold_lock_low(input logic [2:0] lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        lock_low[k] = 1'b1;
        sessions[k]++;
        first_byte_due[k] = 1'b1;
        lock_rise_ns[k]   = -1.0;
        fork
          automatic int lane = k;
          automatic int session = sessions[k];
          begin
            #(LOCK_QUIET_SYMBOLS * symbol_ns);
            if (sessions[lane] == session)
              lock_low[lane] = 1'b0;
          end
        join_none
      end
  endtask

  task automatic start_lanes(input logic [2:0] lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        u_rx.start_lane(k);
    hold_lock_low(lanes);
    if (!record_restarted)
      wait_start_sample(START_LEAD, 0.5);
    set_lane_run(lane_run_value | lanes);
  endtask

  // Once the core has acted, a stopped lane sends no byte and its lock is low
  task automatic stop_lanes(input logic [2:0] lanes, input bit clock_too);
    set_lane_run(lane_run_value & ~lanes);
    if (clock_too)
      set_lane_on(lane_on_value & ~lanes);
    wait_frame_done();
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        u_rx.silence_lane(k);
        lock_low[k] = 1'b1;
        sessions[k]++;
      end
  endtask

  // Later steps depend on a wait, so a failed one ends the run
  task automatic wait_lock(input logic [2:0] lanes, input real timeout_ns, input string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while ((lock & lanes) != lanes && $realtime < deadline)
      #(200.0);
    if ((lock & lanes) != lanes) begin
      fail($sformatf("%s: lock %b, waited for %b", what, lock, lanes));
      finish_run();
    end
  endtask

  task automatic wait_lock_loss(input int lane, input real timeout_ns, input string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (lock[lane] !== 1'b0 && $realtime < deadline)
      #(200.0);
    if (lock[lane] !== 1'b0) begin
      fail($sformatf("%s: lock[%0d] still high", what, lane));
      finish_run();
    end
  endtask

  // Inside the hold the lane tracks, shows its lock and has sent no bit
  task automatic expect_holding(input int lane, input string when);
    logic [7:0] data;
    expect_lane(lane, BIT_COUNT, 2, 32'h0000, {"BIT_COUNT ", when});
    expect_lane(lane, STATUS, 1, 32'h05, {"STATUS ", when});
    spi_read(LOCK_IDLE, data);
    if (data[lane] !== 1'b1 || data[4 + lane] !== 1'b0)
      fail($sformatf("LOCK_IDLE %02h %s", data, when));
  endtask

  // The record sample that the lane takes first
  task automatic start_on_sample(input int lane, input int sample);
    int kept [$];
    kept = start_samples;
    start_samples = '{sample};
    u_rx.start_lane(lane);
    hold_lock_low(3'(1 << lane));
    wait_start_sample(START_LEAD, 0.5);
    set_lane_run(lane_run_value | 3'(1 << lane));
    start_samples = kept;
  endtask

  // Every lane in the mask has aligned and checked at least bits_wanted bits.
  // A lane whose first bits matched nowhere ends the wait at once.
  task automatic wait_bits(input logic [2:0] lanes, input int bits_wanted,
                           input real timeout_ns, input string what);
    real deadline;
    bit  done;
    bit  lost;
    deadline = $realtime + timeout_ns;
    done = 1'b0;
    lost = 1'b0;
    while (!done && !lost && $realtime < deadline) begin
      done = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (lanes[k] && !(u_rx.aligned[k] && u_rx.received[k] >= bits_wanted))
          done = 1'b0;
        if (lanes[k] && !u_rx.armed[k])
          lost = 1'b1;
      end
      if (!done && !lost)
        #(500.0);
    end
    if (!done) begin
      for (int k = 0; k < LANES; k++)
        if (lanes[k] && !(u_rx.aligned[k] && u_rx.received[k] >= bits_wanted))
          fail($sformatf("%s: lane %0d has %0d bits, aligned %b, lock %b",
                         what, k, u_rx.received[k], u_rx.aligned[k], lock[k]));
      finish_run();
    end
  endtask

  function automatic real lock_timeout_ns();
    return LOCK_SYMBOLS * symbol_ns;
  endfunction

  // With a lane state file, the record restarts at its start sample on the
  // adc_clk edge before the start frame
  task automatic start_on_record(input logic [2:0] lanes);
    if (record_start) begin
      align_frame(0.5);
      u_adc.restart(int'(state_words[0]));
      record_restarted = 1'b1;
    end
    start_lanes(lanes);
    record_restarted = 1'b0;
  endtask

  // Lanes on, programmed from the case, coefficients loaded, then started. A
  // lane state check can be read before the lanes have locked.
  task automatic bring_up(input logic [2:0] lanes, input int early_check = -1);
    set_lane_on(lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        program_lane(k);
        expect_lane(k, STATUS, 1, 32'h0, "STATUS before start");
      end
    load_coefficients();
    start_on_record(lanes);
    if (early_check >= 0)
      check_state(early_check);
    wait_lock(lanes, lock_timeout_ns(), "acquisition");
    wait_bits(lanes, CHECK_BITS, lock_timeout_ns(), "first bits");
  endtask

  task automatic wait_bytes(input int lane, input int count, input real timeout_ns);
    int  target;
    real deadline;
    target = u_rx.bytes[lane] + count;
    deadline = $realtime + timeout_ns;
    while (u_rx.bytes[lane] < target && $realtime < deadline)
      @(u_rx.byte_seen);
    if (u_rx.bytes[lane] < target) begin
      fail($sformatf("lane %0d sent no byte", lane));
      finish_run();
    end
  endtask

  // Signed distance of two frequency words, modulo 2^24
  function automatic int freq_distance(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return int'(signed'(difference));
  endfunction

  task automatic expect_freq_est(input int lane, input int tolerance);
    logic [31:0] value;
    int          distance;
    lane_read_bytes(lane, FREQ_EST, 3, value);
    distance = freq_distance(value[23:0], case_true_freq(lane));
    if (distance > tolerance || distance < -tolerance)
      fail($sformatf("lane %0d FREQ_EST %06h is %0d from the carrier %06h",
                     lane, value[23:0], distance, case_true_freq(lane)));
    else
      $display("lane %0d FREQ_EST %06h, %0d from the carrier", lane, value[23:0], distance);
  endtask

  // ---------------------------------------------------------------------------
  // Lane state against the model
  // ---------------------------------------------------------------------------
  // NAME_state.hex holds the record sample at which the lanes start, the
  // number of checks and the window, then per check the lane, the ADC sample
  // count after the restart at which its read frames start, and the model's
  // FREQ_EST and BIT_COUNT at each frame of the window.

  task automatic load_state(input string name);
    for (int n = 0; n < STATE_WORDS; n++)
      state_words[n] = '0;
    $readmemh({CASES, name, "_state.hex"}, state_words);
    state_checks = int'(state_words[1]);
    if (state_checks == 0 || state_words[2] == 0)
      fail({"case ", name, " has no lane state"});
    record_start = 1'b1;
  endtask

  function automatic int state_base(input int check);
    return 3 + check * (2 + 2 * int'(state_words[2]));
  endfunction

  // FREQ_EST and BIT_COUNT, each read from its lowest byte, must equal the
  // model's value at one frame of the window. A mirror lane can be read in
  // place of the lane of the check.
  task automatic check_state(input int check, input int reading_lane = -1);
    int          base;
    int          lane;
    int          values;
    int          target;
    logic [31:0] freq_est;
    logic [31:0] bit_count;
    int          freq_at;
    int          count_at;

    base   = state_base(check);
    lane   = (reading_lane >= 0) ? reading_lane : int'(state_words[base]);
    target = int'(state_words[base + 1]);
    values = int'(state_words[2]);
    if (check >= state_checks) begin
      fail($sformatf("no lane state check %0d", check));
      return;
    end
    if (u_adc.launched >= target)
      fail($sformatf("lane state check %0d at sample %0d is late", check, u_adc.launched));
    wait (u_adc.launched >= target);
    align_frame(0.5);
    lane_read_bytes(lane, FREQ_EST, 3, freq_est);
    lane_read_bytes(lane, BIT_COUNT, 2, bit_count);

    freq_at  = -1;
    count_at = -1;
    for (int n = 0; n < values; n++) begin
      if (freq_est[23:0] === state_words[base + 2 + n][23:0] && freq_at < 0)
        freq_at = n;
      if (bit_count[15:0] === state_words[base + 2 + values + n][15:0] && count_at < 0)
        count_at = n;
    end
    if (freq_at < 0)
      fail($sformatf("lane %0d FREQ_EST %06h at sample %0d is none of the model's %06h to %06h",
                     lane, freq_est[23:0], target, state_words[base + 2][23:0],
                     state_words[base + 1 + values][23:0]));
    if (count_at < 0)
      fail($sformatf("lane %0d BIT_COUNT %0d at sample %0d is none of the model's %0d to %0d",
                     lane, bit_count[15:0], target, state_words[base + 2 + values][15:0],
                     state_words[base + 1 + 2 * values][15:0]));
    $display("lane %0d state at sample %0d: FREQ_EST %06h (frame %0d), BIT_COUNT %0d (frame %0d)",
             lane, target, freq_est[23:0], freq_at, bit_count[15:0], count_at);
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------
  // Windows run from one byte arrival to another. The rate is summed over the
  // lanes, each taken between its own first and last byte in the window.

  task automatic test_workload();
    real full_start_ns;
    real full_end_ns;
    real one_start_ns;
    real one_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    real rate;
    logic [7:0] data;

    // Lane 1's timing detector sees x_mid = -x_on in ACQUIRE, where the error
    // must be 0. Check 9 reads the lane in its hold, where a loop that had
    // moved on that tie would show another FREQ_EST.
    watchdog_ns = 5.0e6 + 4.0 * lock_timeout_ns();
    bring_up(3'b111, 9);
    for (int check = 0; check < 3; check++)
      check_state(check);

    // Full load
    @(u_rx.byte_seen);
    full_start_ns = $realtime;
    u_rx.open_window();
    #(FULL_LOAD_NS);
    @(u_rx.byte_seen);
    full_end_ns = $realtime;
    u_rx.close_window();
    for (int check = 3; check < 6; check++)
      check_state(check);

    rate = 0.0;
    for (int k = 0; k < LANES; k++) begin
      real lane_rate;
      lane_rate = 1000.0 * u_rx.window_rate(k, period_ns);
      $display("lane %0d: %0d bytes in window, %0.3f bits per 1000 cycles",
               k, u_rx.window_bytes[k], lane_rate);
      rate += lane_rate;
    end
    if (rate < BITS_PER_KCYCLE)
      fail($sformatf("bits_per_kcycle %0.3f is below %0.1f", rate, BITS_PER_KCYCLE));

    // One lane
    stop_lanes(3'b110, 1'b1);
    #(2000.0);
    expect_register(LOCK_IDLE, 8'h61, "LOCK_IDLE with lane 0 alone");
    @(u_rx.byte_seen);
    one_start_ns = $realtime;
    #(ONE_LANE_NS);
    @(u_rx.byte_seen);
    one_end_ns = $realtime;
    check_state(6);

    // Idle with SPI frames running
    stop_lanes(3'b001, 1'b1);
    #(2000.0);
    idle_start_ns = $realtime;
    while ($realtime < idle_start_ns + IDLE_NS)
      expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE at idle");
    idle_end_ns = $realtime;
    expect_register(OUT_OVERFLOW, 8'h00, "OUT_OVERFLOW");

    // A start clears the datapath, so lane 0 switched on and started again on
    // the same samples must follow the model as after reset. Lane 1 runs
    // beside it on lane 0's configuration with TGAIN_ACQ written to 0xD3.
    // The two timing kicks show in FREQ_EST during ACQUIRE, where the model
    // values of the two settings have nothing in common.
    set_lane_on(3'b011);
    mirror_lane(1, 0);
    program_lane(1);
    lane_write(1, TGAIN_ACQ, TGAIN_ACQ_RELEASE_1);
    expect_lane(1, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RELEASE_1), "TGAIN_ACQ of the mirror");
    expect_lane(0, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ kept");
    start_on_record(3'b011);
    check_state(7, 1);
    check_state(8);
    wait_lock(3'b011, lock_timeout_ns(), "restart");
    check_state(0);
    stop_lanes(3'b011, 1'b1);
    mirror_lane(1, 1);

    // Two starts that fail on release 1.1's lane. Lane 2 from sample 8,487,
    // at TGAIN_ACQ 0xD3, makes wrong bits right after lock without the hold,
    // and lane 1 from sample 9,980 loses its first lock inside the hold.
    set_lane_on(3'b110);
    program_lane(1);
    program_lane(2);
    lane_write(2, TGAIN_ACQ, TGAIN_ACQ_RELEASE_1);
    start_on_sample(2, 8487);
    start_on_sample(1, 9980);
    wait_lock(3'b010, lock_timeout_ns(), "lane 1 from 9980");
    wait_lock_loss(1, 2.0 * LOCK_WINDOW * symbol_ns, "lane 1 from 9980");
    expect_lane(1, BIT_COUNT, 2, 32'h0000, "BIT_COUNT after a loss of lock in the hold");
    expect_lane(1, STATUS, 1, 32'h02, "STATUS after a loss of lock in the hold");
    wait_lock(3'b110, lock_timeout_ns(), "relock");
    expect_holding(1, "inside the second hold");
    wait_bits(3'b110, CHECK_BITS, lock_timeout_ns(), "bits after the hold");
    stop_lanes(3'b110, 1'b1);

    $display("FIGURE bits_per_kcycle %0.3f", rate);
    $display("FIGURE full_load_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_load_end_ns %0.1f", full_end_ns);
    $display("FIGURE one_lane_start_ns %0.1f", one_start_ns);
    $display("FIGURE one_lane_end_ns %0.1f", one_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Single lane at another rate
  // ---------------------------------------------------------------------------

  // With a mirror, a second lane runs on the same configuration and is read
  // in place of the first at the last state check
  task automatic test_rate(input int lane, input int tolerance, input int mirror = -1);
    logic [31:0] count;
    logic [2:0]  lanes;

    watchdog_ns = 3.0e6 + 2.0 * lock_timeout_ns() + (CHECK_BITS + 64) * symbol_ns;
    lanes = 3'(1 << lane);
    if (mirror >= 0) begin
      mirror_lane(mirror, lane);
      lanes[mirror] = 1'b1;
    end
    bring_up(lanes);
    wait_bits(lanes, CHECK_BITS + 64, (CHECK_BITS + 64) * symbol_ns * 1.2, "later bits");
    expect_freq_est(lane, tolerance);
    for (int check = 0; check < state_checks; check++)
      check_state(check, (check == state_checks - 1) ? mirror : -1);

    lane_read_bytes(lane, BIT_COUNT, 2, count);
    if (count < 32'(CHECK_BITS + 64))
      fail($sformatf("lane %0d BIT_COUNT %0d is below the %0d bits received",
                     lane, count, CHECK_BITS + 64));
    stop_lanes(lanes, 1'b0);
    #(20.0 * symbol_ns);
  endtask

  // ---------------------------------------------------------------------------
  // SPI and register map
  // ---------------------------------------------------------------------------

  task automatic test_spi();
    logic [15:0] response;
    logic [31:0] value;
    logic [7:0]  data;

    watchdog_ns = 2.0e6;

    // Write in the first frame after reset, then read it back
    spi_write(BCAST, 8'h05);
    expect_register(BCAST, 8'h05, "BCAST written in the first frame");
    spi_write(BCAST, 8'h00);

    // Reset values
    expect_register(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
    expect_register(LANE_ON, 8'h00, "LANE_ON");
    expect_register(LANE_RUN, 8'h00, "LANE_RUN");
    expect_register(SOFT_RESET, 8'h00, "SOFT_RESET");
    expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE");
    expect_register(BIST_CTRL, 8'h00, "BIST_CTRL");
    for (int k = 0; k < LANES; k++)
      expect_register(7'(BIST_RESULT0 + k), 8'h00, "BIST_RESULT");
    expect_register(OUT_OVERFLOW, 8'h00, "OUT_OVERFLOW");
    expect_register(7'h0B, 8'h00, "unused chip address 0x0B");
    expect_register(7'h1F, 8'h00, "unused chip address 0x1F");

    // Lanes off: writes dropped, reads zero
    lane_write_bytes(1, FREQ, 3, 32'h123456);
    expect_lane(1, DECIM, 1, 32'h0, "DECIM with the lane off");
    for (int k = 0; k < LANES; k += 2) begin
      lane_write(k, DECIM, 8'h10);
      expect_lane(k, DECIM, 1, 32'h0, "DECIM written with the lane off");
    end
    set_lane_on(3'b111);
    expect_lane(1, FREQ, 3, 32'h0, "FREQ written while off");
    for (int k = 0; k < LANES; k += 2)
      expect_lane(k, DECIM, 1, 32'h02, "DECIM written while off");

    // Lane reset values
    for (int k = 0; k < LANES; k++)
      expect_lane_reset(k, "after reset");

    // TGAIN_ACQ resets to 0xD2 and takes 0xD3 and 0xD2 again
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ after reset");
      lane_write(k, TGAIN_ACQ, TGAIN_ACQ_RELEASE_1);
      expect_lane(k, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RELEASE_1), "TGAIN_ACQ written 0xD3");
      lane_write(k, TGAIN_ACQ, TGAIN_ACQ_RESET);
      expect_lane(k, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ written 0xD2");
    end

    // Every writable lane register reads back its own pattern once all of
    // them are written, then returns to its reset value
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 5; n++)
        lane_write(k, 5'(GAINS + n), 8'(8'h3C + 8'h11 * n + k));
      lane_write_bytes(k, FREQ, 3, 32'h5A3C96 + 32'(k));
      lane_write_bytes(k, RSTEP, 3, 32'h2C5A96 + 32'(k));
      lane_write_bytes(k, COEF_ADDR, 2, 32'h0155 + 32'(k));
    end
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 5; n++)
        expect_lane(k, 5'(GAINS + n), 1, 32'(8'h3C + 8'h11 * n + k), "gain or LOCK_TH written");
      expect_lane(k, FREQ, 3, 32'h5A3C96 + 32'(k), "FREQ written");
      expect_lane(k, RSTEP, 3, 32'h2C5A96 + 32'(k), "RSTEP written");
      expect_lane(k, COEF_ADDR, 2, 32'h0155 + 32'(k), "COEF_ADDR written");
    end
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 5; n++)
        lane_write(k, 5'(GAINS + n), GAIN_RESET[n]);
      lane_write_bytes(k, FREQ, 3, 32'h000000);
      lane_write_bytes(k, RSTEP, 3, 32'h399999);
      lane_write_bytes(k, COEF_ADDR, 2, 32'h0000);
    end
    expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE with lanes on");

    // Unused lane offsets read zero and ignore writes
    for (int offset = 5'h0D; offset <= 5'h1F; offset++) begin
      if (offset inside {5'h10, 5'h11, 5'h12, 5'h14, 5'h15, 5'h16, 5'h18, 5'h19})
        continue;
      lane_write(2, 5'(offset), 8'hA5);
      expect_lane(2, 5'(offset), 1, 32'h0, $sformatf("unused offset %02h", offset));
    end

    // Shadowed write applies on its highest byte
    lane_write(0, FREQ, 8'h11);
    lane_write(0, 5'(FREQ + 1), 8'h22);
    expect_lane(0, FREQ, 3, 32'h000000, "FREQ before its high byte");
    lane_write(0, 5'(FREQ + 2), 8'h33);
    expect_lane(0, FREQ, 3, 32'h332211, "FREQ after its high byte");
    lane_write(0, 5'(FREQ + 2), 8'h44);
    expect_lane(0, FREQ, 3, 32'h442211, "FREQ after its high byte alone");

    // Lower bytes stay in the shadow through accesses to other lanes, and
    // the highest byte alone applies them again
    for (int k = 0; k < LANES; k++) begin
      lane_write(k, COEF_ADDR, 8'hA5 + 8'(k));
      lane_write((k + 1) % LANES, 5'(GAINS + 4), 8'h5C);
      expect_lane((k + 2) % LANES, STATUS, 1, 32'h00, "STATUS");
      lane_write(k, 5'(COEF_ADDR + 1), 8'h01);
      expect_lane(k, COEF_ADDR, 2, 32'h01A5 + 32'(k), "COEF_ADDR after other accesses");
      lane_write(k, 5'(COEF_ADDR + 1), 8'h00);
      expect_lane(k, COEF_ADDR, 2, 32'h00A5 + 32'(k), "COEF_ADDR after its high byte alone");
      lane_write((k + 1) % LANES, 5'(GAINS + 4), GAIN_RESET[4]);
    end
    lane_write_bytes(0, FREQ, 3, 32'h000000);
    for (int k = 0; k < LANES; k++)
      lane_write_bytes(k, COEF_ADDR, 2, 32'h0000);

    // Broadcast reaches the lanes in the mask that are on
    spi_write(BCAST, 8'h06);
    lane_write(0, DECIM, 8'h10);
    expect_lane(0, DECIM, 1, 32'h10, "DECIM lane 0 by address");
    expect_lane(1, DECIM, 1, 32'h10, "DECIM lane 1 by broadcast");
    expect_lane(2, DECIM, 1, 32'h10, "DECIM lane 2 by broadcast");
    set_lane_on(3'b011);
    lane_write(1, DECIM, 8'h20);
    set_lane_on(3'b111);
    expect_lane(1, DECIM, 1, 32'h20, "DECIM lane 1 by address");
    expect_lane(2, DECIM, 1, 32'h10, "DECIM broadcast to a lane that is off");
    spi_write(BCAST, 8'h00);
    lane_write(2, DECIM, 8'h08);
    expect_lane(1, DECIM, 1, 32'h20, "DECIM lane 1 without broadcast");

    // Coefficient address counting and wrap
    lane_write_bytes(1, COEF_ADDR, 2, 32'h01FF);
    expect_lane(1, COEF_ADDR, 2, 32'h01FF, "COEF_ADDR");
    for (int b = 0; b < 3; b++)
      lane_write(1, COEF_DATA, 8'h00);
    expect_lane(1, COEF_ADDR, 2, 32'h01FF, "COEF_ADDR after three bytes");
    lane_write(1, COEF_DATA, 8'h00);
    expect_lane(1, COEF_ADDR, 2, 32'h0000, "COEF_ADDR after wrap");
    lane_write(1, COEF_DATA, 8'h00);
    lane_write_bytes(1, COEF_ADDR, 2, 32'h0040);
    for (int b = 0; b < 4; b++)
      lane_write(1, COEF_DATA, 8'h00);
    expect_lane(1, COEF_ADDR, 2, 32'h0041, "COEF_ADDR byte count cleared by address write");

    // Frames cut after each number of edges change nothing
    spi_write(BCAST, 8'h00);
    u_spi.transfer({1'b0, BCAST, 8'h00}, 16, response);
    for (int edges = 1; edges < 16; edges++)
      u_spi.transfer({1'b1, BCAST, 8'h07}, edges, response);
    u_spi.transfer({1'b0, CHIP_ID, 8'h00}, 16, response);
    if (response !== 16'h8400)
      fail($sformatf("response after cut frames %04h, expected 8400", response));

    // cs_n rising 0 and 40 ns after the 16th edge, across the core clock phase
    for (int step = 0; step < 16; step++) begin
      align_frame(period_ns * (step % 4) + period_ns * (step / 4) / 4.0 + 0.01);
      u_spi.tail_ns = (step < 8) ? 0.0 : 40.0;
      spi_write(BCAST, 8'(step % 8));
      u_spi.tail_ns = (step < 8) ? 40.0 : 0.0;
      spi_read(BCAST, data);
      if (data !== 8'(step % 8))
        fail($sformatf("BCAST %02h after step %0d of the cs_n sweep", data, step));
    end
    u_spi.tail_ns = 20.0;
    spi_write(BCAST, 8'h00);

    // Read pipeline: each frame answers the one before
    u_spi.transfer({1'b0, LANE_ON, 8'h00}, 16, response);
    u_spi.transfer({1'b0, lane_address(1, DECIM), 8'h00}, 16, response);
    if (response !== {1'b1, LANE_ON, 8'h07})
      fail($sformatf("pipelined LANE_ON response %04h", response));
    u_spi.transfer({1'b1, BCAST, 8'h00}, 16, response);
    if (response !== {1'b1, lane_address(1, DECIM), 8'h20})
      fail($sformatf("pipelined DECIM response %04h", response));
    u_spi.transfer({1'b0, CHIP_ID, 8'h00}, 16, response);
    if (response !== 16'h0000)
      fail($sformatf("response after a write %04h", response));
    u_spi.transfer({1'b0, CHIP_ID, 8'h00}, 16, response);
  endtask

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  task automatic run_bist(input logic [2:0] lanes, input logic [7:0] expected [3],
                          input bit try_busy_write);
    logic [7:0] data;

    spi_write(BIST_CTRL, {1'b1, 4'b0, lanes});
    spi_read(BIST_CTRL, data);
    if (!data[7])
      fail("BIST_CTRL not busy after start");
    expect_register(BIST_RESULT0, 8'h00, "BIST_RESULT0 while busy");
    if (try_busy_write)
      spi_write(BIST_CTRL, 8'h81);
    finish_bist(lanes, expected);
  endtask

  task automatic finish_bist(input logic [2:0] lanes, input logic [7:0] expected [3]);
    logic [7:0] data;
    real        deadline;

    data = 8'h80;
    deadline = $realtime + 2.0e6;
    while (data[7] && $realtime < deadline)
      spi_read(BIST_CTRL, data);
    if (data[7])
      fail("BIST still busy");
    if (data !== {5'b0, lanes})
      fail($sformatf("BIST_CTRL %02h after BIST, expected %02h", data, lanes));
    for (int k = 0; k < LANES; k++) begin
      spi_read(7'(BIST_RESULT0 + k), data);
      if (data !== expected[k])
        fail($sformatf("BIST_RESULT%0d reads %02h, expected %02h", k, data, expected[k]));
    end
  endtask

  task automatic test_bist();
    logic [7:0] expected [3];

    watchdog_ns = 8.0e6 + 4.0 * lock_timeout_ns();

    // All lanes off: the BIST select opens their clocks
    expected = '{8'h01, 8'h01, 8'h01};
    run_bist(3'b111, expected, 1'b1);
    expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE after BIST");

    // A soft reset about 768 cycles into the test, in the first half of
    // element 1, makes every lane miss the w1 writes of a few words below
    // 256. Element 2 must then flag all three memories of every lane.
    spi_write(BIST_CTRL, 8'h87);
    #(u_spi.last_edge_ns + 768.0 * period_ns - 1240.0 - $realtime);
    spi_write(SOFT_RESET, 8'h07);
    expected = '{8'h1D, 8'h1D, 8'h1D};
    finish_bist(3'b111, expected);

    // Lanes whose run input rose during the test stay in BIST, but once
    // reset they wait in OFF until the select falls and never report done.
    // The DRAIN time-out must then report all three fail flags.
    spi_write(BIST_CTRL, 8'h87);
    set_lane_on(3'b111);
    set_lane_run(3'b111);
    spi_write(SOFT_RESET, 8'h07);
    finish_bist(3'b111, expected);
    stop_lanes(3'b111, 1'b1);

    // Lane 1 running: skipped, and its traffic continues undisturbed
    bring_up(3'b111);
    stop_lanes(3'b101, 1'b1);
    wait_bits(3'b010, u_rx.received[1] + 16, 64.0 * symbol_ns, "lane 1 before BIST");
    lock_held = 3'b010;
    expected = '{8'h01, 8'h02, 8'h01};
    run_bist(3'b111, expected, 1'b0);
    wait_bits(3'b010, u_rx.received[1] + 32, 64.0 * symbol_ns, "lane 1 after BIST");
    lock_held = 3'b000;

    // Lane 0 alone again, so results of the others clear
    expected = '{8'h01, 8'h00, 8'h00};
    run_bist(3'b001, expected, 1'b0);

    // BIST leaves every coefficient word of a tested lane at 0, so lanes 0
    // and 2, started without a reload, see no symbol in phase. They must
    // stay in ACQUIRE, unlocked and silent, for three lock windows. Their
    // lock pads are judged once the start frame has acted.
    set_lane_on(3'b111);
    lock_low = 3'b000;
    set_lane_run(3'b111);
    wait_frame_done();
    lock_low = 3'b101;
    #(3.0 * LOCK_WINDOW * symbol_ns);
    expect_lane(0, STATUS, 1, 32'h02, "STATUS on the image left by BIST");
    expect_lane(0, BIT_COUNT, 2, 32'h0, "BIT_COUNT on the image left by BIST");
    expect_lane(2, STATUS, 1, 32'h02, "STATUS on the image left by BIST");
    expect_lane(2, BIT_COUNT, 2, 32'h0, "BIT_COUNT on the image left by BIST");

    // Reloaded, the same lanes lock and align again
    stop_lanes(3'b111, 1'b1);
    bring_up(3'b101);
  endtask

  // ---------------------------------------------------------------------------
  // Lane control
  // ---------------------------------------------------------------------------

  task automatic retune(input int lane, input logic [23:0] value);
    int checked_before;
    checked_before = u_rx.checked[lane];
    lock_held[lane] = 1'b1;
    lane_write_bytes(lane, FREQ, 3, 32'(value));
    wait_bits(3'(1 << lane), u_rx.received[lane] + 48, 96.0 * symbol_ns, "after retune");
    expect_lane(lane, FREQ, 3, 32'(value), "FREQ after retune");
    lock_held[lane] = 1'b0;
    if (u_rx.checked[lane] < checked_before + 48)
      fail($sformatf("lane %0d checked no bits after retune", lane));
  endtask

  task automatic test_lane_control();
    logic [31:0] value;
    logic [7:0]  data;
    int          bits_before;

    watchdog_ns = 7.0e6 + 8.0 * lock_timeout_ns();
    padded_image = 1'b1;
    bring_up(3'b111);

    // Coefficient bytes to a running lane are dropped and not counted
    lane_write_bytes(2, COEF_ADDR, 2, 32'h0005);
    for (int b = 0; b < 4; b++)
      lane_write(2, COEF_DATA, 8'hFF);
    expect_lane(2, COEF_ADDR, 2, 32'h0005, "COEF_ADDR of a running lane");

    // Retune a tracking lane across byte boundaries of FREQ
    retune(1, 24'hFFFFFF);
    retune(1, 24'h000000);

    // Stop lane 0 in mid-traffic, then restart it
    wait_bytes(0, 1, 20.0 * symbol_ns);
    #(3.0 * symbol_ns);
    stop_lanes(3'b001, 1'b0);
    #(16.0 * symbol_ns);
    expect_lane(0, STATUS, 1, 32'h00, "STATUS of a stopped lane");
    spi_read(LOCK_IDLE, data);
    if (data[4] !== 1'b1 || data[0] !== 1'b0)
      fail($sformatf("LOCK_IDLE %02h after lane 0 stopped", data));
    start_lanes(3'b001);
    wait_lock(3'b001, lock_timeout_ns(), "restart");

    // Stop lane 0 inside its hold, then start it again for a new hold
    #(32.0 * symbol_ns);
    expect_holding(0, "inside the hold");
    stop_lanes(3'b001, 1'b0);
    #(16.0 * symbol_ns);
    expect_lane(0, STATUS, 1, 32'h00, "STATUS after a stop in the hold");
    spi_read(LOCK_IDLE, data);
    if (data[4] !== 1'b1 || data[0] !== 1'b0)
      fail($sformatf("LOCK_IDLE %02h after a stop in the hold", data));
    start_lanes(3'b001);
    wait_lock(3'b001, lock_timeout_ns(), "restart after a stop in the hold");
    wait_bits(3'b001, CHECK_BITS, lock_timeout_ns(), "bits after restart");

    // Clearing LANE_ON alone stops a running lane, and setting it restarts it
    wait_bytes(2, 1, 20.0 * symbol_ns);
    #(5.0 * symbol_ns);
    set_lane_on(3'b011);
    wait_frame_done();
    u_rx.silence_lane(2);
    lock_low[2] = 1'b1;
    sessions[2]++;
    #(16.0 * symbol_ns);
    spi_read(LOCK_IDLE, data);
    if (data[6] !== 1'b1 || data[2] !== 1'b0)
      fail($sformatf("LOCK_IDLE %02h after LANE_ON[2] cleared", data));
    expect_lane(2, STATUS, 1, 32'h00, "STATUS read with the clock off");
    u_rx.start_lane(2);
    hold_lock_low(3'b100);
    set_lane_on(3'b111);
    wait_lock(3'b100, lock_timeout_ns(), "LANE_ON set again");
    wait_bits(3'b100, CHECK_BITS, lock_timeout_ns(), "bits after LANE_ON");
    expect_lane(2, FREQ, 3, 32'(case_freq(2)), "FREQ kept while the clock was off");

    // Bit counter against the bytes received
    bits_before = u_rx.received[2];
    lane_read_bytes(2, BIT_COUNT, 2, value);
    if (int'(value) < bits_before || int'(value) > bits_before + 8 * 6 + 8)
      fail($sformatf("lane 2 BIT_COUNT %0d against %0d bits received", value, bits_before));

    packer_turns();

    // Everything off at the end
    stop_lanes(3'b111, 1'b1);
    #(2000.0);
    expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE after all stopped");
    expect_register(OUT_OVERFLOW, 8'h00, "OUT_OVERFLOW");
  endtask

  // ---------------------------------------------------------------------------
  // Packer turns
  // ---------------------------------------------------------------------------
  // A lane's byte is granted in the cycle before a strobe and leaves on the
  // strobe, unless the lane is cleared in the strobe cycle, when the byte is
  // lost with the FIFO. The stop must therefore land in exactly that cycle.
  // After a chip reset the lanes are started on the record restarted at one
  // sample, so each start sends the same bytes in the same core cycles. The
  // first start records when lanes 1 and 2 send their REPLAY_BYTE-th byte,
  // and the next two clear lane 2 by LANE_RUN and lane 1 by its soft reset
  // in the strobe cycle that would serve it. The board sees a byte two
  // out_clk edges after its strobe, and a write acts on the fourth core edge
  // after its 16th spi_sclk edge.

  localparam int REPLAY_SAMPLE = 6160;
  localparam int REPLAY_BYTE   = 8;

  real arrival_ns    [LANES][REPLAY_BYTE];
  int  arrival_count [LANES];
  bit  recording;

  always @(u_rx.byte_seen)
    if (recording && arrival_count[u_rx.byte_seen_lane] < REPLAY_BYTE) begin
      arrival_ns[u_rx.byte_seen_lane][arrival_count[u_rx.byte_seen_lane]] = u_rx.byte_seen_ns;
      arrival_count[u_rx.byte_seen_lane]++;
    end

  task automatic replay_start(output real restart_ns);
    chip_reset(RESET_LOW_NS);
    wait_after_reset();
    set_lane_on(3'b111);
    for (int k = 0; k < LANES; k++)
      program_lane(k);
    for (int k = 0; k < LANES; k++)
      arrival_count[k] = 0;
    align_frame(0.5);
    restart_ns = $realtime - 0.5;
    u_adc.restart(REPLAY_SAMPLE);
    record_restarted = 1'b1;
    start_lanes(3'b111);
    record_restarted = 1'b0;
  endtask

  // The write acts at the start of the strobe cycle that serves the lane's
  // byte, and from the board edge of that byte the lane must be silent
  task automatic clear_on_strobe(input int lane, input real strobe_ns,
                                 input logic [6:0] address, input logic [7:0] data);
    real frame_ns;
    frame_ns = strobe_ns - 3.5 * period_ns - 40.0 - 15.0 * 80.0;
    if (frame_ns < u_spi.ready_ns())
      fail($sformatf("no time for the frame that clears lane %0d", lane));
    fork
      automatic real silent_ns = strobe_ns + 8.0 * period_ns - 1.0;
      automatic int  lane_id   = lane;
      begin
        #(silent_ns - $realtime);
        if (arrival_count[lane_id] != REPLAY_BYTE - 1)
          fail($sformatf("lane %0d sent %0d bytes before the strobe of byte %0d",
                         lane_id, arrival_count[lane_id], REPLAY_BYTE));
        u_rx.silence_lane(lane_id);
      end
    join_none
    #(frame_ns - $realtime);
    spi_write(address, data);
  endtask

  task automatic packer_turns();
    real restart_ns;
    real serve_ns [LANES];

    recording = 1'b1;
    replay_start(restart_ns);
    wait_lock(3'b111, lock_timeout_ns(), "replayed start");
    while (arrival_count[1] < REPLAY_BYTE || arrival_count[2] < REPLAY_BYTE)
      @(u_rx.byte_seen);
    for (int k = 1; k < LANES; k++)
      serve_ns[k] = arrival_ns[k][REPLAY_BYTE - 1] - 8.0 * period_ns - restart_ns;

    // Lane 2 stopped by LANE_RUN in the strobe cycle of its byte
    replay_start(restart_ns);
    clear_on_strobe(2, restart_ns + serve_ns[2], LANE_RUN, 8'h03);
    lane_run_value = 3'b011;
    wait_frame_done();
    lock_low[2] = 1'b1;
    sessions[2]++;
    wait_bits(3'b001, u_rx.received[0] + 32, 64.0 * symbol_ns, "lane 0 beside the stopped lane");
    wait_bits(3'b010, u_rx.received[1] + 32, 64.0 * symbol_ns, "lane 1 beside the stopped lane");

    // Lane 1 soft-reset in the strobe cycle of its byte, then locked again
    replay_start(restart_ns);
    clear_on_strobe(1, restart_ns + serve_ns[1], SOFT_RESET, 8'h02);
    #(8.0 * period_ns + 10.0);
    u_rx.start_lane(1);
    hold_lock_low(3'b010);
    lane_write(1, TGAIN_ACQ, TGAIN_ACQ_RESET);
    wait_lock(3'b111, lock_timeout_ns(), "lock after a soft reset on the strobe");
    wait_bits(3'b111, CHECK_BITS, lock_timeout_ns(), "bits after a soft reset on the strobe");
    recording = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Chip reset
  // ---------------------------------------------------------------------------

  // First frame after a reset, which starts at the earliest time allowed
  localparam int FIRST_READ       = 0;
  localparam int FIRST_WRITE      = 1;
  localparam int FIRST_LANE_WRITE = 2;
  localparam int FIRST_LANE_READ  = 3;

  // Registers at reset, with the first frame after reset a chip register
  // write or read, or a write or read of a lane, which is off and must drop
  // the write and return 0
  task automatic check_after_reset(input int first);
    logic [7:0] data;
    wait_after_reset();
    case (first)
      FIRST_WRITE: begin
        spi_write(BCAST, 8'h03);
        expect_register(BCAST, 8'h03, "BCAST written in the first frame");
        spi_write(BCAST, 8'h00);
      end
      FIRST_LANE_WRITE: begin
        lane_write(1, DECIM, 8'h10);
        set_lane_on(3'b010);
        expect_lane(1, DECIM, 1, 32'h02, "DECIM written in the first frame with the lane off");
        set_lane_on(3'b000);
      end
      FIRST_LANE_READ: begin
        expect_lane(2, FREQ, 1, 32'h00, "FREQ read in the first frame with the lane off");
      end
      default: begin
        expect_register(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID read in the first frame");
        expect_register(BCAST, 8'h00, "BCAST after reset");
      end
    endcase
    expect_register(LANE_ON, 8'h00, "LANE_ON after reset");
    expect_register(LANE_RUN, 8'h00, "LANE_RUN after reset");
    expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE after reset");
  endtask

  task automatic test_reset_chip();
    logic [15:0] response;
    logic [7:0]  data;

    watchdog_ns = 8.0e6 + 4.0 * lock_timeout_ns();
    check_after_reset(FIRST_WRITE);

    // Reset in mid-traffic from a random point of a byte
    bring_up(3'b111);
    #(real'($urandom_range(0, 8000)) / 1000.0 * symbol_ns);
    chip_reset(RESET_LOW_NS);
    check_after_reset(FIRST_READ);

    // Reset at each core cycle of the clk_div frame with samples flowing
    for (int phase = 0; phase < 4; phase++) begin
      set_lane_on(3'b001);
      program_lane(0);
      start_lanes(3'b001);
      #(2000.0 + real'($urandom_range(0, 1000)));
      @(posedge adc_clk);
      #(phase * period_ns + 0.5 + real'($urandom_range(0, 100)) / 100.0 * (period_ns - 1.0));
      chip_reset(RESET_LOW_NS);
      check_after_reset(phase);
    end

    // Reset at each core cycle after the last edge of a frame, which must not
    // act after the reset
    for (int cycle = 0; cycle < 28; cycle++) begin
      align_frame(real'($urandom_range(1, 399)) / 100.0 * period_ns);
      fork
        u_spi.transfer({1'b1, BCAST, 8'h05}, 16, response);
        begin
          #(40.0 + 15.0 * 80.0 + cycle * period_ns);
          chip_reset(RESET_LOW_NS);
        end
      join
      wait_after_reset();
      expect_register(BCAST, 8'h00, $sformatf("BCAST after reset %0d cycles into the frame", cycle));
    end

    // Chip reset at each cycle around a soft reset of every lane. The soft
    // reset flop rises on the fourth core edge after the 16th edge, and the
    // lane resets follow one cycle later for 8 cycles.
    for (int cycle = 2; cycle < 16; cycle++) begin
      align_frame(real'($urandom_range(1, 399)) / 100.0 * period_ns);
      fork
        spi_write(SOFT_RESET, 8'h07);
        begin
          #(40.0 + 15.0 * 80.0 + cycle * period_ns);
          chip_reset(RESET_LOW_NS);
        end
      join
      wait_after_reset();
      expect_register(LOCK_IDLE, 8'h70, $sformatf("LOCK_IDLE after a chip reset %0d cycles into a soft reset", cycle));
    end

    // Chip reset, soft resets and a cut frame together
    set_lane_on(3'b111);
    for (int k = 0; k < LANES; k++)
      program_lane(k);
    start_lanes(3'b111);
    #(20.0 * symbol_ns);
    fork
      spi_write(SOFT_RESET, 8'h07);
      begin
        #(40.0 + 15.0 * 80.0 + real'($urandom_range(8, 30)) * period_ns);
        chip_reset(RESET_LOW_NS);
      end
    join
    fork
      u_spi.transfer({1'b1, LANE_ON, 8'h07}, 9, response);
      begin
        #(40.0 + 4.0 * 80.0);
        chip_reset(RESET_LOW_NS);
      end
    join
    check_after_reset(FIRST_WRITE);

    // Full operation after it all: registers reset, coefficients kept
    set_lane_on(3'b111);
    for (int k = 0; k < LANES; k++)
      expect_lane_reset(k, "after chip reset");
    for (int k = 0; k < LANES; k++)
      program_lane(k);
    start_lanes(3'b111);
    wait_lock(3'b111, lock_timeout_ns(), "acquisition after resets");
    wait_bits(3'b111, CHECK_BITS, lock_timeout_ns(), "bits after resets");
  endtask

  // ---------------------------------------------------------------------------
  // Soft reset and SPI frame clear
  // ---------------------------------------------------------------------------

  // Accesses after a soft reset, rotated so that each comes first once
  localparam int OWN_READ    = 0;
  localparam int OWN_WRITE   = 1;
  localparam int OTHER_WRITE = 2;
  localparam int OTHER_READ  = 3;

  // Soft reset in the middle of a byte, followed in the first frame that the
  // SPI timing allows by an access of the reset lane or of another lane. The
  // lane's registers return to reset values, so lanes away from 0 Hz are
  // stopped, programmed and started again.
  task automatic soft_reset_lanes(input logic [2:0] lanes, input int phase, input int first);
    logic [2:0] reprogram;
    int         lane;
    int         other;
    real        settled_ns;

    lane  = lanes[0] ? 0 : (lanes[1] ? 1 : 2);
    other = !lanes[2] ? 2 : (!lanes[0] ? 0 : 1);
    wait_bytes(lane, 1, 20.0 * symbol_ns);
    #(4.0 * symbol_ns);
    if (start_samples.size() != 0)
      wait_start_sample(START_LEAD, phase * period_ns + 0.3);
    else
      align_frame(phase * period_ns + 0.3);
    spi_write(SOFT_RESET, {5'b0, lanes});

    // Bytes served before the reset may arrive until the frame has acted
    settled_ns = u_spi.last_edge_ns + SETTLE_CYCLES * period_ns;
    fork
      automatic logic [2:0] silenced = lanes;
      automatic real        delay_ns = settled_ns - $realtime;
      begin
        #(delay_ns);
        for (int k = 0; k < LANES; k++)
          if (silenced[k])
            u_rx.silence_lane(k);
        hold_lock_low(silenced);
      end
    join_none

    for (int n = 0; n < 4; n++)
      case ((first + n) % 4)
        OWN_READ:
          expect_lane(lane, COEF_ADDR, 2, 32'h0000, "COEF_ADDR after soft reset");
        OWN_WRITE: begin
          lane_write(lane, DECIM, 8'h03);
          expect_lane(lane, DECIM, 1, 32'h03, "DECIM written after soft reset");
          lane_write(lane, DECIM, config_words[6][7:0]);
        end
        OTHER_WRITE:
          if (lanes != 3'b111) begin
            lane_write(other, 5'(COEF_ADDR + 1), 8'h01);
            expect_lane(other, COEF_ADDR, 2, 32'h0100, "COEF_ADDR of another lane after soft reset");
          end
        default:
          if (lanes != 3'b111)
            expect_lane(other, FREQ, 3, 32'(case_freq(other)), "FREQ of another lane after soft reset");
      endcase

    reprogram = '0;
    for (int k = 0; k < LANES; k++)
      if (lanes[k] && case_freq(k) != 0)
        reprogram[k] = 1'b1;
    for (int k = 0; k < LANES; k++)
      if (lanes[k] && !reprogram[k])
        lane_write(k, TGAIN_ACQ, TGAIN_ACQ_RESET);
    if (reprogram != 0) begin
      set_lane_run(lane_run_value & ~reprogram);
      for (int k = 0; k < LANES; k++)
        if (reprogram[k])
          program_lane(k);
    end
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        expect_lane(k, DECIM, 1, config_words[6], "DECIM after soft reset");
        expect_lane(k, FREQ, 3, 32'(case_freq(k)), "FREQ after soft reset");
      end

    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        u_rx.start_lane(k);
    if (reprogram != 0) begin
      hold_lock_low(reprogram);
      wait_start_sample(START_LEAD, 0.5);
      set_lane_run(lane_run_value | reprogram);
    end
  endtask

  // The lane has sent nothing when the reset comes, and its next TRACK entry
  // starts a new hold
  task automatic soft_reset_in_hold(input int lane);
    logic [2:0] mask;
    mask = 3'(1 << lane);
    #(32.0 * symbol_ns);
    expect_holding(lane, "before a soft reset in the hold");
    spi_write(SOFT_RESET, {5'b0, mask});
    wait_frame_done();
    u_rx.silence_lane(lane);
    hold_lock_low(mask);
    expect_lane(lane, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ after a soft reset in the hold");
    expect_lane(lane, BIT_COUNT, 2, 32'h0000, "BIT_COUNT after a soft reset in the hold");
    set_lane_run(lane_run_value & ~mask);
    program_lane(lane);
    u_rx.start_lane(lane);
    hold_lock_low(mask);
    wait_start_sample(START_LEAD, 0.5);
    set_lane_run(lane_run_value | mask);
  endtask

  // A lane soft-reset with its run input low and started with no TGAIN_ACQ
  // write runs at the reset value. TGAIN_ACQ is written 0xD3 before the
  // reset, so the read-back shows that the reset restored it, and FREQ_EST
  // in ACQUIRE must match the model at 0xD2, whose window shares no value
  // with the model at 0xD3.
  task automatic start_at_reset_value(input int lane, input int check);
    logic [2:0] mask;
    mask = 3'(1 << lane);
    set_lane_on(lane_on_value | mask);
    lane_write(lane, TGAIN_ACQ, TGAIN_ACQ_RELEASE_1);
    spi_write(SOFT_RESET, {5'b0, mask});
    wait_frame_done();
    expect_lane(lane, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ after a soft reset with run low");
    program_lane(lane, 1'b0);
    load_state("workload");
    start_on_record(mask);
    check_state(check);
    stop_lanes(mask, 1'b1);
  endtask

  task automatic test_reset_soft();
    logic [15:0] response;
    logic [7:0]  data;
    logic [2:0]  others;

    watchdog_ns = 7.0e6 + 10.0 * lock_timeout_ns();
    bring_up(3'b111);

    // Each lane alone, the others must run on undisturbed. Lane 0 is reset
    // once more inside the hold that follows.
    for (int k = 0; k < LANES; k++) begin
      others = 3'b111 & ~3'(1 << k);
      lock_held = others;
      soft_reset_lanes(3'(1 << k), k, (k == 0) ? OTHER_READ : ((k == 1) ? OWN_WRITE : OTHER_WRITE));
      wait_lock(3'(1 << k), lock_timeout_ns(), "relock after soft reset");
      if (k == 0) begin
        soft_reset_in_hold(0);
        wait_lock(3'b001, lock_timeout_ns(), "relock after a soft reset in the hold");
      end
      wait_bits(3'(1 << k), CHECK_BITS, lock_timeout_ns(), "bits after soft reset");
      lock_held = 3'b000;
    end

    // All three together
    soft_reset_lanes(3'b111, 3, OWN_READ);
    wait_lock(3'b111, lock_timeout_ns(), "relock after soft reset of all lanes");
    wait_bits(3'b111, CHECK_BITS, lock_timeout_ns(), "bits after soft reset of all lanes");

    // SPI frames cut after each edge in mid-traffic change nothing
    lock_held = 3'b111;
    u_spi.transfer({1'b0, LANE_RUN, 8'h00}, 16, response);
    for (int edges = 1; edges < 16; edges++) begin
      u_spi.extra_lead_ns = real'($urandom_range(0, 100)) / 10.0;
      u_spi.transfer({1'b1, LANE_RUN, 8'h00}, edges, response);
      u_spi.transfer({1'b1, SOFT_RESET, 8'h07}, edges, response);
    end
    u_spi.extra_lead_ns = 0.0;
    u_spi.transfer({1'b0, CHIP_ID, 8'h00}, 16, response);
    if (response !== 16'h8207)
      fail($sformatf("response after cut frames %04h, expected 8207", response));
    wait_bits(3'b111, u_rx.received[0] + 32, 64.0 * symbol_ns, "bits after cut frames");
    lock_held = 3'b000;

    // Soft reset of a lane that is off still resets its registers
    stop_lanes(3'b100, 1'b1);
    spi_write(SOFT_RESET, 8'h04);
    wait_frame_done();
    set_lane_on(3'b111);
    expect_lane_reset(2, "after soft reset with the clock off");
    stop_lanes(3'b011, 1'b1);
    #(2000.0);
    expect_register(LOCK_IDLE, 8'h70, "LOCK_IDLE at the end");

    // Lane 0 from a soft reset at the TGAIN_ACQ reset value (check 10)
    start_at_reset_value(0, 10);
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // With test_mode high, clk_div and clk_spi run on clk_core, the SPI frame
  // logic is no longer cleared by spi_cs_n, and rst_n acts on every domain
  // without its synchronizer (R11). The output bus then runs at the core
  // rate, so the byte checker is switched off.
  task automatic test_test_mode();
    logic [7:0] data;
    int         miso_edges;
    logic       miso_last;
    real        deadline;

    watchdog_ns = 3.0e6 + 2.0 * lock_timeout_ns();
    bring_up(3'b001);
    spi_read(CHIP_ID, data);

    u_rx.enabled = 1'b0;
    @(posedge clk_core);
    #(1.0);
    test_mode = 1'b1;

    // The frame counter steps on clk_core with spi_cs_n high. One edge may
    // come from the clock switch itself.
    miso_edges = 0;
    miso_last  = spi_miso;
    repeat (64) begin
      @(negedge clk_core);
      if (spi_miso !== miso_last)
        miso_edges++;
      miso_last = spi_miso;
    end
    $display("spi_miso changed %0d times in 64 test-mode cycles", miso_edges);
    if (miso_edges < 4)
      fail($sformatf("spi_miso changed %0d times in test mode with spi_cs_n high", miso_edges));

    // A reset while a byte is on the bus clears the bus at once
    deadline = $realtime + 200.0 * symbol_ns;
    while (out_valid !== 1'b1 && $realtime < deadline)
      @(posedge clk_core);
    if (out_valid !== 1'b1)
      fail("no byte on the output bus in test mode");
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    lock_low = 3'b111;
    for (int k = 0; k < LANES; k++)
      sessions[k]++;
    #(1.0);
    if (out_valid !== 1'b0 || out_data !== 8'h00 || out_lane !== 2'b00)
      fail($sformatf("output bus %b %02h %b during a test-mode reset", out_valid, out_data, out_lane));
    #(RESET_LOW_NS - 2.0);
    rst_n = 1'b1;
    #(RESET_LOW_NS);

    // Back to functional mode through an ordinary reset. The divided clocks
    // restart at the switch, so their period is judged from there.
    test_mode = 1'b0;
    reset_rise_ns = $realtime;
    #(RESET_LOW_NS);
    chip_reset(RESET_LOW_NS);
    u_rx.enabled = 1'b1;
    check_after_reset(FIRST_WRITE);

    // Test mode entered at several points of a soft reset of every lane,
    // with scan_en high, then rst_n pulled low. The lane resets must follow
    // rst_n alone. Test mode is left with rst_n low, as a chip reset.
    for (int offset = 0; offset < 18; offset += 3) begin
      align_frame(0.3);
      fork
        spi_write(SOFT_RESET, 8'h07);
        begin
          #(40.0 + 15.0 * 80.0 + offset * period_ns);
          u_rx.enabled = 1'b0;
          test_mode = 1'b1;
          @(posedge clk_core);
          #(1.0);
          scan_en = 1'b1;
          repeat (8)
            @(posedge clk_core);
          #(2.0);
          fork
            chip_reset(RESET_LOW_NS);
            begin
              repeat (2)
                @(posedge clk_core);
              #(1.0);
              scan_en   = 1'b0;
              test_mode = 1'b0;
            end
          join
        end
      join
      u_rx.enabled = 1'b1;
      wait_after_reset();
      expect_register(LOCK_IDLE, 8'h70, $sformatf("LOCK_IDLE after test mode %0d cycles into a soft reset", offset));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    errors      = 0;
    watchdog_ns = 0.0;
    seed        = 1;
    symbol_ns   = 500.0;
    record_start = 1'b0;
    record_restarted = 1'b0;
    state_checks = 0;
    padded_image = 1'b0;
    recording    = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lane_source[k]   = k;
      arrival_count[k] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    u_adc.launch_ns = 2.0 + real'($urandom_range(0, 120)) / 10.0;
    power_up();

    case (test_name)
      "workload": begin
        load_case("workload");
        load_state("workload");
        test_workload();
      end
      "low_rate": begin
        load_case("low_rate");
        test_rate(1, 600);
      end
      "mid_rate": begin
        load_case("mid_rate");
        load_state("mid_rate");
        test_rate(2, 1200, 0);
      end
      "spi": begin
        test_spi();
      end
      "bist": begin
        load_case("workload");
        test_bist();
      end
      "lane_control": begin
        load_case("workload");
        test_lane_control();
      end
      "reset_chip": begin
        load_case("workload");
        test_reset_chip();
      end
      "test_mode": begin
        load_case("workload");
        test_test_mode();
      end
      "reset_soft": begin
        load_case("workload");
        test_reset_soft();
      end
      default: fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule

`default_nettype wire
