// =============================================================================
// demod_lane_stub.sv
// Behavioural lane model for the shared-logic benches
// =============================================================================

`default_nettype none

module demod_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic [4:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [7:0]  reg_rdata,
  output logic        reg_rvalid,
  input  logic        bist_select,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic [2:0]  bist_fail,
  output logic        bist_done,
  output logic        bit_data,
  output logic        bit_valid,
  output logic        lock,
  output logic        idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  localparam logic [2:0] OFF      = 3'd0;
  localparam logic [2:0] ACQUIRE  = 3'd1;
  localparam logic [2:0] TRACK    = 3'd2;
  localparam logic [2:0] STOPPING = 3'd3;
  localparam logic [2:0] BIST     = 3'd4;

  logic [2:0] state;
  logic [4:0] timer;

  logic       bsel_q;
  logic [8:0] baddr_q;
  logic       bwrite_q;
  logic       bread_q;
  logic       bdata_q;
  logic       bist_en;
  logic       bist_settled;

  assign scan_out = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      timer <= 5'd0;
    end else begin
      timer <= timer + 5'd1;
      case (state)
        OFF: begin
          timer <= 5'd0;
          if (run && !bsel_q) state <= ACQUIRE;
          else if (bsel_q && !run) state <= BIST;
        end
        ACQUIRE: begin
          if (!run) begin
            state <= STOPPING;
            timer <= 5'd0;
          end else if (timer == 5'd7) begin
            state <= TRACK;
          end
        end
        TRACK: begin
          if (!run) begin
            state <= STOPPING;
            timer <= 5'd0;
          end
        end
        STOPPING: begin
          if (timer == 5'd15) state <= OFF;
        end
        BIST: begin
          if (!bist_en && !bsel_q && !bist_settled) state <= OFF;
        end
        default: state <= OFF;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Offset 0x1F sets the bit interval minus one (stub only)
  logic [7:0] regs [32];
  logic [1:0] read_pipe;
  logic [4:0] read_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) regs[i] <= 8'd0;
      regs[31]    <= 8'd7;
      read_pipe   <= 2'b00;
      read_offset <= 5'd0;
      reg_rvalid  <= 1'b0;
      reg_rdata   <= 8'd0;
    end else begin
      if (reg_write && reg_addr != 5'd0) regs[reg_addr] <= reg_wdata;
      read_pipe <= {read_pipe[0], reg_read};
      if (reg_read) read_offset <= reg_addr;
      reg_rvalid <= read_pipe[0];
      reg_rdata  <= 8'd0;
      if (read_pipe[0]) begin
        reg_rdata <= (read_offset == 5'd0) ? {4'd0, state, lock} : regs[read_offset];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit source
  // ---------------------------------------------------------------------------

  // Emits bytes A5, A6, A7 and so on, most significant bit first, in TRACK
  logic [7:0] byte_value;
  logic [2:0] bit_index;
  logic [7:0] bit_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_value <= 8'hA5;
      bit_index  <= 3'd0;
      bit_timer  <= 8'd0;
      bit_valid  <= 1'b0;
      bit_data   <= 1'b0;
      lock       <= 1'b0;
    end else begin
      bit_valid <= 1'b0;
      lock      <= (state == TRACK) && run;
      if (state == OFF) begin
        byte_value <= 8'hA5;
        bit_index  <= 3'd0;
        bit_timer  <= 8'd0;
      end else if (state == TRACK && run) begin
        bit_timer <= bit_timer + 8'd1;
        if (bit_timer >= regs[31]) begin
          bit_timer <= 8'd0;
          bit_valid <= 1'b1;
          bit_data  <= byte_value[3'd7 - bit_index];
          bit_index <= bit_index + 3'd1;
          if (bit_index == 3'd7) byte_value <= byte_value + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST port
  // ---------------------------------------------------------------------------

  logic        mem0 [256];
  logic        mem1 [512];
  logic        mem2 [256];
  logic [2:0]  fault_enable;
  logic [2:0]  read_hit     [2];
  logic [2:0]  read_value   [2];
  logic [1:0]  compare_pipe;
  logic        expect_pipe  [2];
  int          access_count [3];
  int          stray_accesses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bsel_q       <= 1'b0;
      baddr_q      <= 9'd0;
      bwrite_q     <= 1'b0;
      bread_q      <= 1'b0;
      bdata_q      <= 1'b0;
      bist_en      <= 1'b0;
      bist_settled <= 1'b0;
      bist_fail    <= 3'b000;
      compare_pipe <= 2'b00;
    end else begin
      bsel_q   <= bist_select;
      baddr_q  <= bist_addr;
      bwrite_q <= bist_write;
      bread_q  <= bist_read;
      bdata_q  <= bist_data;

      if (state == OFF && bsel_q && !run) begin
        bist_fail <= 3'b000;
      end
      bist_en      <= (state == BIST) && bsel_q;
      bist_settled <= bist_en;

      // memory access from the registered port
      compare_pipe <= {compare_pipe[0], bist_en && bread_q};
      read_hit[1]  <= read_hit[0];
      read_value[1] <= read_value[0];
      expect_pipe[1] <= expect_pipe[0];
      if (bist_en && (bwrite_q || bread_q)) begin
        read_hit[0]    <= {~baddr_q[8], 1'b1, ~baddr_q[8]};
        expect_pipe[0] <= bdata_q;
        if (bwrite_q) begin
          mem1[baddr_q] <= bdata_q;
          if (!baddr_q[8]) begin
            mem0[baddr_q[7:0]] <= bdata_q;
            mem2[baddr_q[7:0]] <= bdata_q;
          end
        end
        read_value[0] <= {mem2[baddr_q[7:0]] | (fault_enable[2] && baddr_q[7:0] == 8'd5),
                          mem1[baddr_q]      | (fault_enable[1] && baddr_q == 9'd300),
                          mem0[baddr_q[7:0]] | (fault_enable[0] && baddr_q[7:0] == 8'd5)};
      end
      if (compare_pipe[1]) begin
        for (int m = 0; m < 3; m++) begin
          if (read_hit[1][m] && read_value[1][m] != expect_pipe[1]) bist_fail[m] <= 1'b1;
        end
      end
    end
  end

  assign bist_done = (state == BIST) && bist_en && bist_settled && !bwrite_q && !bread_q
                     && compare_pipe == 2'b00;

  // ---------------------------------------------------------------------------
  // Idle flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (state == OFF) && !bist_en && !bsel_q && !bit_valid && !lock && !reg_rvalid
              && read_pipe == 2'b00 && !reg_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Observation for the benches
  // ---------------------------------------------------------------------------

  int          clock_edges;
  int          select_cycles;
  int          reset_edges;
  int          sample_count;
  int          run_samples;
  int          sample_sequence_errors;
  int          sample_spacing_errors;
  int          cycles_since_sample;
  logic [11:0] last_smp_i;

  initial fault_enable = 3'b000;
  initial begin
    clock_edges = 0;
    select_cycles = 0;
    reset_edges = 0;
    stray_accesses = 0;
    sample_count = 0;
    run_samples = 0;
    sample_sequence_errors = 0;
    sample_spacing_errors = 0;
    cycles_since_sample = 0;
    for (int m = 0; m < 3; m++) access_count[m] = 0;
  end

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    if (bsel_q) select_cycles <= select_cycles + 1;
    if (!rst_n) reset_edges <= reset_edges + 1;
    cycles_since_sample <= cycles_since_sample + 1;
    // the first two samples of a run can come from before the gate opened
    if (!run) run_samples <= 0;
    if (smp_valid && run) begin
      if (run_samples > 1 && smp_i != last_smp_i + 12'd1) sample_sequence_errors <= sample_sequence_errors + 1;
      if (run_samples > 1 && smp_q != ~smp_i) sample_sequence_errors <= sample_sequence_errors + 1;
      if (run_samples > 0 && cycles_since_sample != 3) sample_spacing_errors <= sample_spacing_errors + 1;
      sample_count        <= sample_count + 1;
      run_samples         <= run_samples + 1;
      last_smp_i          <= smp_i;
      cycles_since_sample <= 0;
    end
    if (rst_n && bist_en && (bwrite_q || bread_q)) begin
      access_count[1] <= access_count[1] + 1;
      if (!baddr_q[8]) begin
        access_count[0] <= access_count[0] + 1;
        access_count[2] <= access_count[2] + 1;
      end
    end
    if (rst_n && bsel_q && (bwrite_q || bread_q) && !bist_en) stray_accesses <= stray_accesses + 1;
  end

  wire unused = &{1'b0, scan_en, test_mode, scan_in, smp_q};

endmodule

`default_nettype wire
