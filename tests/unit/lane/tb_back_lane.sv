// =============================================================================
// tb_back_lane.sv
// Lane run from ADC samples to bits
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_back_lane;

  localparam int MAX_SAMPLES = 600000;
  localparam int MAX_BITS    = 4096;
  localparam int COEF_WORDS  = 268;
  localparam int ALIGN_BITS  = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic [4:0]  reg_addr = '0;
  logic [7:0]  reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_rdata;
  logic        reg_rvalid;
  logic [2:0]  bist_fail;
  logic        bist_done;
  logic        bit_data;
  logic        bit_valid;
  logic        lock;
  logic        idle;
  logic [1:0]  scan_out;

  always #4.3403 clk = ~clk;

  demod_lane u_dut (
    .clk, .rst_n, .run, .smp_i, .smp_q, .smp_valid,
    .reg_addr, .reg_wdata, .reg_write, .reg_read(1'b0), .reg_rdata, .reg_rvalid,
    .bist_select(1'b0), .bist_addr(9'd0), .bist_write(1'b0), .bist_read(1'b0), .bist_data(1'b0),
    .bist_fail, .bist_done, .bit_data, .bit_valid, .lock, .idle,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(2'b00), .scan_out
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [23:0] adc [MAX_SAMPLES];
  logic [3:0]  reference [MAX_BITS];
  logic [31:0] coefficients [COEF_WORDS];
  int          sample_count;
  int          symbol_count;
  int          decim;
  int          rstep;
  int          cgain_acq;
  int          cgain_trk;
  int          lock_th;
  real         samples_per_symbol;
  int          tgain_acq;
  int          tgain_trk;
  int          freq;
  int          first_slot;
  string       dir;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $display("BENCH FAIL: no +vectors=");
      $finish;
    end
    handle = $fopen({dir, "/config.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no config.txt");
      $finish;
    end
    void'($fscanf(handle, "%d %d %d %d %d %d %d %f %d %d %d", sample_count, symbol_count, decim,
                  rstep, cgain_acq, cgain_trk, lock_th, samples_per_symbol, tgain_acq, tgain_trk,
                  freq));
    $fclose(handle);
    if (!$value$plusargs("first_slot=%d", first_slot)) begin
      first_slot = -1;
    end
    $readmemh({dir, "/adc.hex"}, adc);
    $readmemh({dir, "/bits.hex"}, reference);
    $readmemh("tests/cases/coefficients.hex", coefficients);
    trace = $fopen({dir, "/trace.txt"}, "w");
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic write_reg(input logic [4:0] address, input logic [7:0] data);
    @(negedge clk);
    reg_addr  = address;
    reg_wdata = data;
    reg_write = 1'b1;
    @(negedge clk);
    reg_write = 1'b0;
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Bits and lock
  // ---------------------------------------------------------------------------

  logic [MAX_BITS-1:0] received;
  int                  received_count = 0;
  longint              run_cycle = -1;
  longint              lock_cycle = -1;
  longint              cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (bit_valid && received_count < MAX_BITS) begin
      received[received_count] <= bit_data;
      received_count <= received_count + 1;
    end
    if (lock && lock_cycle < 0) begin
      lock_cycle <= cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Matched-filter sample spacing
  // ---------------------------------------------------------------------------

  int since_sample  = -1;
  int since_mid     = -1;
  int fewest_sample = 0;
  int fewest_mid    = 0;

  always @(posedge clk) begin
    if (since_sample >= 0) since_sample++;
    if (since_mid >= 0)    since_mid++;
    if (u_dut.u_matched_filter.shift_in) begin
      if (since_sample > 0 && (fewest_sample == 0 || since_sample < fewest_sample))
        fewest_sample = since_sample;
      since_sample = 0;
      if (!u_dut.u_matched_filter.rs_ontime) begin
        if (since_mid > 0 && (fewest_mid == 0 || since_mid < fewest_mid))
          fewest_mid = since_mid;
        since_mid = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Back-end trace
  // ---------------------------------------------------------------------------

  // Resampler outputs, decisions and raw Viterbi bits, so that the back end
  // can be replayed through its model on the lane's own stream.
  int trace;

  always @(posedge clk) begin
    if (u_dut.rs_valid) begin
      $fdisplay(trace, "S %0d %0d %0d", $signed(u_dut.rs_i), $signed(u_dut.rs_q), u_dut.rs_ontime);
    end
    if (u_dut.cl_dec_valid) begin
      $fdisplay(trace, "D %0d %0d", u_dut.cl_dec, u_dut.lock_detect);
    end
    if (u_dut.viterbi_bit_valid) begin
      $fdisplay(trace, "B %0d", u_dut.viterbi_bit_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int errors;
    int best_start;
    int best_errors;
    int mismatches;

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Carrier, rate and loop settings, highest byte last
    write_reg(5'h01, freq[7:0]);
    write_reg(5'h02, freq[15:8]);
    write_reg(5'h03, freq[23:16]);
    write_reg(5'h04, 8'(decim));
    write_reg(5'h05, rstep[7:0]);
    write_reg(5'h06, rstep[15:8]);
    write_reg(5'h07, rstep[23:16]);
    write_reg(5'h08, 8'(cgain_acq));
    write_reg(5'h09, 8'(cgain_trk));
    write_reg(5'h0A, 8'(tgain_acq));
    write_reg(5'h0B, 8'(tgain_trk));
    write_reg(5'h0C, 8'(lock_th));

    // Coefficients from word 0
    write_reg(5'h10, 8'h00);
    write_reg(5'h11, 8'h00);
    for (int w = 0; w < COEF_WORDS; w++) begin
      for (int b = 0; b < 4; b++) begin
        write_reg(5'h12, coefficients[w][8*b +: 8]);
      end
    end

    // One strobe in OFF aligns the frame slot. With +first_slot=N there is
    // none, as in the chip, whose strobes stop while no lane runs, and the
    // first strobe after the start comes in slot N. Either way the first
    // sample after the start pulse is the model's first frame. Then run, one
    // sample every four cycles.
    if (first_slot < 0) begin
      @(negedge clk);
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
    @(negedge clk);
    run = 1'b1;
    repeat (7) @(negedge clk);
    if (first_slot >= 0) begin
      while (u_dut.slot != 2'(first_slot - 1)) begin
        @(negedge clk);
      end
    end
    run_cycle = cycle;
    for (int n = 0; n < sample_count; n++) begin
      @(negedge clk);
      smp_i     = adc[n][11:0];
      smp_q     = adc[n][23:12];
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
    repeat (400) @(negedge clk);

    // Align the first bits after lock, then every later bit must match
    errors = 0;
    best_start = -1;
    best_errors = ALIGN_BITS + 1;
    if (received_count > ALIGN_BITS + 16) begin
      for (int start = 0; start + ALIGN_BITS <= symbol_count; start++) begin
        mismatches = 0;
        for (int k = 0; k < ALIGN_BITS; k++) begin
          if (received[k] !== reference[start + k][0]) begin
            mismatches++;
          end
        end
        if (mismatches < best_errors) begin
          best_errors = mismatches;
          best_start = start;
        end
      end
      for (int k = ALIGN_BITS; k < received_count && best_start + k < symbol_count; k++) begin
        if (received[k] !== reference[best_start + k][0]) begin
          errors++;
        end
      end
    end

    $fclose(trace);
    $display("RESULT lock_symbol %0d bits %0d align_errors %0d errors %0d fewest_sample_cycles %0d fewest_mid_cycles %0d",
             lock_cycle < 0 ? -1 : int'(real'(lock_cycle - run_cycle) / (4.0 * samples_per_symbol)),
             received_count, best_errors, errors, fewest_sample, fewest_mid);
    if (lock_cycle >= 0 && received_count > ALIGN_BITS + 16 && best_errors == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
