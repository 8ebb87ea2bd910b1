// =============================================================================
// tb_lane_ctrl.sv
// Unit testbench for the lane sequencer
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_lane_ctrl;

  localparam logic [2:0] OFF      = 3'd0;
  localparam logic [2:0] ACQUIRE  = 3'd1;
  localparam logic [2:0] TRACK    = 3'd2;
  localparam logic [2:0] STOPPING = 3'd3;
  localparam logic [2:0] BIST     = 3'd4;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       run = 1'b0;
  logic       bist_select = 1'b0;
  logic       smp_valid = 1'b0;
  logic       lock_detect = 1'b0;
  logic       window_locked = 1'b0;
  logic       coef_commit = 1'b0;
  logic       bist_released = 1'b1;
  logic [2:0] state;
  logic       active;
  logic       tracking;
  logic       start;
  logic [1:0] slot;
  logic       lock;
  logic       hold_released;

  int errors = 0;
  int stop_length_expected = 16;
  int start_pulses = 0;

  always #4.3403 clk = ~clk;

  lane_ctrl u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .bist_select   (bist_select),
    .smp_valid     (smp_valid),
    .lock_detect   (lock_detect),
    .window_locked (window_locked),
    .coef_commit   (coef_commit),
    .bist_released (bist_released),
    .state         (state),
    .active        (active),
    .tracking      (tracking),
    .start         (start),
    .slot          (slot),
    .lock          (lock),
    .hold_released (hold_released)
  );

  // ---------------------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------------------

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s (state %0d)", $time, message, state);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Outputs decoded from the state must agree with it every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      check(active == (state == ACQUIRE || state == TRACK), "active decode");
      check(tracking == (state == TRACK), "tracking decode");
      check(!lock || active, "lock outside ACQUIRE and TRACK");
      if (start) begin
        start_pulses++;
      end
    end
  end

  // Sample strobe every fourth cycle, checked against the slot
  int strobe_phase = 0;
  int strobes_seen = 0;

  always @(posedge clk) begin
    strobe_phase <= (strobe_phase + 1) % 4;
    smp_valid    <= (strobe_phase == 2);
  end

  // The slot free-runs out of reset and meets the strobe phase only at the
  // first strobe, so that strobe is not checked after any reset.
  always @(negedge clk) begin
    if (!rst_n) begin
      strobes_seen = 0;
    end else if (smp_valid) begin
      strobes_seen++;
      if (strobes_seen > 1) begin
        check(slot == 2'd0, "slot not 0 with smp_valid");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int stop_cycles;

  initial begin
    if ($test$plusargs("bad")) begin
      stop_length_expected = 15;
    end

    step(3);
    check(!hold_released, "hold_released high in reset");
    rst_n = 1'b1;
    step(2);
    check(state == OFF, "reset state");

    // Run rise
    run = 1'b1;
    step();
    check(state == ACQUIRE, "OFF to ACQUIRE on run");
    check(start, "start pulse on entry");
    step();
    check(!start, "start lasts one cycle");
    check(start_pulses == 1, "one start pulse");

    // Lock and loss of lock
    lock_detect = 1'b1;
    step();
    check(state == TRACK, "ACQUIRE to TRACK on lock");
    check(lock, "lock output in TRACK");
    step(5);
    check(state == TRACK, "TRACK holds");
    lock_detect = 1'b0;
    step();
    check(state == ACQUIRE, "TRACK to ACQUIRE on loss of lock");
    check(!lock, "lock low after loss");
    check(start_pulses == 1, "no start pulse from TRACK");

    // BIST select while running is not taken
    bist_select = 1'b1;
    bist_released = 1'b0;
    step(3);
    check(state == ACQUIRE, "no BIST entry from ACQUIRE");
    bist_select = 1'b0;
    bist_released = 1'b1;

    // Run fall from TRACK
    lock_detect = 1'b1;
    step(2);
    check(state == TRACK, "back to TRACK");
    run = 1'b0;
    step();
    check(state == STOPPING, "TRACK to STOPPING on run fall");
    check(!lock && !active, "lock and active low in STOPPING");
    stop_cycles = 0;
    while (state == STOPPING && stop_cycles < 40) begin
      stop_cycles++;
      step();
    end
    check(state == OFF, "STOPPING ends in OFF");
    check(stop_cycles == stop_length_expected, $sformatf("STOPPING lasted %0d cycles", stop_cycles));
    lock_detect = 1'b0;

    // Run fall from ACQUIRE, with run back during STOPPING
    run = 1'b1;
    step(2);
    run = 1'b0;
    step();
    check(state == STOPPING, "ACQUIRE to STOPPING");
    run = 1'b1;
    step(15);
    check(state == STOPPING, "run during STOPPING does not cut it short");
    step();
    check(state == OFF, "OFF after STOPPING with run high");
    step();
    check(state == ACQUIRE, "OFF to ACQUIRE after STOPPING with run high");
    check(start, "start pulse again");
    run = 1'b0;
    step(17);
    check(state == OFF, "stopped");

    // BIST entry and exit
    bist_select = 1'b1;
    bist_released = 1'b0;
    step();
    check(state == BIST, "OFF to BIST");
    check(!active && !start, "no unit activity in BIST");
    run = 1'b1;
    step(6);
    check(state == BIST, "run ignored in BIST");
    bist_select = 1'b0;
    step(2);
    check(state == BIST, "BIST held until released");
    bist_released = 1'b1;
    step();
    check(state == OFF, "BIST to OFF on release");
    step();
    check(state == ACQUIRE, "OFF to ACQUIRE after BIST with run high");
    run = 1'b0;
    step(17);
    check(state == OFF, "stopped after BIST");

    // run and select together stay in OFF
    run = 1'b1;
    bist_select = 1'b1;
    bist_released = 1'b0;
    step(3);
    check(state == OFF, "run with bist_select stays OFF");
    run = 1'b0;
    bist_select = 1'b0;
    bist_released = 1'b1;
    step();

    // Coefficient commit holds OFF for its cycle
    coef_commit = 1'b1;
    run = 1'b1;
    step();
    check(state == OFF, "OFF held during coefficient commit");
    coef_commit = 1'b0;
    step();
    check(state == ACQUIRE, "OFF left after commit");

    // Bit hold through TRACK entry
    window_locked = 1'b1;
    step();
    window_locked = 1'b0;
    check(state == ACQUIRE && !hold_released, "hold_released set by window_locked in ACQUIRE");
    lock_detect = 1'b1;
    step();
    check(state == TRACK, "TRACK for the bit hold");
    for (int k = 0; k < 6; k++) begin
      check(!hold_released, "hold_released high in TRACK before window_locked");
      step();
    end

    // Release and clear on loss of lock
    window_locked = 1'b1;
    step();
    window_locked = 1'b0;
    check(hold_released, "hold_released not set by window_locked in TRACK");
    step(3);
    check(hold_released, "hold_released not kept in TRACK");
    lock_detect = 1'b0;
    step();
    check(state == ACQUIRE && !tracking, "ACQUIRE after loss of lock with hold released");
    step();
    check(!hold_released, "hold_released not cleared after loss of lock");

    // Clear on run fall with window_locked still high
    lock_detect = 1'b1;
    step(2);
    window_locked = 1'b1;
    step();
    check(state == TRACK && hold_released, "hold released before run fall");
    run = 1'b0;
    step();
    check(state == STOPPING && !tracking, "STOPPING with window_locked high");
    step();
    check(!hold_released, "hold_released not cleared after run fall");
    stop_cycles = 0;
    while (state != OFF && stop_cycles < 60) begin
      stop_cycles++;
      check(!hold_released, "hold_released set by window_locked in STOPPING");
      step();
    end
    step();
    check(state == OFF && !hold_released, "hold_released set by window_locked in OFF");
    window_locked = 1'b0;
    lock_detect = 1'b0;
    run = 1'b1;
    step();
    check(state == ACQUIRE, "ACQUIRE after the bit hold");

    // Soft reset in TRACK
    lock_detect = 1'b1;
    step(2);
    check(state == TRACK, "TRACK before soft reset");
    window_locked = 1'b1;
    step();
    window_locked = 1'b0;
    check(hold_released, "hold released before soft reset");
    rst_n = 1'b0;
    #1;
    check(state == OFF && !lock && !active && !tracking && !start, "soft reset clears state and outputs");
    check(!hold_released, "soft reset leaves hold_released high");
    check(slot == 2'd0, "soft reset clears slot");
    run = 1'b0;
    lock_detect = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    step(2);
    check(state == OFF, "OFF after soft reset with run low");

    if (errors == 0) begin
      $display("PASS tb_lane_ctrl");
    end else begin
      $display("FAIL tb_lane_ctrl: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_lane_ctrl: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
