// =============================================================================
// tb_demod_lane.sv
// Lane testbench for BIST, coefficient load and idle
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_demod_lane;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic [11:0] smp_i = 12'h000;
  logic [11:0] smp_q = 12'h000;
  logic        smp_valid = 1'b0;
  logic [4:0]  reg_addr = 5'h00;
  logic [7:0]  reg_wdata = 8'h00;
  logic        reg_write = 1'b0;
  logic        reg_read = 1'b0;
  logic [7:0]  reg_rdata;
  logic        reg_rvalid;
  logic        bist_select = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_data = 1'b0;
  logic [2:0]  bist_fail;
  logic        bist_done;
  logic        bit_data;
  logic        bit_valid;
  logic        lock;
  logic        idle;
  logic [1:0]  scan_out;

  int errors = 0;

  always #4.3403 clk = ~clk;

  demod_lane u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (reg_rdata),
    .reg_rvalid  (reg_rvalid),
    .bist_select (bist_select),
    .bist_addr   (bist_addr),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail),
    .bist_done   (bist_done),
    .bit_data    (bit_data),
    .bit_valid   (bit_valid),
    .lock        (lock),
    .idle        (idle),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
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
    check(reg_rvalid, "rvalid two cycles after read");
    data = reg_rdata;
    step();
  endtask

  function automatic logic [2:0] lane_state();
    return u_dut.state;
  endfunction

  // Sample strobe every fourth cycle while the lane runs
  int strobe_phase = 0;

  always @(posedge clk) begin
    strobe_phase <= (strobe_phase + 1) % 4;
    smp_valid    <= run && (strobe_phase == 3);
  end

  // ---------------------------------------------------------------------------
  // Idle monitors
  // ---------------------------------------------------------------------------

  int macro_edges_idle = 0;
  int idle_cycles = 0;

  always @(posedge u_dut.u_sample_ram.macro_clk) if (idle) macro_edges_idle++;
  always @(posedge u_dut.u_coef_ram.macro_clk) if (idle) macro_edges_idle++;
  always @(posedge u_dut.u_survivor_ram.macro_clk) if (idle) macro_edges_idle++;

  always @(posedge clk) begin
    if (rst_n && idle) begin
      idle_cycles++;
      check(lane_state() == 3'd0, "idle outside OFF");
      check(!bit_valid && !lock && !reg_rvalid, "idle with an output active");
      check(!u_dut.bist_enable && !(|u_dut.bist_mem_enable), "idle with a BIST enable");
    end
    if (rst_n) begin
      check(scan_out == 2'b00, "scan_out not tied low");
      check(!bit_valid || lane_state() == 3'd2, "bit_valid outside TRACK");
    end
  end

  // ---------------------------------------------------------------------------
  // Stuck bit in one macro model
  // ---------------------------------------------------------------------------

  localparam int STUCK_ADDRESS = 37;
  localparam int STUCK_BIT     = 5;

  int stuck_memory = -1;

  always @(negedge clk) begin
    case (stuck_memory)
      0: u_dut.u_sample_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDRESS][STUCK_BIT] = 1'b1;
      1: u_dut.u_coef_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDRESS + 256][STUCK_BIT] = 1'b1;
      2: u_dut.u_survivor_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDRESS][STUCK_BIT] = 1'b1;
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // BIST controller model
  // ---------------------------------------------------------------------------

  task automatic wait_done();
    int cycles = 0;
    while (!bist_done && cycles < 100) begin
      step();
      cycles++;
    end
    check(bist_done, "bist_done did not rise");
  endtask

  task automatic bist_access(input logic [8:0] address, input logic write, input logic data);
    bist_addr  = address;
    bist_write = write;
    bist_read  = !write;
    bist_data  = data;
    step();
    bist_write = 1'b0;
    bist_read  = 1'b0;
  endtask

  // March C- over 512 words: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  task automatic march();
    for (int address = 0; address < 512; address++) begin
      bist_access(address[8:0], 1'b1, 1'b0);
    end
    for (int address = 0; address < 512; address++) begin
      bist_access(address[8:0], 1'b0, 1'b0);
      bist_access(address[8:0], 1'b1, 1'b1);
    end
    for (int address = 0; address < 512; address++) begin
      bist_access(address[8:0], 1'b0, 1'b1);
      bist_access(address[8:0], 1'b1, 1'b0);
    end
    for (int address = 511; address >= 0; address--) begin
      bist_access(address[8:0], 1'b0, 1'b0);
      bist_access(address[8:0], 1'b1, 1'b1);
    end
    for (int address = 511; address >= 0; address--) begin
      bist_access(address[8:0], 1'b0, 1'b1);
      bist_access(address[8:0], 1'b1, 1'b0);
    end
    for (int address = 0; address < 512; address++) begin
      bist_access(address[8:0], 1'b0, 1'b0);
    end
  endtask

  task automatic run_bist(input logic [2:0] expected_fail, input string label);
    int cycles = 0;
    bist_select = 1'b1;
    step();
    check(!bist_done, {label, ": bist_done before A_BIST_EN settles"});
    wait_done();
    check(u_dut.bist_enable, {label, ": A_BIST_EN low with bist_done high"});
    check(bist_fail == 3'b000, {label, ": fail flags not cleared on BIST entry"});
    march();
    check(!bist_done, {label, ": bist_done high with compares pending"});
    wait_done();
    check(bist_fail == expected_fail, $sformatf("%s: bist_fail %03b, expected %03b", label, bist_fail, expected_fail));
    bist_select = 1'b0;
    while (lane_state() != 3'd0 && cycles < 20) begin
      step();
      cycles++;
    end
    check(lane_state() == 3'd0, {label, ": BIST not left"});
    check(!u_dut.bist_enable, {label, ": A_BIST_EN high after BIST"});
    check(bist_fail == expected_fail, {label, ": fail flags not sticky after BIST"});
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [7:0] data;
  logic [2:0] planted;

  initial begin
    step(3);
    rst_n = 1'b1;
    step(3);

    check(idle && !lock && !bist_done && bist_fail == 3'b000, "reset outputs");

    // Idle drops for the whole read pipeline and returns after it
    reg_addr = 5'h04;
    reg_read = 1'b1;
    step();
    reg_read = 1'b0;
    check(!idle, "idle low after reg_read");
    step();
    check(!idle && reg_rvalid && reg_rdata == 8'h02, "DECIM read while idle low");
    step();
    check(!idle, "idle low the cycle after rvalid");
    step();
    check(idle, "idle back after a read");

    // Coefficient load into the SRAM while OFF
    write_reg(5'h10, 8'h00);
    write_reg(5'h11, 8'h01);
    write_reg(5'h12, 8'h78);
    write_reg(5'h12, 8'h56);
    write_reg(5'h12, 8'h34);
    write_reg(5'h12, 8'h12);
    write_reg(5'h12, 8'hEF);
    write_reg(5'h12, 8'hBE);
    write_reg(5'h12, 8'hAD);
    write_reg(5'h12, 8'hDE);
    step(3);
    check(u_dut.u_coef_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[256] == 32'h12345678, "coefficient word 256");
    check(u_dut.u_coef_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[257] == 32'hDEADBEEF, "coefficient word 257");
    check(idle, "idle after coefficient load");

    // Clean BIST, with run raised and ignored inside it
    fork
      run_bist(3'b000, "clean");
      begin
        step(40);
        run = 1'b1;
        step(5);
        check(lane_state() == 3'd4, "run ignored in BIST");
        check(!idle, "idle low in BIST");
      end
    join
    step();
    check(lane_state() == 3'd1, "ACQUIRE after BIST with run high");
    check(!idle, "idle low in ACQUIRE");
    read_reg(5'h00, data);
    check(data == 8'h02, $sformatf("STATUS 0x%02h in ACQUIRE", data));
    run = 1'b0;
    step(20);
    check(lane_state() == 3'd0, "OFF after STOPPING");
    step(2);
    check(idle, "idle after stop");

    // Planted stuck bit in the selected memory
    if (!$value$plusargs("stuck=%d", stuck_memory)) begin
      stuck_memory = 1;
    end
    planted = 3'b000;
    planted[stuck_memory] = 1'b1;
    if ($test$plusargs("bad")) begin
      planted = 3'b000;
    end
    run_bist(planted, "stuck bit");

    // The next BIST entry clears the flags, and a clean model passes again
    stuck_memory = -1;
    run_bist(3'b000, "after stuck bit");
    step(3);
    check(idle, "idle after BIST");
    step(200);

    // Assertion demonstrations: a functional enable in OFF, and a BIST
    // enable next to the A_BIST_EN rise
    if ($test$plusargs("violate_functional")) begin
      force u_dut.sample_ram_enable = 1'b1;
      step();
      release u_dut.sample_ram_enable;
      step(2);
    end
    if ($test$plusargs("violate_bist")) begin
      bist_select = 1'b1;
      @(posedge u_dut.bist_enable);
      force u_dut.u_lane_bist.bist_mem_enable = 3'b010;
      step();
      release u_dut.u_lane_bist.bist_mem_enable;
      bist_select = 1'b0;
      step(10);
    end

    check(macro_edges_idle == 0, $sformatf("%0d macro clock edges while idle", macro_edges_idle));
    check(idle_cycles > 100, "lane was idle for too few cycles");

    if (errors == 0) begin
      $display("PASS tb_demod_lane");
    end else begin
      $display("FAIL tb_demod_lane: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_demod_lane: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
