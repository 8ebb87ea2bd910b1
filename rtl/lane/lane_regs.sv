// =============================================================================
// lane_regs.sv
// Lane register file and coefficient load port
// =============================================================================

`default_nettype none

module lane_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic [4:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [7:0]  reg_rdata,
  output logic        reg_rvalid,

  // Status
  input  logic [2:0]  state,
  input  logic        lock,
  input  logic        bit_valid,
  input  logic [23:0] freq_est,

  // Configuration
  output logic [23:0] cfg_freq,
  output logic [6:0]  cfg_decim,
  output logic [23:0] cfg_rstep,
  output logic [7:0]  cfg_cgain_acq,
  output logic [7:0]  cfg_cgain_trk,
  output logic [7:0]  cfg_tgain_acq,
  output logic [7:0]  cfg_tgain_trk,
  output logic [7:0]  cfg_lock_th,

  // Coefficient load
  output logic        coef_write,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  output logic        coef_commit,

  output logic        reg_busy
);

  // ---------------------------------------------------------------------------
  // Offsets and reset values
  // ---------------------------------------------------------------------------

  localparam logic [4:0] ADDR_STATUS       = 5'h00;
  localparam logic [4:0] ADDR_FREQ0        = 5'h01;
  localparam logic [4:0] ADDR_FREQ1        = 5'h02;
  localparam logic [4:0] ADDR_FREQ2        = 5'h03;
  localparam logic [4:0] ADDR_DECIM        = 5'h04;
  localparam logic [4:0] ADDR_RSTEP0       = 5'h05;
  localparam logic [4:0] ADDR_RSTEP1       = 5'h06;
  localparam logic [4:0] ADDR_RSTEP2       = 5'h07;
  localparam logic [4:0] ADDR_CGAIN_ACQ    = 5'h08;
  localparam logic [4:0] ADDR_CGAIN_TRK    = 5'h09;
  localparam logic [4:0] ADDR_TGAIN_ACQ    = 5'h0A;
  localparam logic [4:0] ADDR_TGAIN_TRK    = 5'h0B;
  localparam logic [4:0] ADDR_LOCK_TH      = 5'h0C;
  localparam logic [4:0] ADDR_COEF_ADDR0   = 5'h10;
  localparam logic [4:0] ADDR_COEF_ADDR1   = 5'h11;
  localparam logic [4:0] ADDR_COEF_DATA    = 5'h12;
  localparam logic [4:0] ADDR_FREQ_EST0    = 5'h14;
  localparam logic [4:0] ADDR_FREQ_EST1    = 5'h15;
  localparam logic [4:0] ADDR_FREQ_EST2    = 5'h16;
  localparam logic [4:0] ADDR_BIT_COUNT0   = 5'h18;
  localparam logic [4:0] ADDR_BIT_COUNT1   = 5'h19;

  localparam logic [2:0] STATE_OFF         = 3'd0;

  localparam logic [6:0]  DECIM_MIN        = 7'd2;
  localparam logic [6:0]  DECIM_MAX        = 7'd64;
  localparam logic [6:0]  DECIM_RESET      = 7'd2;
  localparam logic [23:0] RSTEP_RESET      = 24'h399999;

  // Recommended loop settings for 0.1 to 2 Msym/s. TGAIN_ACQ resets to the
  // doubled acquisition kick from revision 2.0 (design review, C5 and E2).
  localparam logic [7:0]  CGAIN_ACQ_RESET = 8'hC5;
  localparam logic [7:0]  CGAIN_TRK_RESET = 8'hD7;
  localparam logic [7:0]  TGAIN_ACQ_RESET = 8'hD2;
  localparam logic [7:0]  TGAIN_TRK_RESET = 8'hE5;
  localparam logic [7:0]  LOCK_TH_RESET   = 8'h68;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic        write_freq0;
  logic        write_freq1;
  logic        write_freq2;
  logic        write_rstep0;
  logic        write_rstep1;
  logic        write_rstep2;
  logic        write_coef_addr0;
  logic        write_coef_addr1;
  logic        write_coef_data;

  assign write_freq0      = reg_write && (reg_addr == ADDR_FREQ0);
  assign write_freq1      = reg_write && (reg_addr == ADDR_FREQ1);
  assign write_freq2      = reg_write && (reg_addr == ADDR_FREQ2);
  assign write_rstep0     = reg_write && (reg_addr == ADDR_RSTEP0);
  assign write_rstep1     = reg_write && (reg_addr == ADDR_RSTEP1);
  assign write_rstep2     = reg_write && (reg_addr == ADDR_RSTEP2);
  assign write_coef_addr0 = reg_write && (reg_addr == ADDR_COEF_ADDR0);
  assign write_coef_addr1 = reg_write && (reg_addr == ADDR_COEF_ADDR1);
  assign write_coef_data  = reg_write && (reg_addr == ADDR_COEF_DATA) && (state == STATE_OFF);

  // ---------------------------------------------------------------------------
  // Shadowed registers
  // ---------------------------------------------------------------------------

  logic [15:0] freq_shadow;
  logic [15:0] rstep_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_shadow <= 16'h0000;
      cfg_freq    <= 24'h000000;
    end else begin
      if (write_freq0) begin
        freq_shadow[7:0] <= reg_wdata;
      end
      if (write_freq1) begin
        freq_shadow[15:8] <= reg_wdata;
      end
      if (write_freq2) begin
        cfg_freq <= {reg_wdata, freq_shadow};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rstep_shadow <= RSTEP_RESET[15:0];
      cfg_rstep    <= RSTEP_RESET;
    end else begin
      if (write_rstep0) begin
        rstep_shadow[7:0] <= reg_wdata;
      end
      if (write_rstep1) begin
        rstep_shadow[15:8] <= reg_wdata;
      end
      if (write_rstep2) begin
        cfg_rstep <= {reg_wdata, rstep_shadow};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Single-byte registers
  // ---------------------------------------------------------------------------

  logic [6:0] decim_clamped;

  always_comb begin
    if (reg_wdata < {1'b0, DECIM_MIN}) begin
      decim_clamped = DECIM_MIN;
    end else if (reg_wdata > {1'b0, DECIM_MAX}) begin
      decim_clamped = DECIM_MAX;
    end else begin
      decim_clamped = reg_wdata[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_decim     <= DECIM_RESET;
      cfg_cgain_acq <= CGAIN_ACQ_RESET;
      cfg_cgain_trk <= CGAIN_TRK_RESET;
      cfg_tgain_acq <= TGAIN_ACQ_RESET;
      cfg_tgain_trk <= TGAIN_TRK_RESET;
      cfg_lock_th   <= LOCK_TH_RESET;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_DECIM:     cfg_decim     <= decim_clamped;
        ADDR_CGAIN_ACQ: cfg_cgain_acq <= reg_wdata;
        ADDR_CGAIN_TRK: cfg_cgain_trk <= reg_wdata;
        ADDR_TGAIN_ACQ: cfg_tgain_acq <= reg_wdata;
        ADDR_TGAIN_TRK: cfg_tgain_trk <= reg_wdata;
        ADDR_LOCK_TH:   cfg_lock_th   <= reg_wdata;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient load
  // ---------------------------------------------------------------------------

  logic [1:0] byte_count;
  logic [7:0] coef_addr_shadow;

  assign coef_commit = write_coef_data && (byte_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count       <= 2'd0;
      coef_addr_shadow <= 8'h00;
      coef_addr        <= 9'd0;
      coef_wdata       <= 32'h00000000;
      coef_write       <= 1'b0;
    end else begin
      coef_write <= coef_commit;

      if (write_coef_addr0) begin
        coef_addr_shadow <= reg_wdata;
      end

      // Address write wins over the increment of a word written just before
      if (write_coef_addr1) begin
        coef_addr <= {reg_wdata[0], coef_addr_shadow};
      end else if (coef_write) begin
        coef_addr <= coef_addr + 9'd1;
      end

      if (write_coef_addr0 || write_coef_addr1) begin
        byte_count <= 2'd0;
      end else if (write_coef_data) begin
        byte_count <= byte_count + 2'd1;
        case (byte_count)
          2'd0:    coef_wdata[7:0]   <= reg_wdata;
          2'd1:    coef_wdata[15:8]  <= reg_wdata;
          2'd2:    coef_wdata[23:16] <= reg_wdata;
          default: coef_wdata[31:24] <= reg_wdata;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit counter
  // ---------------------------------------------------------------------------

  logic        was_off;
  logic [15:0] bit_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_off   <= 1'b1;
      bit_count <= 16'h0000;
    end else begin
      was_off <= (state == STATE_OFF);
      if (was_off && (state != STATE_OFF)) begin
        bit_count <= 16'h0000;
      end else if (bit_valid) begin
        bit_count <= bit_count + 16'h0001;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic        read_pending;
  logic [4:0]  read_addr;
  logic [15:0] freq_est_hold;
  logic [7:0]  bit_count_hold;
  logic [7:0]  read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr    <= 5'h00;
    end else begin
      read_pending <= reg_read;
      if (reg_read) begin
        read_addr <= reg_addr;
      end
    end
  end

  always_comb begin
    case (read_addr)
      ADDR_STATUS:     read_value = {4'h0, state, lock};
      ADDR_FREQ0:      read_value = cfg_freq[7:0];
      ADDR_FREQ1:      read_value = cfg_freq[15:8];
      ADDR_FREQ2:      read_value = cfg_freq[23:16];
      ADDR_DECIM:      read_value = {1'b0, cfg_decim};
      ADDR_RSTEP0:     read_value = cfg_rstep[7:0];
      ADDR_RSTEP1:     read_value = cfg_rstep[15:8];
      ADDR_RSTEP2:     read_value = cfg_rstep[23:16];
      ADDR_CGAIN_ACQ:  read_value = cfg_cgain_acq;
      ADDR_CGAIN_TRK:  read_value = cfg_cgain_trk;
      ADDR_TGAIN_ACQ:  read_value = cfg_tgain_acq;
      ADDR_TGAIN_TRK:  read_value = cfg_tgain_trk;
      ADDR_LOCK_TH:    read_value = cfg_lock_th;
      ADDR_COEF_ADDR0: read_value = coef_addr[7:0];
      ADDR_COEF_ADDR1: read_value = {7'h00, coef_addr[8]};
      ADDR_FREQ_EST0:  read_value = freq_est[7:0];
      ADDR_FREQ_EST1:  read_value = freq_est_hold[7:0];
      ADDR_FREQ_EST2:  read_value = freq_est_hold[15:8];
      ADDR_BIT_COUNT0: read_value = bit_count[7:0];
      ADDR_BIT_COUNT1: read_value = bit_count_hold;
      default:         read_value = 8'h00;
    endcase
  end

  // Status capture on the lowest byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_est_hold  <= 16'h0000;
      bit_count_hold <= 8'h00;
    end else if (read_pending) begin
      if (read_addr == ADDR_FREQ_EST0) begin
        freq_est_hold <= freq_est[23:8];
      end
      if (read_addr == ADDR_BIT_COUNT0) begin
        bit_count_hold <= bit_count[15:8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata  <= 8'h00;
    end else begin
      reg_rvalid <= read_pending;
      reg_rdata  <= read_pending ? read_value : 8'h00;
    end
  end

  assign reg_busy = read_pending || reg_rvalid || coef_write;

endmodule

`default_nettype wire
