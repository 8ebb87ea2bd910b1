// =============================================================================
// front_tb.sv
// Lane front-end bench against the bit-true model
// =============================================================================

`timescale 1ns/1ps
`default_nettype none

module front_tb;

  // ---------------------------------------------------------------------------
  // Stimulus files
  // ---------------------------------------------------------------------------

  localparam int MAX_FRAMES = 65536;

  logic [23:0] samples   [MAX_FRAMES];
  logic [1:0]  decisions [MAX_FRAMES];
  logic [31:0] settings  [16];
  logic [31:0] coefficients [256];

  string stimulus_dir;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_dir)) begin
      $fatal(1, "missing +stimulus=DIR");
    end
    $readmemh({stimulus_dir, "/samples.hex"}, samples);
    $readmemh({stimulus_dir, "/decisions.hex"}, decisions);
    $readmemh({stimulus_dir, "/settings.hex"}, settings);
    $readmemh({stimulus_dir, "/coefficients.hex"}, coefficients);
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and lane control
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        active = 1'b0;
  logic        tracking = 1'b0;
  logic [1:0]  slot = 2'd0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        cl_dec_valid = 1'b0;
  logic [1:0]  cl_dec = '0;
  logic [23:0] cfg_freq;
  logic [6:0]  cfg_decim;
  logic [23:0] cfg_rstep;
  logic [7:0]  cfg_cgain_acq;
  logic [7:0]  cfg_cgain_trk;
  logic [7:0]  cfg_tgain_acq;
  logic [7:0]  cfg_tgain_trk;

  always #4.3403 clk = ~clk;

  assign cfg_freq      = settings[0][23:0];
  assign cfg_decim     = settings[1][6:0];
  assign cfg_rstep     = settings[2][23:0];
  assign cfg_cgain_acq = settings[3][7:0];
  assign cfg_cgain_trk = settings[4][7:0];
  assign cfg_tgain_acq = settings[5][7:0];
  assign cfg_tgain_trk = settings[6][7:0];

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic [11:0] nco_wave;
  logic [23:0] freq_est;
  logic        mix_valid;
  logic [12:0] mix_i;
  logic [12:0] mix_q;
  logic        cic_valid;
  logic [15:0] cic_i;
  logic [15:0] cic_q;
  logic        buf_read;
  logic [7:0]  buf_addr;
  logic        buf_written;
  logic [31:0] buf_rdata;
  logic        smp_ram_enable;
  logic        smp_ram_write;
  logic [7:0]  smp_ram_addr;
  logic [31:0] smp_ram_wdata;
  logic [31:0] smp_ram_rdata;
  logic [24:0] timing_step;
  logic        step_taken;
  logic        coef_rs_read;
  logic [7:0]  coef_rs_addr;
  logic [31:0] coef_rdata;
  logic        rs_valid;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic        rs_ontime;

  nco u_nco (
    .clk, .rst_n, .start, .active, .tracking, .slot, .smp_valid,
    .cfg_freq, .cfg_decim, .cfg_cgain_acq, .cfg_cgain_trk,
    .cl_dec_valid, .cl_dec, .nco_wave, .freq_est
  );

  mixer u_mixer (
    .clk, .rst_n, .start, .active, .slot, .smp_valid, .smp_i, .smp_q,
    .nco_wave, .mix_valid, .mix_i, .mix_q
  );

  cic u_cic (
    .clk, .rst_n, .start, .active, .slot, .smp_valid, .cfg_decim,
    .mix_valid, .mix_i, .mix_q, .cic_valid, .cic_i, .cic_q
  );

  sample_buffer u_sample_buffer (
    .clk, .rst_n, .start, .active, .slot, .cic_valid, .cic_i, .cic_q,
    .buf_read, .buf_addr, .buf_written, .buf_rdata,
    .smp_ram_enable, .smp_ram_write, .smp_ram_addr, .smp_ram_wdata, .smp_ram_rdata
  );

  resampler u_resampler (
    .clk, .rst_n, .start, .active, .slot, .smp_valid, .timing_step, .step_taken,
    .buf_written, .buf_read, .buf_addr, .buf_rdata,
    .coef_rs_read, .coef_rs_addr, .coef_rdata,
    .rs_valid, .rs_i, .rs_q, .rs_ontime
  );

  timing_loop u_timing_loop (
    .clk, .rst_n, .start, .active, .tracking, .slot,
    .cfg_rstep, .cfg_tgain_acq, .cfg_tgain_trk,
    .rs_valid, .rs_i, .rs_q, .rs_ontime, .step_taken, .timing_step
  );

  // ---------------------------------------------------------------------------
  // SRAMs with a registered read two cycles after the access
  // ---------------------------------------------------------------------------

  // Outside the return cycle the read data carries a marker pattern, so a
  // unit that uses it late fails the comparison.
  logic [31:0] sample_memory [256];
  logic [31:0] sample_word;
  logic        sample_return;
  logic [31:0] coef_word;
  logic        coef_return;

  always_ff @(posedge clk) begin
    sample_return <= smp_ram_enable && !smp_ram_write;
    if (smp_ram_enable && smp_ram_write) begin
      sample_memory[smp_ram_addr] <= smp_ram_wdata;
    end
    if (smp_ram_enable && !smp_ram_write) begin
      sample_word <= sample_memory[smp_ram_addr];
    end
    smp_ram_rdata <= sample_return ? sample_word : 32'hA5A5_5A5A;

    coef_return <= coef_rs_read;
    if (coef_rs_read) begin
      coef_word <= coefficients[coef_rs_addr];
    end
    coef_rdata <= coef_return ? coef_word : 32'h5A5A_A5A5;
  end

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------

  int frame = -1;
  int frames;
  int track_frame;
  int start_slot;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    frames      = settings[7];
    track_frame = settings[8];
    start_slot  = settings[9];

    // Free-running slot counter, start pulse in the chosen slot
    repeat (8 + start_slot) @(posedge clk);
    while (frame < frames - 1) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    $display("FREQ_EST %0d", freq_est);
    $display("END");
    $finish;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive on the falling edge so every unit sees settled inputs
  always @(negedge clk) begin
    if (rst_n) begin
      slot <= slot + 2'd1;
      start <= 1'b0;
      smp_valid <= 1'b0;
      cl_dec_valid <= 1'b0;
      if (frame < 0 && !active && cycle >= 8 + start_slot && slot + 2'd1 == 2'(start_slot)) begin
        start  <= 1'b1;
        active <= 1'b1;
      end
      // A strobe in the start cycle itself must be ignored by the units
      if (slot + 2'd1 == 2'd0 && frame + 1 < frames) begin
        if (active) begin
          frame <= frame + 1;
          smp_valid <= 1'b1;
          smp_i <= samples[frame + 1][11:0];
          smp_q <= samples[frame + 1][23:12];
        end else if (cycle >= 8 + start_slot && start_slot == 0) begin
          smp_valid <= 1'b1;
          smp_i <= 12'h7FF;
          smp_q <= 12'h800;
        end
      end
      if (active && slot + 2'd1 == 2'd1 && frame + 1 == track_frame) begin
        tracking <= 1'b1;
      end
      if (active && slot + 2'd1 == 2'd3 && frame >= 0 && frame < frames && decisions[frame] != 2'b00) begin
        cl_dec_valid <= 1'b1;
        cl_dec <= decisions[frame];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trace
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (mix_valid) begin
      $display("MIX %0d %0d", $signed(mix_i), $signed(mix_q));
    end
    if (cic_valid) begin
      $display("CIC %0d %0d", $signed(cic_i), $signed(cic_q));
    end
    if (rs_valid) begin
      $display("RS %0d %0d %0d %0d", frame, $signed(rs_i), $signed(rs_q), rs_ontime);
    end
  end

endmodule

`default_nettype wire
