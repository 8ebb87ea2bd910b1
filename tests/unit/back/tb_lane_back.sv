// =============================================================================
// tb_lane_back.sv
// Back-end testbench against the bit-true model
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_lane_back;

  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_SYMBOLS = 4096;

  // ---------------------------------------------------------------------------
  // Clock, reset, frame slot
  // ---------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic       active = 1'b0;
  logic [1:0] slot = 2'd0;

  always #4.3403 clk = ~clk;

  always_ff @(posedge clk) begin
    slot <= slot + 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [51:0]  stimulus [MAX_SAMPLES];
  logic [103:0] expected [MAX_SYMBOLS];
  logic [3:0]   expected_bits [MAX_SYMBOLS * 2];
  logic [31:0]  coef_words [32];
  int           sample_count;
  int           symbol_count;
  int           bit_count;
  int           word_count;
  int           lock_th;
  string        vector_dir;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("BENCH FAIL: no +vectors= directory");
      $finish;
    end
    handle = $fopen({vector_dir, "/counts.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot open counts.txt");
      $finish;
    end
    void'($fscanf(handle, "%d %d %d %d %d", sample_count, symbol_count, bit_count, word_count, lock_th));
    $fclose(handle);
    $readmemh({vector_dir, "/stimulus.hex"}, stimulus);
    $readmemh({vector_dir, "/symbols.hex"}, expected);
    $readmemh({vector_dir, "/bits.hex"}, expected_bits);
    $readmemh({vector_dir, "/coef.hex"}, coef_words);
  end

  // ---------------------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------------------

  logic        rs_valid = 1'b0;
  logic [15:0] rs_i = '0;
  logic [15:0] rs_q = '0;
  logic        rs_ontime = 1'b0;
  logic        coef_mf_read;
  logic [7:0]  coef_mf_addr;
  logic [31:0] coef_rdata;
  logic        mf_valid;
  logic [15:0] mf_c0_i;
  logic [15:0] mf_c0_q;
  logic [15:0] mf_c1_i;
  logic [15:0] mf_c1_q;
  logic        cl_dec_valid;
  logic [1:0]  cl_dec;
  logic        metric_valid;
  logic [15:0] metric_c0;
  logic [15:0] metric_c1;
  logic        lock_detect;
  logic        window_locked;
  logic        surv_ram_enable;
  logic        surv_ram_write;
  logic [7:0]  surv_ram_addr;
  logic [15:0] surv_ram_wdata;
  logic [15:0] surv_ram_rdata;
  logic        bit_data;
  logic        bit_valid;
  logic [7:0]  cfg_lock_th;

  assign cfg_lock_th = 8'(lock_th);

  matched_filter u_matched_filter (
    .clk, .rst_n, .start, .active, .tracking(1'b0), .slot, .smp_valid(1'b0),
    .rs_valid, .rs_i, .rs_q, .rs_ontime,
    .coef_mf_read, .coef_mf_addr, .coef_rdata,
    .mf_valid, .mf_c0_i, .mf_c0_q, .mf_c1_i, .mf_c1_q
  );

  carrier_loop u_carrier_loop (
    .clk, .rst_n, .start, .active, .tracking(1'b0), .slot, .cfg_lock_th,
    .mf_valid, .mf_c0_i, .mf_c0_q, .mf_c1_i, .mf_c1_q,
    .cl_dec_valid, .cl_dec, .metric_valid, .metric_c0, .metric_c1, .lock_detect, .window_locked
  );

  viterbi u_viterbi (
    .clk, .rst_n, .start, .active, .tracking(1'b0), .slot,
    .metric_valid, .metric_c0, .metric_c1,
    .surv_ram_enable, .surv_ram_write, .surv_ram_addr, .surv_ram_wdata, .surv_ram_rdata,
    .bit_data, .bit_valid
  );

  // ---------------------------------------------------------------------------
  // Coefficient SRAM with resampler traffic
  // ---------------------------------------------------------------------------

  // Slots 0 and 1 carry reads of other words, so coef_rdata holds foreign
  // data in slots 2 and 3 as it does in the lane.
  logic [31:0] macro_data;
  logic        macro_read;
  int          reads_this_symbol;
  int          errors = 0;

  always_ff @(posedge clk) begin
    macro_read <= 1'b0;
    if (coef_mf_read) begin
      macro_read <= 1'b1;
      macro_data <= (coef_mf_addr < 8'(word_count)) ? coef_words[coef_mf_addr] : 32'h0000_0000;
      if (slot != 2'd2 && slot != 2'd3) begin
        $display("ERROR: coefficient read in slot %0d", slot);
        errors++;
      end
    end else if (slot == 2'd0 || slot == 2'd1) begin
      macro_read <= 1'b1;
      macro_data <= $urandom;
    end
    if (macro_read) begin
      coef_rdata <= macro_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Survivor SRAM
  // ---------------------------------------------------------------------------

  logic [15:0] survivor_memory [256];
  logic [15:0] survivor_macro;
  logic        survivor_read;

  always_ff @(posedge clk) begin
    survivor_read <= 1'b0;
    if (surv_ram_enable) begin
      if (!active) begin
        $display("ERROR: survivor access while not active");
        errors++;
      end
      if (surv_ram_write) begin
        survivor_memory[surv_ram_addr] <= surv_ram_wdata;
      end else begin
        survivor_macro <= survivor_memory[surv_ram_addr];
        survivor_read  <= 1'b1;
      end
    end
    if (survivor_read) begin
      surv_ram_rdata <= survivor_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  initial begin
    for (int a = 0; a < 256; a++) begin
      survivor_memory[a] = 16'(a * 40503);
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    active = 1'b1;
    start  = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    while (slot != 2'd0) @(posedge clk);

    // Inputs change on the falling edge to keep clear of the sampling edge
    for (int n = 0; n < sample_count; n++) begin
      repeat (int'(stimulus[n][51:36]) - 1) @(posedge clk);
      @(negedge clk);
      rs_valid  = 1'b1;
      rs_ontime = stimulus[n][32];
      rs_q      = stimulus[n][31:16];
      rs_i      = stimulus[n][15:0];
      @(negedge clk);
      rs_valid  = 1'b0;
    end
    repeat (200) @(posedge clk);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int filter_index = 0;
  int metric_index = 0;
  int decision_index = 0;
  int bit_index = 0;
  int locked_at = -1;
  logic [103:0] row;

  always_ff @(posedge clk) begin
    if (coef_mf_read) begin
      reads_this_symbol <= reads_this_symbol + 1;
    end
    if (mf_valid) begin
      if (reads_this_symbol + int'(coef_mf_read) > 20) begin
        $display("ERROR: %0d coefficient reads for one symbol", reads_this_symbol);
        errors++;
      end
      reads_this_symbol <= int'(coef_mf_read);
      row = expected[filter_index];
      if (slot != 2'd3 || {mf_c0_i, mf_c0_q, mf_c1_i, mf_c1_q} !== row[103:40]) begin
        $display("ERROR: symbol %0d filter %h %h %h %h expected %h (slot %0d)", filter_index,
                 mf_c0_i, mf_c0_q, mf_c1_i, mf_c1_q, row[103:40], slot);
        errors++;
      end
      filter_index++;
    end
    if (metric_valid) begin
      row = expected[metric_index];
      if ({metric_c0, metric_c1} !== row[39:8]) begin
        $display("ERROR: symbol %0d metrics %h %h expected %h", metric_index, metric_c0, metric_c1, row[39:8]);
        errors++;
      end
      metric_index++;
    end
    if (cl_dec_valid) begin
      row = expected[decision_index];
      if (slot != 2'd3 || cl_dec !== row[5:4] || lock_detect !== row[0]) begin
        $display("ERROR: symbol %0d decision %b lock %b expected %b %b (slot %0d)", decision_index,
                 cl_dec, lock_detect, row[5:4], row[0], slot);
        errors++;
      end
      if (lock_detect && locked_at < 0) begin
        locked_at = decision_index;
      end
      decision_index++;
    end
    if (bit_valid) begin
      if (bit_index >= bit_count || {3'b000, bit_data} !== expected_bits[bit_index]) begin
        $display("ERROR: bit %0d is %b expected %h", bit_index, bit_data, expected_bits[bit_index]);
        errors++;
      end
      bit_index++;
    end
  end

  task automatic finish_run();
    if (filter_index != symbol_count || decision_index != symbol_count || bit_index != bit_count) begin
      $display("ERROR: counts filter %0d decisions %0d bits %0d, expected %0d symbols and %0d bits",
               filter_index, decision_index, bit_index, symbol_count, bit_count);
      errors++;
    end
    $display("RESULT symbols %0d bits %0d lock_at_symbol %0d errors %0d",
             filter_index, bit_index, locked_at, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
