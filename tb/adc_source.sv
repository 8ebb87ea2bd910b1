// =============================================================================
// adc_source.sv
// ADC pair model playing a looped sample record
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

module adc_source (
  input  wire         adc_clk,
  output logic [11:0] adc_i,
  output logic [11:0] adc_q
);

  localparam int MAX_SAMPLES = 40000;

  logic [23:0] record [MAX_SAMPLES];
  int          length;
  int          index;
  real         launch_ns;
  bit          random_fill;
  int          launched;

  initial begin
    adc_i       = '0;
    adc_q       = '0;
    length      = 0;
    index       = 0;
    launch_ns   = 7.0;
    random_fill = 1'b1;
    launched    = 0;
  end

  // Record of {q, i} words, one per line
  task automatic load(input string file_name, input int samples);
    if (samples > MAX_SAMPLES || samples < 1) begin
      $display("BENCH FAIL adc record of %0d samples does not fit", samples);
      return;
    end
    $readmemh(file_name, record, 0, samples - 1);
    length      = samples;
    index       = 0;
    random_fill = 1'b0;
  endtask

  // Record sample of the next launch, counted from 0 again. Called after a
  // rising edge of adc_clk and before the launch delay, it takes effect at
  // that edge.
  task automatic restart(input int sample);
    index    = sample % length;
    launched = 0;
  endtask

  // Random bus values until a record is loaded
  task automatic noise();
    random_fill = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------
  // Samples leave launch_ns after the adc_clk rising edge, within the
  // converter's 2 to 14 ns output window.

  always @(posedge adc_clk) begin
    #(launch_ns);
    if (random_fill || length == 0) begin
      adc_i <= 12'($urandom);
      adc_q <= 12'($urandom);
    end else begin
      adc_i <= record[index][11:0];
      adc_q <= record[index][23:12];
      index <= (index + 1 == length) ? 0 : index + 1;
    end
    launched <= launched + 1;
  end

endmodule

`default_nettype wire
