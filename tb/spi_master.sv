// =============================================================================
// spi_master.sv
// Mode 0 SPI master with response checking
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  // ---------------------------------------------------------------------------
  // Frame timing
  // ---------------------------------------------------------------------------

  localparam real HALF_PERIOD_NS = 40.0;
  localparam real LEAD_NS        = 40.0;
  localparam real FRAME_GAP_NS   = 300.0;
  localparam real CUT_GAP_NS     = 80.0;
  localparam logic [7:0] CHIP_ID = 8'hD4;

  real        last_edge_ns;
  real        last_rise_ns;
  bit         previous_read;
  logic [6:0] previous_address;
  int         frames;
  int         errors;
  int         resets;
  real        tail_ns;
  real        extra_lead_ns;

  initial begin
    spi_sclk         = 1'b0;
    spi_cs_n         = 1'b0;
    spi_mosi         = 1'b0;
    last_edge_ns     = -1.0e9;
    last_rise_ns     = -1.0e9;
    previous_read    = 1'b0;
    previous_address = '0;
    frames           = 0;
    errors           = 0;
    resets           = 0;
    tail_ns          = 20.0;
    extra_lead_ns    = 0.0;
  end

  // spi_cs_n starts low, so that the frame reset falls with the first fall
  // of rst_n, and rises once the bench has pulled rst_n low
  task automatic deselect();
    spi_cs_n = 1'b1;
  endtask

  // Chip reset clears the completed-frame registers behind the response
  task automatic forget();
    previous_read = 1'b0;
    resets++;
  endtask

  // Earliest next cs_n fall, for callers that align a frame to a clock
  function automatic real ready_ns();
    real edge_ready;
    real rise_ready;
    edge_ready = last_edge_ns + FRAME_GAP_NS;
    rise_ready = last_rise_ns + CUT_GAP_NS;
    return (edge_ready > rise_ready) ? edge_ready : rise_ready;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame server
  // ---------------------------------------------------------------------------
  // Callers hand their frame to one process, so the frame sequence is
  // compiled once rather than at every call site.

  bit          pending;
  logic [15:0] request_command;
  int          request_edges;
  logic [15:0] reply;

  initial begin
    pending = 1'b0;
    forever begin
      wait (pending);
      run_frame(request_command, request_edges, reply);
      pending = 1'b0;
    end
  end

  task automatic transfer(input logic [15:0] command, input int edges,
                          output logic [15:0] response);
    request_command = command;
    request_edges   = edges;
    pending         = 1'b1;
    wait (!pending);
    response = reply;
  endtask

  // ---------------------------------------------------------------------------
  // One frame
  // ---------------------------------------------------------------------------
  // Fewer than 16 edges cut the frame short. The response is checked only for
  // a complete frame: {1, address, data} after a read, else zero.

  task automatic run_frame(input logic [15:0] command, input int edges,
                           output logic [15:0] response);
    real wait_ns;
    bit  was_read;
    int  resets_before;

    wait_ns = ready_ns() - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);

    response      = '0;
    was_read      = previous_read;
    resets_before = resets;
    spi_mosi      = command[15];
    spi_cs_n = 1'b0;
    #(LEAD_NS + extra_lead_ns);

    for (int n = 0; n < edges; n++) begin
      response[15 - n] = spi_miso;
      spi_sclk = 1'b1;
      if (n == 15)
        break;
      #(HALF_PERIOD_NS);
      spi_sclk = 1'b0;
      spi_mosi = command[14 - n];
      #(HALF_PERIOD_NS);
    end

    if (edges >= 16) begin
      last_edge_ns = $realtime;
      if (tail_ns <= 0.0) begin
        spi_cs_n = 1'b1;
        #(HALF_PERIOD_NS);
        spi_sclk = 1'b0;
      end else if (tail_ns >= HALF_PERIOD_NS) begin
        #(HALF_PERIOD_NS);
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
      end else begin
        #(tail_ns);
        spi_cs_n = 1'b1;
        #(HALF_PERIOD_NS - tail_ns);
        spi_sclk = 1'b0;
      end
    end else begin
      #(HALF_PERIOD_NS / 2.0);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    last_rise_ns = $realtime;

    // A chip reset during the frame leaves nothing to answer next time
    if (edges >= 16) begin
      frames++;
      check_response(response, was_read);
      previous_read    = ~command[15] && resets == resets_before;
      previous_address = command[14:8];
    end
  endtask

  task automatic check_response(input logic [15:0] response, input bit was_read);
    logic [15:0] expected;
    if (was_read) begin
      expected = {1'b1, previous_address, response[7:0]};
      if (previous_address == 7'h00)
        expected[7:0] = CHIP_ID;
    end else begin
      expected = 16'h0000;
    end
    if (response !== expected) begin
      errors++;
      $display("BENCH FAIL spi response %04h, expected %04h at %0.1f ns",
               response, expected, $realtime);
    end
  endtask

endmodule

`default_nettype wire
