// =============================================================================
// tb_sram_wrappers.sv
// Read timing of the three SRAM wrappers
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module tb_sram_wrappers;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mem_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [8:0]  address = 9'd0;
  logic [31:0] write_data = 32'h0;
  logic        bist_enable = 1'b0;
  logic        bist_mem_enable = 1'b0;
  logic        bist_write_enable = 1'b0;
  logic [8:0]  bist_address = 9'd0;
  logic [31:0] bist_write_data = 32'h0;
  logic [31:0] sample_read_data;
  logic [31:0] coef_read_data;
  logic [15:0] survivor_read_data;

  int errors = 0;
  int read_latency = 2;

  always #4.3403 clk = ~clk;

  sram_256x32 u_sample_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .address           (address[7:0]),
    .write_data        (write_data),
    .read_data         (sample_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   (bist_write_data)
  );

  sram_512x32 u_coef_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (coef_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_256x16 u_survivor_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .address           (address[7:0]),
    .write_data        (write_data[15:0]),
    .read_data         (survivor_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   (bist_write_data[15:0])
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

  function automatic logic [31:0] pattern(input int word);
    return {word[7:0], ~word[7:0], word[7:0] ^ 8'h5A, word[7:0] + 8'd3};
  endfunction

  task automatic check_all(input logic [31:0] expected, input string message);
    check(sample_read_data == expected, {message, " (256x32)"});
    check(coef_read_data == expected, {message, " (512x32)"});
    check(survivor_read_data == expected[15:0], {message, " (256x16)"});
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if ($test$plusargs("bad")) begin
      read_latency = 1;
    end

    step(3);
    rst_n = 1'b1;
    step(2);

    // Back-to-back functional writes
    for (int word = 0; word < 8; word++) begin
      mem_enable   = 1'b1;
      write_enable = 1'b1;
      address      = word[8:0];
      write_data   = pattern(word);
      step();
    end
    mem_enable = 1'b0;
    step(3);

    // Single read: data in cycle t+2, held through writes and idle cycles
    mem_enable   = 1'b1;
    write_enable = 1'b0;
    address      = 9'd5;
    step();
    mem_enable = 1'b0;
    step(read_latency - 1);
    check_all(pattern(5), "read of word 5 at t+2");
    mem_enable   = 1'b1;
    write_enable = 1'b1;
    address      = 9'd6;
    write_data   = 32'hFFFFFFFF;
    step();
    mem_enable = 1'b0;
    step(4);
    check_all(pattern(5), "read data held across a write");

    // Back-to-back reads, one result per cycle
    for (int word = 0; word < 4; word++) begin
      mem_enable   = 1'b1;
      write_enable = 1'b0;
      address      = word[8:0];
      step();
      if (word >= 1) begin
        check_all(pattern(word - 1), $sformatf("streamed read of word %0d", word - 1));
      end
    end
    mem_enable = 1'b0;
    step();
    check_all(pattern(3), "streamed read of word 3");

    // BIST port with A_BIST_EN, quiet cycles around its edges
    step();
    bist_enable = 1'b1;
    step(2);
    bist_mem_enable   = 1'b1;
    bist_write_enable = 1'b1;
    bist_address      = 9'd1;
    bist_write_data   = 32'hA5A5A5A5;
    step();
    bist_write_enable = 1'b0;
    step();
    bist_mem_enable = 1'b0;
    step();
    check_all(32'hA5A5A5A5, "BIST write and read");
    step(2);
    bist_enable = 1'b0;
    step(2);
    mem_enable   = 1'b1;
    write_enable = 1'b0;
    address      = 9'd1;
    step();
    mem_enable = 1'b0;
    step();
    check_all(32'hA5A5A5A5, "functional read of the BIST word");
    check_all(32'hA5A5A5A5, "functional read of the BIST word");

    if (errors == 0) begin
      $display("PASS tb_sram_wrappers");
    end else begin
      $display("FAIL tb_sram_wrappers: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_sram_wrappers: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
