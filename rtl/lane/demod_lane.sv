// =============================================================================
// demod_lane.sv
// One GMSK demodulator lane with its three SRAMs
// =============================================================================

`default_nettype none

module demod_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // Samples
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,

  // Register port
  input  logic [4:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [7:0]  reg_rdata,
  output logic        reg_rvalid,

  // BIST port
  input  logic        bist_select,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic [2:0]  bist_fail,
  output logic        bist_done,

  // Bits and status
  output logic        bit_data,
  output logic        bit_valid,
  output logic        lock,
  output logic        idle,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam logic [2:0] STATE_OFF  = 3'd0;
  localparam logic [2:0] STATE_BIST = 3'd4;

  // ---------------------------------------------------------------------------
  // Lane signals
  // ---------------------------------------------------------------------------

  // Control
  logic [2:0]  state;
  logic        active;
  logic        tracking;
  logic        start;
  logic [1:0]  slot;
  logic        lock_detect;
  logic        window_locked;
  logic        hold_released;

  // Configuration
  logic [23:0] cfg_freq;
  logic [6:0]  cfg_decim;
  logic [23:0] cfg_rstep;
  logic [7:0]  cfg_cgain_acq;
  logic [7:0]  cfg_cgain_trk;
  logic [7:0]  cfg_tgain_acq;
  logic [7:0]  cfg_tgain_trk;
  logic [7:0]  cfg_lock_th;

  // Coefficient load
  logic        coef_write;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_commit;
  logic        reg_busy;

  // Front end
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
  logic [24:0] timing_step;
  logic        step_taken;
  logic        rs_valid;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic        rs_ontime;

  // Back end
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
  logic        viterbi_bit_data;
  logic        viterbi_bit_valid;

  // SRAM ports of the units
  logic        smp_ram_enable;
  logic        smp_ram_write;
  logic [7:0]  smp_ram_addr;
  logic [31:0] smp_ram_wdata;
  logic [31:0] smp_ram_rdata;
  logic        coef_rs_read;
  logic [7:0]  coef_rs_addr;
  logic        coef_mf_read;
  logic [7:0]  coef_mf_addr;
  logic [31:0] coef_rdata;
  logic        surv_ram_enable;
  logic        surv_ram_write;
  logic [7:0]  surv_ram_addr;
  logic [15:0] surv_ram_wdata;
  logic [15:0] surv_ram_rdata;

  // BIST side of the wrappers
  logic        bist_enable;
  logic [2:0]  bist_mem_enable;
  logic        bist_write_enable;
  logic [8:0]  bist_address;
  logic        bist_write_data;
  logic        bist_released;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  lane_ctrl u_lane_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .bist_select   (bist_select),
    .smp_valid     (smp_valid),
    .lock_detect   (lock_detect),
    .window_locked (window_locked),
    .coef_commit   (coef_commit),
    .bist_released (bist_released),
    .state         (state),
    .active        (active),
    .tracking      (tracking),
    .start         (start),
    .slot          (slot),
    .lock          (lock),
    .hold_released (hold_released)
  );

  lane_regs u_lane_regs (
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
  // Frame slot copies
  // ---------------------------------------------------------------------------

  // The units with wide slot-selected datapaths count the frame slot in
  // registers of their own, each the same counter as lane_ctrl's. One shared
  // register would drive the selects of all of them through long buffer
  // chains across the lane. keep stops synthesis from merging the copies.
  logic [1:0]  slot_nco;
  logic [1:0]  slot_mixer;
  logic [1:0]  slot_cic;
  logic [1:0]  slot_resampler;
  logic [1:0]  slot_matched_filter;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_nco            <= 2'd0;
      slot_mixer          <= 2'd0;
      slot_cic            <= 2'd0;
      slot_resampler      <= 2'd0;
      slot_matched_filter <= 2'd0;
    end else if (smp_valid) begin
      slot_nco            <= 2'd1;
      slot_mixer          <= 2'd1;
      slot_cic            <= 2'd1;
      slot_resampler      <= 2'd1;
      slot_matched_filter <= 2'd1;
    end else begin
      slot_nco            <= slot_nco + 2'd1;
      slot_mixer          <= slot_mixer + 2'd1;
      slot_cic            <= slot_cic + 2'd1;
      slot_resampler      <= slot_resampler + 2'd1;
      slot_matched_filter <= slot_matched_filter + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .active        (active),
    .tracking      (tracking),
    .slot          (slot_nco),
    .smp_valid     (smp_valid),
    .cfg_freq      (cfg_freq),
    .cfg_decim     (cfg_decim),
    .cfg_cgain_acq (cfg_cgain_acq),
    .cfg_cgain_trk (cfg_cgain_trk),
    .cl_dec_valid  (cl_dec_valid),
    .cl_dec        (cl_dec),
    .nco_wave      (nco_wave),
    .freq_est      (freq_est)
  );

  mixer u_mixer (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (active),
    .slot      (slot_mixer),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .nco_wave  (nco_wave),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q)
  );

  cic u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (active),
    .slot      (slot_cic),
    .smp_valid (smp_valid),
    .cfg_decim (cfg_decim),
    .mix_valid (mix_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .cic_valid (cic_valid),
    .cic_i     (cic_i),
    .cic_q     (cic_q)
  );

  sample_buffer u_sample_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .active         (active),
    .slot           (slot),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .buf_read       (buf_read),
    .buf_addr       (buf_addr),
    .buf_written    (buf_written),
    .buf_rdata      (buf_rdata),
    .smp_ram_enable (smp_ram_enable),
    .smp_ram_write  (smp_ram_write),
    .smp_ram_addr   (smp_ram_addr),
    .smp_ram_wdata  (smp_ram_wdata),
    .smp_ram_rdata  (smp_ram_rdata)
  );

  resampler u_resampler (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .active       (active),
    .slot         (slot_resampler),
    .smp_valid    (smp_valid),
    .timing_step  (timing_step),
    .step_taken   (step_taken),
    .buf_written  (buf_written),
    .buf_read     (buf_read),
    .buf_addr     (buf_addr),
    .buf_rdata    (buf_rdata),
    .coef_rs_read (coef_rs_read),
    .coef_rs_addr (coef_rs_addr),
    .coef_rdata   (coef_rdata),
    .rs_valid     (rs_valid),
    .rs_i         (rs_i),
    .rs_q         (rs_q),
    .rs_ontime    (rs_ontime)
  );

  timing_loop u_timing_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .active        (active),
    .tracking      (tracking),
    .slot          (slot),
    .cfg_rstep     (cfg_rstep),
    .cfg_tgain_acq (cfg_tgain_acq),
    .cfg_tgain_trk (cfg_tgain_trk),
    .rs_valid      (rs_valid),
    .rs_i          (rs_i),
    .rs_q          (rs_q),
    .rs_ontime     (rs_ontime),
    .step_taken    (step_taken),
    .timing_step   (timing_step)
  );

  // ---------------------------------------------------------------------------
  // Back end
  // ---------------------------------------------------------------------------

  matched_filter u_matched_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .active       (active),
    .tracking     (tracking),
    .slot         (slot_matched_filter),
    .smp_valid    (smp_valid),
    .rs_valid     (rs_valid),
    .rs_i         (rs_i),
    .rs_q         (rs_q),
    .rs_ontime    (rs_ontime),
    .coef_mf_read (coef_mf_read),
    .coef_mf_addr (coef_mf_addr),
    .coef_rdata   (coef_rdata),
    .mf_valid     (mf_valid),
    .mf_c0_i      (mf_c0_i),
    .mf_c0_q      (mf_c0_q),
    .mf_c1_i      (mf_c1_i),
    .mf_c1_q      (mf_c1_q)
  );

  carrier_loop u_carrier_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .active       (active),
    .tracking     (tracking),
    .slot         (slot),
    .cfg_lock_th  (cfg_lock_th),
    .mf_valid     (mf_valid),
    .mf_c0_i      (mf_c0_i),
    .mf_c0_q      (mf_c0_q),
    .mf_c1_i      (mf_c1_i),
    .mf_c1_q      (mf_c1_q),
    .cl_dec_valid (cl_dec_valid),
    .cl_dec       (cl_dec),
    .metric_valid (metric_valid),
    .metric_c0    (metric_c0),
    .metric_c1    (metric_c1),
    .lock_detect  (lock_detect),
    .window_locked (window_locked)
  );

  viterbi u_viterbi (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .active          (active),
    .tracking        (tracking),
    .slot            (slot),
    .metric_valid    (metric_valid),
    .metric_c0       (metric_c0),
    .metric_c1       (metric_c1),
    .surv_ram_enable (surv_ram_enable),
    .surv_ram_write  (surv_ram_write),
    .surv_ram_addr   (surv_ram_addr),
    .surv_ram_wdata  (surv_ram_wdata),
    .surv_ram_rdata  (surv_ram_rdata),
    .bit_data        (viterbi_bit_data),
    .bit_valid       (viterbi_bit_valid)
  );

  assign bit_data  = viterbi_bit_data;
  assign bit_valid = viterbi_bit_valid && tracking && hold_released;

  // ---------------------------------------------------------------------------
  // Functional SRAM ports
  // ---------------------------------------------------------------------------

  logic        sample_ram_enable;
  logic        survivor_ram_enable;
  logic        coef_ram_enable;
  logic        coef_ram_write;
  logic [8:0]  coef_ram_address;

  // Enables are cut outside ACQUIRE and TRACK, so a unit can never reach a
  // macro in OFF, STOPPING or BIST.
  assign sample_ram_enable   = smp_ram_enable && active;
  assign survivor_ram_enable = surv_ram_enable && active;

  // Load port in OFF, resampler in slots 0 and 1, matched filter in 2 and 3
  always_comb begin
    if (state == STATE_OFF) begin
      coef_ram_enable  = coef_write;
      coef_ram_write   = 1'b1;
      coef_ram_address = coef_addr;
    end else if (!slot[1]) begin
      coef_ram_enable  = coef_rs_read && active;
      coef_ram_write   = 1'b0;
      coef_ram_address = {1'b0, coef_rs_addr};
    end else begin
      coef_ram_enable  = coef_mf_read && active;
      coef_ram_write   = 1'b0;
      coef_ram_address = {1'b1, coef_mf_addr};
    end
  end

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  lane_bist u_lane_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .state              (state),
    .bist_select        (bist_select),
    .bist_addr          (bist_addr),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_data          (bist_data),
    .bist_fail          (bist_fail),
    .bist_done          (bist_done),
    .bist_released      (bist_released),
    .sample_read_data   (smp_ram_rdata),
    .coef_read_data     (coef_rdata),
    .survivor_read_data (surv_ram_rdata),
    .mem_enable         ({survivor_ram_enable, coef_ram_enable, sample_ram_enable}),
    .bist_enable        (bist_enable),
    .bist_mem_enable    (bist_mem_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  sram_256x32 u_sample_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .mem_enable        (sample_ram_enable),
    .write_enable      (smp_ram_write),
    .address           (smp_ram_addr),
    .write_data        (smp_ram_wdata),
    .read_data         (smp_ram_rdata),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable[0]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   ({32{bist_write_data}})
  );

  sram_512x32 u_coef_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .mem_enable        (coef_ram_enable),
    .write_enable      (coef_ram_write),
    .address           (coef_ram_address),
    .write_data        (coef_wdata),
    .read_data         (coef_rdata),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable[1]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_write_data}})
  );

  sram_256x16 u_survivor_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .mem_enable        (survivor_ram_enable),
    .write_enable      (surv_ram_write),
    .address           (surv_ram_addr),
    .write_data        (surv_ram_wdata),
    .read_data         (surv_ram_rdata),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable[2]),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address[7:0]),
    .bist_write_data   ({16{bist_write_data}})
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  // Inputs that start work (run, select, register strobes) also hold idle
  // low, so the chip never closes the lane clock under a pending access.
  logic lane_quiet;

  assign lane_quiet = (state == STATE_OFF)
                   && !run
                   && !bist_select
                   && !reg_write
                   && !reg_read
                   && !reg_busy
                   && !sample_ram_enable
                   && !coef_ram_enable
                   && !survivor_ram_enable
                   && !(|bist_mem_enable)
                   && !bist_enable
                   && !bit_valid
                   && !lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= lane_quiet;
    end
  end

  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Written as plain expressions without implication, so simulators with
  // partial SVA support can still parse the file.
  functional_ram_off : assert property (
    @(posedge clk) !rst_n || (state != STATE_OFF)
      || (!sample_ram_enable && !survivor_ram_enable && (!coef_ram_enable || coef_write))
  ) else $error("functional SRAM access in OFF");

  functional_ram_bist : assert property (
    @(posedge clk) !rst_n || (state != STATE_BIST)
      || (!sample_ram_enable && !survivor_ram_enable && !coef_ram_enable)
  ) else $error("functional SRAM access in BIST");

  resampler_slot : assert property (
    @(posedge clk) !rst_n || !(active && coef_rs_read) || !slot[1]
  ) else $error("resampler coefficient read outside slots 0 and 1");

  matched_filter_slot : assert property (
    @(posedge clk) !rst_n || !(active && coef_mf_read) || slot[1]
  ) else $error("matched filter coefficient read outside slots 2 and 3");

endmodule

`default_nettype wire
