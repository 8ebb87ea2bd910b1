// =============================================================================
// tb_lane_regs.sv
// Unit testbench for the lane register file
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_lane_regs;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [4:0]  reg_addr = 5'h00;
  logic [7:0]  reg_wdata = 8'h00;
  logic        reg_write = 1'b0;
  logic        reg_read = 1'b0;
  logic [7:0]  reg_rdata;
  logic        reg_rvalid;
  logic [2:0]  state = 3'd0;
  logic        lock = 1'b0;
  logic        bit_valid = 1'b0;
  logic [23:0] freq_est = 24'h000000;
  logic [23:0] cfg_freq;
  logic [6:0]  cfg_decim;
  logic [23:0] cfg_rstep;
  logic [7:0]  cfg_cgain_acq;
  logic [7:0]  cfg_cgain_trk;
  logic [7:0]  cfg_tgain_acq;
  logic [7:0]  cfg_tgain_trk;
  logic [7:0]  cfg_lock_th;
  logic        coef_write;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_commit;
  logic        reg_busy;

  int errors = 0;

  always #4.3403 clk = ~clk;

  lane_regs u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_rdata     (reg_rdata),
    .reg_rvalid    (reg_rvalid),
    .state         (state),
    .lock          (lock),
    .bit_valid     (bit_valid),
    .freq_est      (freq_est),
    .cfg_freq      (cfg_freq),
    .cfg_decim     (cfg_decim),
    .cfg_rstep     (cfg_rstep),
    .cfg_cgain_acq (cfg_cgain_acq),
    .cfg_cgain_trk (cfg_cgain_trk),
    .cfg_tgain_acq (cfg_tgain_acq),
    .cfg_tgain_trk (cfg_tgain_trk),
    .cfg_lock_th   (cfg_lock_th),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_commit   (coef_commit),
    .reg_busy      (reg_busy)
  );

  // ---------------------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------------------

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic write_reg(input logic [4:0] address, input logic [7:0] data);
    reg_addr  = address;
    reg_wdata = data;
    reg_write = 1'b1;
    step();
    reg_write = 1'b0;
    step();
  endtask

  task automatic read_reg(input logic [4:0] address, output logic [7:0] data);
    reg_addr = address;
    reg_read = 1'b1;
    step();
    reg_read = 1'b0;
    step();
    check(reg_rvalid, $sformatf("rvalid two cycles after read of 0x%02h", address));
    data = reg_rdata;
    step();
  endtask

  task automatic expect_reg(input logic [4:0] address, input logic [7:0] expected);
    logic [7:0] data;
    read_reg(address, data);
    check(data == expected, $sformatf("offset 0x%02h read 0x%02h, expected 0x%02h", address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // rvalid exactly two cycles after every read, read data zero otherwise
  logic [1:0] read_history = 2'b00;

  always @(posedge clk) begin
    if (rst_n) begin
      check(reg_rvalid == read_history[1], "rvalid not exactly 2 cycles after reg_read");
      check(reg_rvalid || reg_rdata == 8'h00, "read data not zero without rvalid");
    end
    read_history <= {read_history[0], reg_read};
  end

  // FREQ step: only the old and the new word may ever appear
  logic freq_watch = 1'b0;

  always @(posedge clk) begin
    if (freq_watch) begin
      check(cfg_freq == 24'h0FFFFF || cfg_freq == 24'h100000, $sformatf("torn cfg_freq 0x%06h", cfg_freq));
    end
  end

  // Coefficient writes seen on the load port
  logic [8:0]  seen_addr [$];
  logic [31:0] seen_data [$];

  always @(posedge clk) begin
    if (coef_write) begin
      seen_addr.push_back(coef_addr);
      seen_data.push_back(coef_wdata);
      check(state == 3'd0, "coefficient write outside OFF");
    end
  end

  task automatic write_word(input logic [31:0] word);
    for (int index = 0; index < 4; index++) begin
      write_reg(5'h12, word[8*index +: 8]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [6:0] clamp_for_65;

  initial begin
    clamp_for_65 = $test$plusargs("bad") ? 7'd65 : 7'd64;

    step(3);
    rst_n = 1'b1;
    step(2);

    // Reset values
    expect_reg(5'h00, 8'h00);
    expect_reg(5'h01, 8'h00);
    expect_reg(5'h03, 8'h00);
    expect_reg(5'h04, 8'h02);
    expect_reg(5'h05, 8'h99);
    expect_reg(5'h06, 8'h99);
    expect_reg(5'h07, 8'h39);
    expect_reg(5'h08, 8'hC5);
    expect_reg(5'h09, 8'hD7);
    expect_reg(5'h0A, 8'hD2);
    expect_reg(5'h0B, 8'hE5);
    expect_reg(5'h0C, 8'h68);
    check(cfg_rstep == 24'h399999 && cfg_decim == 7'd2 && cfg_freq == 24'h0, "reset configuration");

    // Unused offsets ignore writes and read 0
    for (int address = 13; address < 32; address++) begin
      if (address == 16 || address == 17 || address == 18 || address == 20 || address == 21 ||
          address == 22 || address == 24 || address == 25) begin
        continue;
      end
      write_reg(address[4:0], 8'hA5);
      expect_reg(address[4:0], 8'h00);
    end
    write_reg(5'h00, 8'hFF);
    expect_reg(5'h00, 8'h00);
    expect_reg(5'h12, 8'h00);

    // FREQ shadow: step 0x0FFFFF to 0x100000 one byte at a time, LSB first
    write_reg(5'h01, 8'hFF);
    write_reg(5'h02, 8'hFF);
    check(cfg_freq == 24'h000000, "FREQ applied before its top byte");
    write_reg(5'h03, 8'h0F);
    check(cfg_freq == 24'h0FFFFF, "FREQ 0x0FFFFF applied");
    freq_watch = 1'b1;
    write_reg(5'h01, 8'h00);
    write_reg(5'h02, 8'h00);
    check(cfg_freq == 24'h0FFFFF, "FREQ held while low bytes change");
    write_reg(5'h03, 8'h10);
    check(cfg_freq == 24'h100000, "FREQ 0x100000 applied");
    step(4);
    freq_watch = 1'b0;
    expect_reg(5'h02, 8'h00);
    expect_reg(5'h03, 8'h10);

    // RSTEP shadow
    write_reg(5'h05, 8'h00);
    write_reg(5'h06, 8'h00);
    check(cfg_rstep == 24'h399999, "RSTEP applied before its top byte");
    write_reg(5'h07, 8'h40);
    check(cfg_rstep == 24'h400000, "RSTEP applied");

    // DECIM clamp
    write_reg(5'h04, 8'd0);
    check(cfg_decim == 7'd2, "DECIM 0 acts as 2");
    write_reg(5'h04, 8'd1);
    check(cfg_decim == 7'd2, "DECIM 1 acts as 2");
    write_reg(5'h04, 8'd17);
    check(cfg_decim == 7'd17, "DECIM 17");
    write_reg(5'h04, 8'd64);
    check(cfg_decim == 7'd64, "DECIM 64");
    write_reg(5'h04, 8'd65);
    check(cfg_decim == clamp_for_65, "DECIM 65 acts as 64");
    write_reg(5'h04, 8'd200);
    check(cfg_decim == 7'd64, "DECIM 200 acts as 64");
    expect_reg(5'h04, 8'd64);

    // Gains and lock threshold
    write_reg(5'h08, 8'h31);
    write_reg(5'h09, 8'h42);
    write_reg(5'h0A, 8'h53);
    write_reg(5'h0B, 8'h64);
    write_reg(5'h0C, 8'h75);
    check(cfg_cgain_acq == 8'h31 && cfg_cgain_trk == 8'h42 && cfg_tgain_acq == 8'h53 &&
          cfg_tgain_trk == 8'h64 && cfg_lock_th == 8'h75, "gain and lock registers");
    expect_reg(5'h0C, 8'h75);

    // Coefficient load with wrap at 511
    write_reg(5'h10, 8'hFE);
    write_reg(5'h11, 8'h01);
    expect_reg(5'h10, 8'hFE);
    expect_reg(5'h11, 8'h01);
    write_word(32'h11223344);
    write_word(32'h55667788);
    write_word(32'h99AABBCC);
    write_word(32'hDDEEFF00);
    step(2);
    check(seen_addr.size() == 4, $sformatf("%0d coefficient writes, expected 4", seen_addr.size()));
    if (seen_addr.size() == 4) begin
      check(seen_addr[0] == 9'h1FE && seen_data[0] == 32'h11223344, "word at 510");
      check(seen_addr[1] == 9'h1FF && seen_data[1] == 32'h55667788, "word at 511");
      check(seen_addr[2] == 9'h000 && seen_data[2] == 32'h99AABBCC, "word at 0 after wrap");
      check(seen_addr[3] == 9'h001 && seen_data[3] == 32'hDDEEFF00, "word at 1");
    end
    expect_reg(5'h10, 8'h02);
    expect_reg(5'h11, 8'h00);

    // Bytes written outside OFF are dropped and not counted
    seen_addr.delete();
    seen_data.delete();
    write_reg(5'h12, 8'hA1);
    write_reg(5'h12, 8'hA2);
    state = 3'd1;
    step();
    write_word(32'hFFFFFFFF);
    state = 3'd3;
    write_word(32'hEEEEEEEE);
    state = 3'd0;
    step();
    check(seen_addr.size() == 0, "coefficient write outside OFF");
    write_reg(5'h12, 8'hA3);
    write_reg(5'h12, 8'hA4);
    step(2);
    check(seen_addr.size() == 1, "word completed after return to OFF");
    if (seen_addr.size() == 1) begin
      check(seen_addr[0] == 9'h002 && seen_data[0] == 32'hA4A3A2A1, "word from bytes written in OFF only");
    end

    // A COEF_ADDR write clears the byte count
    seen_addr.delete();
    seen_data.delete();
    write_reg(5'h12, 8'h77);
    write_reg(5'h10, 8'h40);
    write_reg(5'h11, 8'h00);
    write_word(32'h0BADF00D);
    step(2);
    check(seen_addr.size() == 1, "one word after address write");
    if (seen_addr.size() == 1) begin
      check(seen_addr[0] == 9'h040 && seen_data[0] == 32'h0BADF00D, "byte count restarted by COEF_ADDR write");
    end

    // STATUS
    state = 3'd2;
    lock  = 1'b1;
    step();
    expect_reg(5'h00, 8'h05);

    // BIT_COUNT, cleared when OFF is left and captured on its low byte
    state = 3'd0;
    lock  = 1'b0;
    step(2);
    state = 3'd1;
    step(2);
    for (int index = 0; index < 300; index++) begin
      bit_valid = 1'b1;
      step();
      bit_valid = 1'b0;
      step();
    end
    expect_reg(5'h18, 8'h2C);
    for (int index = 0; index < 300; index++) begin
      bit_valid = 1'b1;
      step();
      bit_valid = 1'b0;
    end
    expect_reg(5'h19, 8'h01);
    expect_reg(5'h18, 8'h58);
    expect_reg(5'h19, 8'h02);
    state = 3'd0;
    step(2);
    expect_reg(5'h18, 8'h58);
    state = 3'd1;
    step(2);
    expect_reg(5'h18, 8'h00);
    state = 3'd0;

    // FREQ_EST captured on its low byte
    freq_est = 24'h123456;
    step();
    expect_reg(5'h14, 8'h56);
    freq_est = 24'hABCDEF;
    step();
    expect_reg(5'h15, 8'h34);
    expect_reg(5'h16, 8'h12);
    expect_reg(5'h14, 8'hEF);
    expect_reg(5'h16, 8'hAB);

    // Back-to-back reads
    reg_addr = 5'h04;
    reg_read = 1'b1;
    step();
    reg_addr = 5'h0C;
    step();
    reg_read = 1'b0;
    check(reg_rvalid && reg_rdata == 8'd64, "first of two back-to-back reads");
    step();
    check(reg_rvalid && reg_rdata == 8'h75, "second of two back-to-back reads");
    step(2);

    if (errors == 0) begin
      $display("PASS tb_lane_regs");
    end else begin
      $display("FAIL tb_lane_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_lane_regs: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
