// =============================================================================
// power_trace.sv
// Chip bench with a VCD from the first power window
// =============================================================================
`timescale 1ns / 1ps

module power_trace;

  singida_tb bench ();

  string  dump_file;
  integer dump_start_ns;

  // The trace runs on to the end of the run, because $dumpoff has no
  // effect in this simulator. The script cuts out the windows.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%d", dump_start_ns))
        $fatal(1, "POWER TRACE: no dump_start_ns");
      $dumpfile(dump_file);
      #(dump_start_ns);
      $dumpvars(0, bench.dut);
      $display("POWER TRACE: from %0d ns", $time);
    end
  end

endmodule
