// =============================================================================
// chip_probes.sv
// Checks inside the chip: resets, packer, carrier loop
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

// -----------------------------------------------------------------------------
// Carrier loop budget of one lane
// -----------------------------------------------------------------------------
// From a registered decision that moves the phase to the first cycle in which
// the mixer output registers hold a product made with the corrected phase.
// The corrected phase is modelled from the phase before the decision, the
// frequency in use and the proportional kick, so an extra stage anywhere
// between the decision and the mixer output shows as a longer latency.

module carrier_budget #(
  parameter int LANE = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        start,
  input wire        active,
  input wire        tracking,
  input wire        smp_valid,
  input wire [11:0] smp_i,
  input wire [11:0] smp_q,
  input wire [7:0]  cgain_acq,
  input wire [7:0]  cgain_trk,
  input wire        cl_dec_valid,
  input wire [1:0]  cl_dec,
  input wire [23:0] phase,
  input wire [23:0] freq_est,
  input wire        mix_valid,
  input wire [12:0] mix_i,
  input wire [12:0] mix_q
);

  localparam int  BUDGET = 9;
  localparam int  FRAMES = 3;
  localparam real PI     = 3.14159265358979;

  int quarter [128];

  initial
    for (int k = 0; k < 128; k++)
      quarter[k] = int'($floor(2047.0 * $sin((real'(k) + 0.5) * PI / 256.0) + 0.5));

  function automatic longint wave(input logic [8:0] angle);
    longint magnitude;
    magnitude = quarter[angle[7] ? ~angle[6:0] : angle[6:0]];
    return angle[8] ? -magnitude : magnitude;
  endfunction

  // Mixed down by exp(-j theta), rounded as the output register takes it
  function automatic logic [25:0] mixed(input logic [11:0] sample_i,
                                        input logic [11:0] sample_q,
                                        input logic [23:0] theta);
    longint cosine;
    longint sine;
    longint i;
    longint q;
    longint total_i;
    longint total_q;
    cosine  = wave({theta[23:22] + 2'd1, theta[21:15]});
    sine    = wave(theta[23:15]);
    i       = longint'(signed'(sample_i));
    q       = longint'(signed'(sample_q));
    total_i = i * cosine + q * sine + 1024;
    total_q = q * cosine - i * sine + 1024;
    return {total_i[23:11], total_q[23:11]};
  endfunction

  bit          pending;
  int          age;
  int          updates;
  logic [23:0] model_phase;
  logic [23:0] kick;
  logic [3:0]  shift_previous;
  logic [25:0] expected [FRAMES];

  int          checked;
  int          longest;
  int          shortest;
  int          errors;

  initial begin
    pending        = 1'b0;
    checked        = 0;
    longest        = 0;
    shortest       = 1000;
    errors         = 0;
    shift_previous = '0;
  end

  always @(posedge clk) begin
    if (!rst_n || start || !active) begin
      pending = 1'b0;
    end else begin
      if (pending) begin
        age++;
        if (smp_valid && updates < FRAMES) begin
          if (updates == 0)
            model_phase = phase + freq_est + kick;
          else
            model_phase = model_phase + freq_est;
          expected[updates] = mixed(smp_i, smp_q, model_phase);
          updates++;
        end
        if (mix_valid && used_corrected()) begin
          checked++;
          if (age > longest)
            longest = age;
          if (age < shortest)
            shortest = age;
          pending = 1'b0;
        end else if (age >= BUDGET) begin
          errors++;
          singida_tb.errors++;
          if (errors <= 8)
            $display("BENCH FAIL lane %0d carrier loop: no mixer output with the corrected phase within %0d cycles of the decision at %0.1f ns",
                     LANE, BUDGET, $realtime - BUDGET * singida_tb.period_ns);
          pending = 1'b0;
        end
      end

      if (cl_dec_valid && cl_dec[0]) begin
        pending = 1'b1;
        age     = 0;
        updates = 0;
        kick    = 24'h800000 >> shift_previous;
        if (cl_dec[1])
          kick = -kick;
      end
    end
    shift_previous = tracking ? cgain_trk[3:0] : cgain_acq[3:0];
  end

  function automatic bit used_corrected();
    for (int n = 0; n < updates; n++)
      if ({mix_i, mix_q} === expected[n])
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

// -----------------------------------------------------------------------------
// Matched-filter sample spacing of one lane
// -----------------------------------------------------------------------------
// Counts lane clock cycles between resampler samples entering the delay line,
// between mid-symbol samples, and from each symbol trigger to the end of the
// symbol. Spacings start again at each start pulse and each reset. The figures
// are printed only; the filter's own assertions stop a run in which a trigger
// meets a busy filter or more than one sample arrives during a symbol.

module filter_spacing (
  input wire clk,
  input wire rst_n,
  input wire start,
  input wire shift_in,
  input wire rs_ontime,
  input wire busy
);

  localparam int NONE = 32'h7FFF_FFFF;

  int since_sample;
  int since_mid;
  int busy_cycles;
  int fewest_samples = NONE;
  int fewest_mids    = NONE;
  int longest_symbol = 0;
  int samples        = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_sample = NONE;
      since_mid    = NONE;
      busy_cycles  = 0;
    end else begin
      if (since_sample != NONE) since_sample++;
      if (since_mid != NONE)    since_mid++;
      if (start) begin
        since_sample = NONE;
        since_mid    = NONE;
      end else if (shift_in === 1'b1) begin
        samples++;
        if (since_sample != NONE && since_sample < fewest_samples)
          fewest_samples = since_sample;
        since_sample = 0;
        if (rs_ontime === 1'b0) begin
          if (since_mid != NONE && since_mid < fewest_mids)
            fewest_mids = since_mid;
          since_mid = 0;
        end
      end
      if (busy === 1'b1) begin
        busy_cycles++;
        if (busy_cycles > longest_symbol)
          longest_symbol = busy_cycles;
      end else begin
        busy_cycles = 0;
      end
    end
  end

  function automatic string figure(input int value);
    return (value == NONE) ? "none" : $sformatf("%0d", value);
  endfunction

endmodule

// -----------------------------------------------------------------------------
// Chip probes
// -----------------------------------------------------------------------------

module chip_probes;

  localparam int LANES = 3;

  string test_name;

  initial
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

  task automatic fail(input string message);
    singida_tb.errors++;
    $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Matched-filter sample spacing
  // ---------------------------------------------------------------------------

  filter_spacing u_spacing0 (
    .clk       (singida_tb.dut.u_core.u_lane0.clk),
    .rst_n     (singida_tb.dut.u_core.u_lane0.rst_n),
    .start     (singida_tb.dut.u_core.u_lane0.u_matched_filter.start),
    .shift_in  (singida_tb.dut.u_core.u_lane0.u_matched_filter.shift_in),
    .rs_ontime (singida_tb.dut.u_core.u_lane0.u_matched_filter.rs_ontime),
    .busy      (singida_tb.dut.u_core.u_lane0.u_matched_filter.busy)
  );

  filter_spacing u_spacing1 (
    .clk       (singida_tb.dut.u_core.u_lane1.clk),
    .rst_n     (singida_tb.dut.u_core.u_lane1.rst_n),
    .start     (singida_tb.dut.u_core.u_lane1.u_matched_filter.start),
    .shift_in  (singida_tb.dut.u_core.u_lane1.u_matched_filter.shift_in),
    .rs_ontime (singida_tb.dut.u_core.u_lane1.u_matched_filter.rs_ontime),
    .busy      (singida_tb.dut.u_core.u_lane1.u_matched_filter.busy)
  );

  filter_spacing u_spacing2 (
    .clk       (singida_tb.dut.u_core.u_lane2.clk),
    .rst_n     (singida_tb.dut.u_core.u_lane2.rst_n),
    .start     (singida_tb.dut.u_core.u_lane2.u_matched_filter.start),
    .shift_in  (singida_tb.dut.u_core.u_lane2.u_matched_filter.shift_in),
    .rs_ontime (singida_tb.dut.u_core.u_lane2.u_matched_filter.rs_ontime),
    .busy      (singida_tb.dut.u_core.u_lane2.u_matched_filter.busy)
  );

  // ---------------------------------------------------------------------------
  // Carrier loop
  // ---------------------------------------------------------------------------

  carrier_budget #(.LANE(0)) u_carrier0 (
    .clk          (singida_tb.dut.u_core.u_lane0.clk),
    .rst_n        (singida_tb.dut.u_core.u_lane0.rst_n),
    .start        (singida_tb.dut.u_core.u_lane0.u_nco.start),
    .active       (singida_tb.dut.u_core.u_lane0.u_nco.active),
    .tracking     (singida_tb.dut.u_core.u_lane0.u_nco.tracking),
    .smp_valid    (singida_tb.dut.u_core.u_lane0.u_nco.smp_valid),
    .smp_i        (singida_tb.dut.u_core.u_lane0.u_mixer.smp_i),
    .smp_q        (singida_tb.dut.u_core.u_lane0.u_mixer.smp_q),
    .cgain_acq    (singida_tb.dut.u_core.u_lane0.u_nco.cfg_cgain_acq),
    .cgain_trk    (singida_tb.dut.u_core.u_lane0.u_nco.cfg_cgain_trk),
    .cl_dec_valid (singida_tb.dut.u_core.u_lane0.u_carrier_loop.cl_dec_valid),
    .cl_dec       (singida_tb.dut.u_core.u_lane0.u_carrier_loop.cl_dec),
    .phase        (singida_tb.dut.u_core.u_lane0.u_nco.phase),
    .freq_est     (singida_tb.dut.u_core.u_lane0.u_nco.freq_est),
    .mix_valid    (singida_tb.dut.u_core.u_lane0.u_mixer.mix_valid),
    .mix_i        (singida_tb.dut.u_core.u_lane0.u_mixer.mix_i),
    .mix_q        (singida_tb.dut.u_core.u_lane0.u_mixer.mix_q)
  );

  carrier_budget #(.LANE(1)) u_carrier1 (
    .clk          (singida_tb.dut.u_core.u_lane1.clk),
    .rst_n        (singida_tb.dut.u_core.u_lane1.rst_n),
    .start        (singida_tb.dut.u_core.u_lane1.u_nco.start),
    .active       (singida_tb.dut.u_core.u_lane1.u_nco.active),
    .tracking     (singida_tb.dut.u_core.u_lane1.u_nco.tracking),
    .smp_valid    (singida_tb.dut.u_core.u_lane1.u_nco.smp_valid),
    .smp_i        (singida_tb.dut.u_core.u_lane1.u_mixer.smp_i),
    .smp_q        (singida_tb.dut.u_core.u_lane1.u_mixer.smp_q),
    .cgain_acq    (singida_tb.dut.u_core.u_lane1.u_nco.cfg_cgain_acq),
    .cgain_trk    (singida_tb.dut.u_core.u_lane1.u_nco.cfg_cgain_trk),
    .cl_dec_valid (singida_tb.dut.u_core.u_lane1.u_carrier_loop.cl_dec_valid),
    .cl_dec       (singida_tb.dut.u_core.u_lane1.u_carrier_loop.cl_dec),
    .phase        (singida_tb.dut.u_core.u_lane1.u_nco.phase),
    .freq_est     (singida_tb.dut.u_core.u_lane1.u_nco.freq_est),
    .mix_valid    (singida_tb.dut.u_core.u_lane1.u_mixer.mix_valid),
    .mix_i        (singida_tb.dut.u_core.u_lane1.u_mixer.mix_i),
    .mix_q        (singida_tb.dut.u_core.u_lane1.u_mixer.mix_q)
  );

  carrier_budget #(.LANE(2)) u_carrier2 (
    .clk          (singida_tb.dut.u_core.u_lane2.clk),
    .rst_n        (singida_tb.dut.u_core.u_lane2.rst_n),
    .start        (singida_tb.dut.u_core.u_lane2.u_nco.start),
    .active       (singida_tb.dut.u_core.u_lane2.u_nco.active),
    .tracking     (singida_tb.dut.u_core.u_lane2.u_nco.tracking),
    .smp_valid    (singida_tb.dut.u_core.u_lane2.u_nco.smp_valid),
    .smp_i        (singida_tb.dut.u_core.u_lane2.u_mixer.smp_i),
    .smp_q        (singida_tb.dut.u_core.u_lane2.u_mixer.smp_q),
    .cgain_acq    (singida_tb.dut.u_core.u_lane2.u_nco.cfg_cgain_acq),
    .cgain_trk    (singida_tb.dut.u_core.u_lane2.u_nco.cfg_cgain_trk),
    .cl_dec_valid (singida_tb.dut.u_core.u_lane2.u_carrier_loop.cl_dec_valid),
    .cl_dec       (singida_tb.dut.u_core.u_lane2.u_carrier_loop.cl_dec),
    .phase        (singida_tb.dut.u_core.u_lane2.u_nco.phase),
    .freq_est     (singida_tb.dut.u_core.u_lane2.u_nco.freq_est),
    .mix_valid    (singida_tb.dut.u_core.u_lane2.u_mixer.mix_valid),
    .mix_i        (singida_tb.dut.u_core.u_lane2.u_mixer.mix_i),
    .mix_q        (singida_tb.dut.u_core.u_lane2.u_mixer.mix_q)
  );

  // ---------------------------------------------------------------------------
  // Lane resets
  // ---------------------------------------------------------------------------
  // Sampled on clk_core before each edge. In functional mode a soft reset
  // must hold the lane's rst_n pin low for exactly 8 cycles from the cycle
  // after the SOFT_RESET flop rises, the chip reset must hold it low, and it
  // must rise one cycle after the synchronized chip reset. In test mode it
  // must follow rst_n whatever the soft reset flop does.

  wire       clk_core   = singida_tb.clk_core;
  wire       rst_core_n = singida_tb.dut.u_core.rst_core_n;
  wire [2:0] soft_reset = singida_tb.dut.u_core.soft_reset;
  wire [2:0] lane_rst_n = {singida_tb.dut.u_core.u_lane2.rst_n,
                           singida_tb.dut.u_core.u_lane1.rst_n,
                           singida_tb.dut.u_core.u_lane0.rst_n};

  longint cycle;
  bit     core_previous;
  bit     test_previous;
  longint core_rise_cycle;
  bit     soft_previous    [LANES];
  bit     lane_previous    [LANES];
  longint soft_start_cycle [LANES];
  longint low_start_cycle  [LANES];
  bit     by_soft_reset    [LANES];
  bit     chip_reset_seen  [LANES];

  int     soft_pulses      [LANES];
  int     releases         [LANES];
  int     soft_interrupted [LANES];
  int     test_cycles;
  int     test_soft_cycles [LANES];
  int     test_scan_cycles;
  int     reset_reports;

  initial begin
    cycle            = 0;
    core_previous    = 1'b0;
    test_previous    = 1'b0;
    core_rise_cycle  = -10;
    test_cycles      = 0;
    test_scan_cycles = 0;
    reset_reports    = 0;
    for (int k = 0; k < LANES; k++) begin
      soft_previous[k]    = 1'b0;
      lane_previous[k]    = 1'b0;
      soft_start_cycle[k] = -100;
      low_start_cycle[k]  = -100;
      by_soft_reset[k]    = 1'b0;
      chip_reset_seen[k]  = 1'b0;
      soft_pulses[k]      = 0;
      releases[k]         = 0;
      soft_interrupted[k] = 0;
      test_soft_cycles[k] = 0;
    end
  end

  task automatic reset_fail(input string message);
    if (reset_reports < 8)
      fail(message);
    else
      singida_tb.errors++;
    reset_reports++;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (singida_tb.test_mode !== 1'b0 || test_previous) begin
      // A switch of test_mode is judged from the next cycle on
      if (singida_tb.test_mode === 1'b1 && test_previous)
        test_cycle();
      for (int k = 0; k < LANES; k++) begin
        chip_reset_seen[k] = 1'b0;
        by_soft_reset[k]   = 1'b0;
      end
    end else begin
      functional_cycle();
    end
    test_previous = (singida_tb.test_mode === 1'b1);
    core_previous = rst_core_n;
    for (int k = 0; k < LANES; k++) begin
      soft_previous[k] = soft_reset[k];
      lane_previous[k] = lane_rst_n[k];
    end
  end

  task automatic functional_cycle();
    if (rst_core_n && !core_previous)
      core_rise_cycle = cycle;

    for (int k = 0; k < LANES; k++) begin
      if (soft_reset[k] && !soft_previous[k])
        soft_start_cycle[k] = cycle;

      if (!rst_core_n) begin
        if (lane_rst_n[k] !== 1'b0)
          reset_fail($sformatf("lane %0d rst_n is %b during the chip reset", k, lane_rst_n[k]));
        if (core_previous && (by_soft_reset[k] || soft_reset[k]))
          soft_interrupted[k]++;
        chip_reset_seen[k] = 1'b1;
        by_soft_reset[k]   = 1'b0;
        continue;
      end

      // Falling edge of the lane reset
      if (!lane_rst_n[k] && lane_previous[k]) begin
        low_start_cycle[k] = cycle;
        chip_reset_seen[k] = 1'b0;
        by_soft_reset[k]   = 1'b1;
        if (soft_start_cycle[k] != cycle - 1)
          reset_fail($sformatf("lane %0d rst_n fell %0d cycles after the SOFT_RESET flop rose",
                               k, cycle - soft_start_cycle[k]));
      end

      // A soft reset flop that rose must take the lane reset down next cycle
      if (soft_start_cycle[k] == cycle - 1 && lane_rst_n[k] !== 1'b0)
        reset_fail($sformatf("lane %0d rst_n stayed high after the SOFT_RESET flop rose", k));

      // Rising edge of the lane reset
      if (lane_rst_n[k] && !lane_previous[k]) begin
        if (by_soft_reset[k]) begin
          if (cycle - low_start_cycle[k] != 8)
            reset_fail($sformatf("lane %0d rst_n was low for %0d cycles after a soft reset",
                                 k, cycle - low_start_cycle[k]));
          soft_pulses[k]++;
        end else if (chip_reset_seen[k]) begin
          if (cycle != core_rise_cycle + 1)
            reset_fail($sformatf("lane %0d rst_n rose %0d cycles after the core reset",
                                 k, cycle - core_rise_cycle));
          releases[k]++;
        end
        by_soft_reset[k]   = 1'b0;
        chip_reset_seen[k] = 1'b0;
      end
    end
  endtask

  task automatic test_cycle();
    test_cycles++;
    if (singida_tb.scan_en === 1'b1)
      test_scan_cycles++;
    for (int k = 0; k < LANES; k++) begin
      if (soft_reset[k])
        test_soft_cycles[k]++;
    end
    check_test_mode();
  endtask

  // Both phases of clk_core, because rst_n moves at any time
  always @(negedge clk_core)
    if (singida_tb.test_mode === 1'b1 && test_previous)
      check_test_mode();

  task automatic check_test_mode();
    for (int k = 0; k < LANES; k++)
      if (lane_rst_n[k] !== singida_tb.rst_n)
        reset_fail($sformatf("lane %0d rst_n is %b in test mode with rst_n %b",
                             k, lane_rst_n[k], singida_tb.rst_n));
  endtask

  // ---------------------------------------------------------------------------
  // Packer reference
  // ---------------------------------------------------------------------------
  // Bits are taken from a lane whose run input is high and that is not in
  // soft reset, and a full byte enters the lane's FIFO. The grant of a strobe
  // is decided in the cycle before it, round-robin from the lane after the
  // one served last, among lanes with a byte and no clear in that cycle. A
  // byte completed in that cycle therefore waits for the next strobe, and a
  // lane cleared in the strobe cycle loses its turn with its FIFO. Every
  // byte served must leave on the bus, in order, two out_clk edges later.

  wire       sample_strobe = singida_tb.dut.u_core.sample_strobe;
  wire [2:0] lane_run      = singida_tb.dut.u_core.lane_run;
  wire [2:0] bit_valid     = singida_tb.dut.u_core.bit_valid;
  wire [2:0] bit_data      = singida_tb.dut.u_core.bit_data;

  typedef struct {
    int         lane;
    logic [7:0] data;
    real        served_ns;
  } bus_byte_t;

  bit          model_on;
  bit          run_previous [LANES];
  int          bit_count    [LANES];
  logic [7:0]  partial      [LANES];
  logic [7:0]  fifo         [LANES][4];
  int          level        [LANES];
  int          first_lane;
  bit          next_valid;
  int          next_lane;
  logic [7:0]  next_data;
  int          since_strobe;
  bus_byte_t   on_the_way   [$];

  int          served       [LANES];
  int          dropped      [LANES];
  int          pushed_at    [4];
  int          late_bytes   [LANES];
  int          turns_lost_run  [LANES];
  int          turns_lost_soft [LANES];
  int          overflows;
  int          bus_bytes;
  int          packer_reports;

  initial begin
    model_on       = 1'b0;
    since_strobe   = 0;
    overflows      = 0;
    bus_bytes      = 0;
    packer_reports = 0;
    for (int n = 0; n < 4; n++)
      pushed_at[n] = 0;
    for (int k = 0; k < LANES; k++) begin
      served[k]          = 0;
      dropped[k]         = 0;
      late_bytes[k]      = 0;
      turns_lost_run[k]  = 0;
      turns_lost_soft[k] = 0;
    end
    clear_model();
  end

  task automatic packer_fail(input string message);
    if (packer_reports < 8)
      fail(message);
    else
      singida_tb.errors++;
    packer_reports++;
  endtask

  task automatic clear_model();
    for (int k = 0; k < LANES; k++) begin
      run_previous[k] = 1'b0;
      bit_count[k]    = 0;
      partial[k]      = '0;
      level[k]        = 0;
    end
    first_lane = 0;
    next_valid = 1'b0;
    next_lane  = 0;
    next_data  = '0;
    on_the_way.delete();
  endtask

  // The bus runs at the core rate in test mode, so the model rests from then
  // until a chip reset in functional mode
  always @(posedge clk_core) begin
    if (singida_tb.test_mode !== 1'b0) begin
      model_on = 1'b0;
      clear_model();
    end else if (!rst_core_n) begin
      model_on = 1'b1;
      clear_model();
    end else if (model_on) begin
      packer_cycle();
    end
  end

  task automatic packer_cycle();
    bit         clear [LANES];
    bit         take  [LANES];
    bit         grant;
    int         grant_lane;
    int         lane;
    bit         serve;
    bus_byte_t  entry;

    for (int k = 0; k < LANES; k++) begin
      clear[k] = (run_previous[k] && !lane_run[k]) || soft_reset[k];
      take[k]  = bit_valid[k] && lane_run[k] && !soft_reset[k];
    end

    // Grant for the next strobe, or the strobe itself
    grant      = 1'b0;
    grant_lane = 0;
    lane       = first_lane;
    for (int step = 0; step < LANES; step++) begin
      if (!grant && level[lane] != 0 && !clear[lane]) begin
        grant      = 1'b1;
        grant_lane = lane;
      end
      lane = (lane + 1) % LANES;
    end

    serve = 1'b0;
    if (sample_strobe) begin
      since_strobe = 0;
      if (next_valid && clear[next_lane]) begin
        if (soft_reset[next_lane])
          turns_lost_soft[next_lane]++;
        else
          turns_lost_run[next_lane]++;
      end
      serve = next_valid && !clear[next_lane];
      if (serve) begin
        if (level[next_lane] == 0 || fifo[next_lane][0] !== next_data) begin
          packer_fail($sformatf("packer model: granted byte of lane %0d is gone", next_lane));
        end else begin
          for (int n = 0; n < 3; n++)
            fifo[next_lane][n] = fifo[next_lane][n + 1];
          level[next_lane]--;
          entry.lane      = next_lane;
          entry.data      = next_data;
          entry.served_ns = $realtime;
          on_the_way.push_back(entry);
          served[next_lane]++;
          first_lane = (next_lane + 1) % LANES;
        end
      end
    end else begin
      since_strobe++;
      next_valid = grant;
      next_lane  = grant_lane;
      next_data  = grant ? fifo[grant_lane][0] : '0;
    end

    // Clears and bits of this cycle
    for (int k = 0; k < LANES; k++) begin
      if (clear[k]) begin
        dropped[k] += level[k];
        level[k]    = 0;
        bit_count[k] = 0;
      end else if (take[k]) begin
        partial[k] = {partial[k][6:0], bit_data[k]};
        bit_count[k]++;
        if (bit_count[k] == 8) begin
          bit_count[k] = 0;
          pushed_at[since_strobe % 4]++;
          if (since_strobe == 3)
            late_bytes[k]++;
          if (level[k] < 4) begin
            fifo[k][level[k]] = partial[k];
            level[k]++;
          end else begin
            overflows++;
            packer_fail($sformatf("packer model: FIFO of lane %0d overflows", k));
          end
        end
      end
      run_previous[k] = lane_run[k];
    end
  endtask

  // The receiver's view of the bus
  clocking bus @(posedge singida_tb.out_clk);
    default input #1step;
    input out_valid = singida_tb.out_valid;
    input out_lane  = singida_tb.out_lane;
    input out_data  = singida_tb.out_data;
  endclocking

  always @(bus) begin
    if (model_on && singida_tb.test_mode === 1'b0 && rst_core_n) begin
      if (bus.out_valid === 1'b1) begin
        bus_bytes++;
        if (on_the_way.size() == 0) begin
          packer_fail($sformatf("byte %02h of lane %0d on the bus was never served",
                                bus.out_data, bus.out_lane));
        end else begin
          bus_byte_t head;
          head = on_the_way.pop_front();
          if (int'(bus.out_lane) != head.lane || bus.out_data !== head.data)
            packer_fail($sformatf("bus byte %02h of lane %0d, expected %02h of lane %0d",
                                  bus.out_data, bus.out_lane, head.data, head.lane));
        end
      end else if (on_the_way.size() != 0
                   && $realtime - on_the_way[0].served_ns > 2.5 * 4.0 * singida_tb.period_ns) begin
        packer_fail($sformatf("byte %02h of lane %0d served at %0.1f ns never left",
                              on_the_way[0].data, on_the_way[0].lane, on_the_way[0].served_ns));
        void'(on_the_way.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------
  // Each run must have exercised what it is meant to cover, so a check that
  // saw nothing fails.

  initial begin
    @(singida_tb.run_ending);
    summary();
  end

  function automatic int total(input int values [LANES]);
    int sum;
    sum = 0;
    foreach (values[k])
      sum += values[k];
    return sum;
  endfunction

  task automatic require(input bit condition, input string what);
    if (!condition)
      fail({"probe: ", what});
  endtask

  task automatic summary();
    int decisions;
    int longest;
    int shortest;
    decisions = u_carrier0.checked + u_carrier1.checked + u_carrier2.checked;
    longest   = u_carrier0.longest;
    shortest  = u_carrier0.shortest;
    if (u_carrier1.longest > longest) longest = u_carrier1.longest;
    if (u_carrier2.longest > longest) longest = u_carrier2.longest;
    if (u_carrier1.shortest < shortest) shortest = u_carrier1.shortest;
    if (u_carrier2.shortest < shortest) shortest = u_carrier2.shortest;

    $display("PROBE carrier decisions %0d %0d %0d, latency %0d to %0d cycles, over the budget %0d %0d %0d",
             u_carrier0.checked, u_carrier1.checked, u_carrier2.checked,
             (decisions > 0) ? shortest : 0, longest,
             u_carrier0.errors, u_carrier1.errors, u_carrier2.errors);
    $display("PROBE soft reset pulses %0d %0d %0d, chip releases %0d %0d %0d, interrupted %0d %0d %0d",
             soft_pulses[0], soft_pulses[1], soft_pulses[2],
             releases[0], releases[1], releases[2],
             soft_interrupted[0], soft_interrupted[1], soft_interrupted[2]);
    $display("PROBE test mode cycles %0d, with scan_en %0d, with a soft reset flop high %0d %0d %0d",
             test_cycles, test_scan_cycles,
             test_soft_cycles[0], test_soft_cycles[1], test_soft_cycles[2]);
    $display("PROBE packer served %0d %0d %0d, dropped %0d %0d %0d, bus %0d, pushes by cycle after the strobe %0d %0d %0d %0d",
             served[0], served[1], served[2], dropped[0], dropped[1], dropped[2], bus_bytes,
             pushed_at[0], pushed_at[1], pushed_at[2], pushed_at[3]);
    $display("PROBE packer bytes completed before a strobe %0d %0d %0d, turns lost to a run clear %0d %0d %0d, to a soft reset %0d %0d %0d",
             late_bytes[0], late_bytes[1], late_bytes[2],
             turns_lost_run[0], turns_lost_run[1], turns_lost_run[2],
             turns_lost_soft[0], turns_lost_soft[1], turns_lost_soft[2]);

    $display("PROBE matched filter samples %0d %0d %0d, fewest cycles between samples %s %s %s, between mid-symbol samples %s %s %s, longest symbol %0d %0d %0d cycles",
             u_spacing0.samples, u_spacing1.samples, u_spacing2.samples,
             u_spacing0.figure(u_spacing0.fewest_samples), u_spacing1.figure(u_spacing1.fewest_samples),
             u_spacing2.figure(u_spacing2.fewest_samples),
             u_spacing0.figure(u_spacing0.fewest_mids), u_spacing1.figure(u_spacing1.fewest_mids),
             u_spacing2.figure(u_spacing2.fewest_mids),
             u_spacing0.longest_symbol, u_spacing1.longest_symbol, u_spacing2.longest_symbol);

    require(total(releases) >= LANES, "no lane reset release after the chip reset was seen");
    if (test_name != "spi")
      require(decisions > 0, "no carrier decision was checked");
    if (test_name == "reset_soft")
      foreach (soft_pulses[k])
        require(soft_pulses[k] >= 2, $sformatf("lane %0d had %0d soft reset pulses", k, soft_pulses[k]));
    if (test_name == "reset_chip")
      foreach (soft_interrupted[k])
        require(soft_interrupted[k] > 0, $sformatf("lane %0d had no chip reset during a soft reset", k));
    if (total(served) > 0)
      require(total(late_bytes) > 0, "no byte completed in the cycle before a strobe");
    if (test_name == "lane_control") begin
      require(turns_lost_run[2] > 0, "lane 2 never lost its turn to a run clear");
      require(turns_lost_soft[1] > 0, "lane 1 never lost its turn to a soft reset");
    end
    if (test_name == "test_mode") begin
      require(test_scan_cycles > 0, "scan_en never high in test mode");
      foreach (test_soft_cycles[k])
        require(test_soft_cycles[k] > 0, $sformatf("lane %0d had no soft reset in test mode", k));
    end
  endtask

endmodule

bind singida_tb chip_probes u_probes ();

`default_nettype wire
