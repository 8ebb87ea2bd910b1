diff -ruN a/tb/singida_tb.sv b/tb/singida_tb.sv
--- a/tb/singida_tb.sv
+++ b/tb/singida_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [4:0] DECIM     = 5'h04;
   localparam logic [4:0] RSTEP     = 5'h05;
   localparam logic [4:0] GAINS     = 5'h08;
+  localparam logic [4:0] TGAIN_ACQ = 5'h0A;
   localparam logic [4:0] COEF_ADDR = 5'h10;
   localparam logic [4:0] COEF_DATA = 5'h12;
   localparam logic [4:0] FREQ_EST  = 5'h14;
@@ -36,6 +37,11 @@
   // CGAIN_ACQ, CGAIN_TRK, TGAIN_ACQ, TGAIN_TRK, LOCK_TH
   localparam logic [7:0] GAIN_RESET [5] = '{8'hC5, 8'hD7, 8'hD3, 8'hE5, 8'h68};
 
+  // TGAIN_ACQ at reset, and as written before every start and after every
+  // soft reset
+  localparam logic [7:0] TGAIN_ACQ_RESET       = 8'hD3;
+  localparam logic [7:0] TGAIN_ACQ_RECOMMENDED = 8'hD2;
+
   // ---------------------------------------------------------------------------
   // Bench constants
   // ---------------------------------------------------------------------------
@@ -57,6 +63,8 @@
   localparam real LOCK_QUIET_SYMBOLS = 100.0;
   localparam int  SETTLE_CYCLES    = 40;
   localparam int  STATE_WORDS      = 2048;
+  localparam real HOLD_SYMBOLS     = 128.0;
+  localparam string CASES          = "tests/cases_eco/";
 
   // ---------------------------------------------------------------------------
   // Pins and models
@@ -207,6 +215,42 @@
     end
   end
 
+  // The first byte of a session leaves after the hold of 128 symbols and 7
+  // more bits, counted from the last rise of the lane's lock pad, and within
+  // two symbols of that.
+  real        lock_rise_ns [LANES];
+  bit         first_byte_due [LANES];
+  logic [2:0] lock_before;
+  int         first_bytes;
+
+  always @(lock) begin
+    for (int k = 0; k < LANES; k++)
+      if (lock[k] === 1'b1 && lock_before[k] !== 1'b1)
+        lock_rise_ns[k] = $realtime;
+    lock_before = lock;
+  end
+
+  always @(u_rx.byte_seen) begin
+    int  lane;
+    real symbols;
+    lane = u_rx.byte_seen_lane;
+    if (lane < LANES && first_byte_due[lane]) begin
+      first_byte_due[lane] = 1'b0;
+      first_bytes++;
+      symbols = (u_rx.byte_seen_ns - lock_rise_ns[lane]) / symbol_ns;
+      if (lock_rise_ns[lane] < 0.0)
+        fail($sformatf("lane %0d sent its first byte without a lock", lane));
+      else if (symbols < HOLD_SYMBOLS + 6.0 || symbols > HOLD_SYMBOLS + 9.0)
+        fail($sformatf("lane %0d first byte %0.2f symbols after lock", lane, symbols));
+      else
+        $display("lane %0d first byte %0.2f symbols after lock", lane, symbols);
+    end
+  end
+
+  always @(run_ending)
+    if (test_name != "spi" && first_bytes == 0)
+      fail("no first byte of a session was timed against the hold");
+
   // Divided clock period, while rst_n stays high outside test mode. Both
   // divided clocks rise with a rising edge of clk_core.
   real adc_clk_rise_ns;
@@ -469,27 +513,29 @@
   task automatic load_case(input string name);
     for (int n = 0; n < 16; n++)
       config_words[n] = '0;
-    $readmemh({"tests/cases/", name, "_config.hex"}, config_words, 0, 10);
+    $readmemh({CASES, name, "_config.hex"}, config_words, 0, 10);
     if (config_words[8] == 0 || config_words[9] == 0) begin
       fail({"case ", name, " has no configuration"});
       return;
     end
-    u_adc.load({"tests/cases/", name, "_adc.hex"}, int'(config_words[8]));
-    u_rx.load({"tests/cases/", name, "_bits.hex"}, int'(config_words[9]));
+    u_adc.load({CASES, name, "_adc.hex"}, int'(config_words[8]));
+    u_rx.load({CASES, name, "_bits.hex"}, int'(config_words[9]));
     load_start_samples(name);
     symbol_ns = real'(config_words[10]) / 1000.0 * period_ns;
   endtask
 
-  // Optional list of lane start samples, one a line
+  // Optional list of lane start samples, one a line after comment lines
   task automatic load_start_samples(input string name);
     int    file;
     int    sample;
+    string line;
     start_samples.delete();
-    file = $fopen({"tests/cases/", name, "_starts.hex"}, "r");
+    file = $fopen({CASES, name, "_starts.hex"}, "r");
     if (file == 0)
       return;
-    while ($fscanf(file, "%h", sample) == 1)
-      start_samples.push_back(sample);
+    while ($fgets(line, file) != 0)
+      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", sample) == 1)
+        start_samples.push_back(sample);
     $fclose(file);
   endtask
 
@@ -511,19 +557,20 @@
     lane_write_bytes(lane, FREQ, 3, 32'(case_freq(lane)));
     lane_write(lane, DECIM, config_words[6][7:0]);
     lane_write_bytes(lane, RSTEP, 3, config_words[7]);
+    lane_write(lane, TGAIN_ACQ, TGAIN_ACQ_RECOMMENDED);
   endtask
 
   // Words after the last nonzero one are taken as unused by the lane
   task automatic read_coefficients();
     for (int n = 0; n < COEF_WORDS; n++)
       coefficients[n] = '0;
-    $readmemh("tests/cases/coefficients.hex", coefficients);
+    $readmemh({CASES, "coefficients.hex"}, coefficients);
     coefficient_count = 0;
     for (int n = 0; n < COEF_WORDS; n++)
       if (coefficients[n] != 0)
         coefficient_count = n + 1;
     if (coefficient_count == 0)
-      fail("tests/cases/coefficients.hex is missing or empty");
+      fail({CASES, "coefficients.hex is missing or empty"});
     if (padded_image)
       pad_matched_filter();
   endtask
@@ -567,6 +614,8 @@
       if (lanes[k]) begin
         lock_low[k] = 1'b1;
         sessions[k]++;
+        first_byte_due[k] = 1'b1;
+        lock_rise_ns[k]   = -1.0;
         fork
           automatic int lane = k;
           automatic int session = sessions[k];
@@ -615,6 +664,39 @@
     end
   endtask
 
+  task automatic wait_lock_loss(input int lane, input real timeout_ns, input string what);
+    real deadline;
+    deadline = $realtime + timeout_ns;
+    while (lock[lane] !== 1'b0 && $realtime < deadline)
+      #(200.0);
+    if (lock[lane] !== 1'b0) begin
+      fail($sformatf("%s: lock[%0d] still high", what, lane));
+      finish_run();
+    end
+  endtask
+
+  // Inside the hold the lane tracks, shows its lock and has sent no bit
+  task automatic expect_holding(input int lane, input string when);
+    logic [7:0] data;
+    expect_lane(lane, BIT_COUNT, 2, 32'h0000, {"BIT_COUNT ", when});
+    expect_lane(lane, STATUS, 1, 32'h05, {"STATUS ", when});
+    spi_read(LOCK_IDLE, data);
+    if (data[lane] !== 1'b1 || data[4 + lane] !== 1'b0)
+      fail($sformatf("LOCK_IDLE %02h %s", data, when));
+  endtask
+
+  // The record sample that the lane takes first
+  task automatic start_on_sample(input int lane, input int sample);
+    int kept [$];
+    kept = start_samples;
+    start_samples = '{sample};
+    u_rx.start_lane(lane);
+    hold_lock_low(3'(1 << lane));
+    wait_start_sample(START_LEAD, 0.5);
+    set_lane_run(lane_run_value | 3'(1 << lane));
+    start_samples = kept;
+  endtask
+
   // Every lane in the mask has aligned and checked at least bits_wanted bits.
   // A lane whose first bits matched nowhere ends the wait at once.
   task automatic wait_bits(input logic [2:0] lanes, input int bits_wanted,
@@ -661,8 +743,9 @@
     record_restarted = 1'b0;
   endtask
 
-  // Lanes on, programmed from the case, coefficients loaded, then started
-  task automatic bring_up(input logic [2:0] lanes);
+  // Lanes on, programmed from the case, coefficients loaded, then started. A
+  // lane state check can be read before the lanes have locked.
+  task automatic bring_up(input logic [2:0] lanes, input int early_check = -1);
     set_lane_on(lanes);
     for (int k = 0; k < LANES; k++)
       if (lanes[k]) begin
@@ -671,6 +754,8 @@
       end
     load_coefficients();
     start_on_record(lanes);
+    if (early_check >= 0)
+      check_state(early_check);
     wait_lock(lanes, lock_timeout_ns(), "acquisition");
     wait_bits(lanes, CHECK_BITS, lock_timeout_ns(), "first bits");
   endtask
@@ -718,7 +803,7 @@
   task automatic load_state(input string name);
     for (int n = 0; n < STATE_WORDS; n++)
       state_words[n] = '0;
-    $readmemh({"tests/cases/", name, "_state.hex"}, state_words);
+    $readmemh({CASES, name, "_state.hex"}, state_words);
     state_checks = int'(state_words[1]);
     if (state_checks == 0 || state_words[2] == 0)
       fail({"case ", name, " has no lane state"});
@@ -793,8 +878,11 @@
     real rate;
     logic [7:0] data;
 
-    watchdog_ns = 4.0e6 + 2.0 * lock_timeout_ns();
-    bring_up(3'b111);
+    // Lane 1's timing detector sees x_mid = -x_on in ACQUIRE, where the error
+    // must be 0. Check 9 reads the lane in its hold, where a loop that had
+    // moved on that tie would show another FREQ_EST.
+    watchdog_ns = 5.0e6 + 4.0 * lock_timeout_ns();
+    bring_up(3'b111, 9);
     for (int check = 0; check < 3; check++)
       check_state(check);
 
@@ -841,12 +929,41 @@
     expect_register(OUT_OVERFLOW, 8'h00, "OUT_OVERFLOW");
 
     // A start clears the datapath, so lane 0 switched on and started again on
-    // the same samples must follow the model as after reset
-    set_lane_on(3'b001);
-    start_on_record(3'b001);
-    wait_lock(3'b001, lock_timeout_ns(), "restart");
+    // the same samples must follow the model as after reset. Lane 1 runs
+    // beside it on lane 0's configuration with TGAIN_ACQ at its reset value.
+    // The two timing kicks show in FREQ_EST during ACQUIRE, where the model
+    // values of the two settings have nothing in common.
+    set_lane_on(3'b011);
+    mirror_lane(1, 0);
+    program_lane(1);
+    lane_write(1, TGAIN_ACQ, TGAIN_ACQ_RESET);
+    expect_lane(1, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ of the mirror");
+    expect_lane(0, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RECOMMENDED), "TGAIN_ACQ kept");
+    start_on_record(3'b011);
+    check_state(7, 1);
+    check_state(8);
+    wait_lock(3'b011, lock_timeout_ns(), "restart");
     check_state(0);
-    stop_lanes(3'b001, 1'b1);
+    stop_lanes(3'b011, 1'b1);
+    mirror_lane(1, 1);
+
+    // Two starts that fail on release 1.1's lane. Lane 2 from sample 8,487,
+    // at TGAIN_ACQ 0xD3, makes wrong bits right after lock without the hold,
+    // and lane 1 from sample 9,980 loses its first lock inside the hold.
+    set_lane_on(3'b110);
+    program_lane(1);
+    program_lane(2);
+    lane_write(2, TGAIN_ACQ, TGAIN_ACQ_RESET);
+    start_on_sample(2, 8487);
+    start_on_sample(1, 9980);
+    wait_lock(3'b010, lock_timeout_ns(), "lane 1 from 9980");
+    wait_lock_loss(1, 2.0 * LOCK_WINDOW * symbol_ns, "lane 1 from 9980");
+    expect_lane(1, BIT_COUNT, 2, 32'h0000, "BIT_COUNT after a loss of lock in the hold");
+    expect_lane(1, STATUS, 1, 32'h02, "STATUS after a loss of lock in the hold");
+    wait_lock(3'b110, lock_timeout_ns(), "relock");
+    expect_holding(1, "inside the second hold");
+    wait_bits(3'b110, CHECK_BITS, lock_timeout_ns(), "bits after the hold");
+    stop_lanes(3'b110, 1'b1);
 
     $display("FIGURE bits_per_kcycle %0.3f", rate);
     $display("FIGURE full_load_start_ns %0.1f", full_start_ns);
@@ -932,6 +1049,15 @@
     for (int k = 0; k < LANES; k++)
       expect_lane_reset(k, "after reset");
 
+    // TGAIN_ACQ resets to 0xD3 and takes the recommended 0xD2
+    for (int k = 0; k < LANES; k++) begin
+      expect_lane(k, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ after reset");
+      lane_write(k, TGAIN_ACQ, TGAIN_ACQ_RECOMMENDED);
+      expect_lane(k, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RECOMMENDED), "TGAIN_ACQ written 0xD2");
+      lane_write(k, TGAIN_ACQ, TGAIN_ACQ_RESET);
+      expect_lane(k, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ written 0xD3");
+    end
+
     // Every writable lane register reads back its own pattern once all of
     // them are written, then returns to its reset value
     for (int k = 0; k < LANES; k++) begin
@@ -1176,7 +1302,7 @@
     logic [7:0]  data;
     int          bits_before;
 
-    watchdog_ns = 6.0e6 + 6.0 * lock_timeout_ns();
+    watchdog_ns = 7.0e6 + 8.0 * lock_timeout_ns();
     padded_image = 1'b1;
     bring_up(3'b111);
 
@@ -1201,6 +1327,18 @@
       fail($sformatf("LOCK_IDLE %02h after lane 0 stopped", data));
     start_lanes(3'b001);
     wait_lock(3'b001, lock_timeout_ns(), "restart");
+
+    // Stop lane 0 inside its hold, then start it again for a new hold
+    #(32.0 * symbol_ns);
+    expect_holding(0, "inside the hold");
+    stop_lanes(3'b001, 1'b0);
+    #(16.0 * symbol_ns);
+    expect_lane(0, STATUS, 1, 32'h00, "STATUS after a stop in the hold");
+    spi_read(LOCK_IDLE, data);
+    if (data[4] !== 1'b1 || data[0] !== 1'b0)
+      fail($sformatf("LOCK_IDLE %02h after a stop in the hold", data));
+    start_lanes(3'b001);
+    wait_lock(3'b001, lock_timeout_ns(), "restart after a stop in the hold");
     wait_bits(3'b001, CHECK_BITS, lock_timeout_ns(), "bits after restart");
 
     // Clearing LANE_ON alone stops a running lane, and setting it restarts it
@@ -1332,6 +1470,7 @@
     #(8.0 * period_ns + 10.0);
     u_rx.start_lane(1);
     hold_lock_low(3'b010);
+    lane_write(1, TGAIN_ACQ, TGAIN_ACQ_RECOMMENDED);
     wait_lock(3'b111, lock_timeout_ns(), "lock after a soft reset on the strobe");
     wait_bits(3'b111, CHECK_BITS, lock_timeout_ns(), "bits after a soft reset on the strobe");
     recording = 1'b0;
@@ -1534,6 +1673,9 @@
     for (int k = 0; k < LANES; k++)
       if (lanes[k] && case_freq(k) != 0)
         reprogram[k] = 1'b1;
+    for (int k = 0; k < LANES; k++)
+      if (lanes[k] && !reprogram[k])
+        lane_write(k, TGAIN_ACQ, TGAIN_ACQ_RECOMMENDED);
     if (reprogram != 0) begin
       set_lane_run(lane_run_value & ~reprogram);
       for (int k = 0; k < LANES; k++)
@@ -1556,20 +1698,46 @@
     end
   endtask
 
+  // The lane has sent nothing when the reset comes, and its next TRACK entry
+  // starts a new hold
+  task automatic soft_reset_in_hold(input int lane);
+    logic [2:0] mask;
+    mask = 3'(1 << lane);
+    #(32.0 * symbol_ns);
+    expect_holding(lane, "before a soft reset in the hold");
+    spi_write(SOFT_RESET, {5'b0, mask});
+    wait_frame_done();
+    u_rx.silence_lane(lane);
+    hold_lock_low(mask);
+    expect_lane(lane, TGAIN_ACQ, 1, 32'(TGAIN_ACQ_RESET), "TGAIN_ACQ after a soft reset in the hold");
+    expect_lane(lane, BIT_COUNT, 2, 32'h0000, "BIT_COUNT after a soft reset in the hold");
+    set_lane_run(lane_run_value & ~mask);
+    program_lane(lane);
+    u_rx.start_lane(lane);
+    hold_lock_low(mask);
+    wait_start_sample(START_LEAD, 0.5);
+    set_lane_run(lane_run_value | mask);
+  endtask
+
   task automatic test_reset_soft();
     logic [15:0] response;
     logic [7:0]  data;
     logic [2:0]  others;
 
-    watchdog_ns = 6.0e6 + 8.0 * lock_timeout_ns();
+    watchdog_ns = 7.0e6 + 10.0 * lock_timeout_ns();
     bring_up(3'b111);
 
-    // Each lane alone, the others must run on undisturbed
+    // Each lane alone, the others must run on undisturbed. Lane 0 is reset
+    // once more inside the hold that follows.
     for (int k = 0; k < LANES; k++) begin
       others = 3'b111 & ~3'(1 << k);
       lock_held = others;
       soft_reset_lanes(3'(1 << k), k, (k == 0) ? OTHER_READ : ((k == 1) ? OWN_WRITE : OTHER_WRITE));
       wait_lock(3'(1 << k), lock_timeout_ns(), "relock after soft reset");
+      if (k == 0) begin
+        soft_reset_in_hold(0);
+        wait_lock(3'b001, lock_timeout_ns(), "relock after a soft reset in the hold");
+      end
       wait_bits(3'(1 << k), CHECK_BITS, lock_timeout_ns(), "bits after soft reset");
       lock_held = 3'b000;
     end
