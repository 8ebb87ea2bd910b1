// =============================================================================
// carrier_loop.sv
// Hard-limited Costas detector and lock detector
// =============================================================================

`default_nettype none

module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        tracking,
  input  logic [1:0]  slot,
  input  logic [7:0]  cfg_lock_th,

  // Filter outputs from matched_filter
  input  logic        mf_valid,
  input  logic [15:0] mf_c0_i,
  input  logic [15:0] mf_c0_q,
  input  logic [15:0] mf_c1_i,
  input  logic [15:0] mf_c1_q,

  // Phase decision to the front end
  output logic        cl_dec_valid,
  output logic [1:0]  cl_dec,

  // Derotated metrics to viterbi
  output logic        metric_valid,
  output logic [15:0] metric_c0,
  output logic [15:0] metric_c1,

  output logic        lock_detect,
  output logic        window_locked
);

  localparam int LOCK_WINDOW = 128;

  // ---------------------------------------------------------------------------
  // Derotation by j^-k
  // ---------------------------------------------------------------------------

  // Negation is a bit inversion (-x - 1). The one-LSB offset is far below
  // the noise and saves four adders.
  logic [1:0]  rotation;
  logic [15:0] c0_real;
  logic [15:0] c0_imag;
  logic [15:0] c1_imag;
  logic [15:0] quadrature;

  always_comb begin
    case (rotation)
      2'd0: begin
        c0_real = mf_c0_i;
        c0_imag = mf_c0_q;
        c1_imag = mf_c1_q;
      end
      2'd1: begin
        c0_real = mf_c0_q;
        c0_imag = ~mf_c0_i;
        c1_imag = ~mf_c1_i;
      end
      2'd2: begin
        c0_real = ~mf_c0_i;
        c0_imag = ~mf_c0_q;
        c1_imag = ~mf_c1_q;
      end
      default: begin
        c0_real = ~mf_c0_q;
        c0_imag = mf_c0_i;
        c1_imag = mf_c1_i;
      end
    endcase
  end

  // C1 of a symbol is derotated one step less than C0, so its metric is
  // the negated imaginary part.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation     <= '0;
      metric_valid <= 1'b0;
      metric_c0    <= '0;
      metric_c1    <= '0;
      quadrature   <= '0;
    end else if (start) begin
      rotation     <= '0;
      metric_valid <= 1'b0;
      metric_c0    <= '0;
      metric_c1    <= '0;
      quadrature   <= '0;
    end else begin
      metric_valid <= mf_valid && active;
      if (mf_valid && active) begin
        rotation   <= rotation + 2'd1;
        metric_c0  <= c0_real;
        metric_c1  <= ~c1_imag;
        quadrature <= c0_imag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase decision
  // ---------------------------------------------------------------------------

  // Held from the metric cycle (slot 0) to the next slot-3 cycle, so the
  // front end always takes the decision in the same slot.
  logic       decision_pending;
  logic       real_zero;
  logic       imag_zero;
  logic [1:0] decision;

  assign real_zero = metric_c0 == '0;
  assign imag_zero = quadrature == '0;

  always_comb begin
    if (real_zero || imag_zero) begin
      decision = 2'b00;
    end else if (metric_c0[15] == quadrature[15]) begin
      decision = 2'b01;
    end else begin
      decision = 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
      cl_dec_valid     <= 1'b0;
      cl_dec           <= 2'b00;
    end else if (start || !active) begin
      decision_pending <= 1'b0;
      cl_dec_valid     <= 1'b0;
      cl_dec           <= 2'b00;
    end else begin
      cl_dec_valid <= decision_pending && slot == 2'd2;
      if (decision_pending && slot == 2'd2) begin
        decision_pending <= 1'b0;
        cl_dec           <= decision;
      end else if (metric_valid) begin
        decision_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lock detector
  // ---------------------------------------------------------------------------

  // A symbol counts as in phase when |re| > |im| / 2, which leaves room for
  // the quadrature ISI of C0 (up to 1.1 times the in-phase peak). The
  // magnitudes are one's complement.
  logic [14:0] real_magnitude;
  logic [14:0] imag_magnitude;
  logic        magnitude_valid;
  logic        in_phase;
  logic [7:0]  lock_count;
  logic [7:0]  lock_count_next;
  logic [6:0]  window_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_magnitude  <= '0;
      imag_magnitude  <= '0;
      magnitude_valid <= 1'b0;
    end else if (start) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= metric_valid;
      if (metric_valid) begin
        real_magnitude <= metric_c0[14:0] ^ {15{metric_c0[15]}};
        imag_magnitude <= quadrature[14:0] ^ {15{quadrature[15]}};
      end
    end
  end

  assign in_phase        = real_magnitude > {1'b0, imag_magnitude[14:1]};
  assign lock_count_next = lock_count + {7'd0, in_phase};

  // The window end that leaves lock_detect high, one cycle ahead of it
  assign window_locked = magnitude_valid && window_count == 7'(LOCK_WINDOW - 1)
                      && lock_count_next >= cfg_lock_th;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count   <= '0;
      window_count <= '0;
      lock_detect  <= 1'b0;
    end else if (start || !active) begin
      lock_count   <= '0;
      window_count <= '0;
      lock_detect  <= 1'b0;
    end else if (magnitude_valid) begin
      window_count <= window_count + 7'd1;
      if (window_count == 7'(LOCK_WINDOW - 1)) begin
        lock_count  <= '0;
        lock_detect <= lock_count_next >= cfg_lock_th;
      end else begin
        lock_count <= lock_count_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    cl_dec_valid |-> slot == 2'd3)
    else $error("carrier_loop: decision outside slot 3");

  assert property (@(posedge clk) disable iff (!rst_n)
    metric_valid |-> !decision_pending)
    else $error("carrier_loop: symbol before the previous decision left");

endmodule

`default_nettype wire
