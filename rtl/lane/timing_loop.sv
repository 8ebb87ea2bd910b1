// =============================================================================
// timing_loop.sv
// Gardner timing detector and PI loop filter
// =============================================================================

`default_nettype none

module timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        tracking,
  input  logic [1:0]  slot,

  input  logic [23:0] cfg_rstep,
  input  logic [7:0]  cfg_tgain_acq,
  input  logic [7:0]  cfg_tgain_trk,

  input  logic        rs_valid,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,
  input  logic        rs_ontime,

  input  logic        step_taken,
  output logic [24:0] timing_step
);

  localparam int INTEGRATOR_BITS = 18;

  logic run;

  assign run = active && !start;

  // ---------------------------------------------------------------------------
  // Half-symbol phase turn
  // ---------------------------------------------------------------------------

  // The detector works on the phase turn between neighbouring outputs,
  // x = Im(y[n] conj(y[n-1])), because a Gardner product on the constant
  // envelope of GMSK carries almost no timing information. Samples are cut
  // to their upper 10 bits. The two products share one multiplier in
  // slots 3 and 0.
  logic signed [9:0]  current_i;
  logic signed [9:0]  current_q;
  logic signed [9:0]  previous_i;
  logic signed [9:0]  previous_q;
  logic               current_ontime;
  logic        [3:0]  detect_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i      <= '0;
      current_q      <= '0;
      previous_i     <= '0;
      previous_q     <= '0;
      current_ontime <= 1'b0;
    end else if (start) begin
      current_i      <= '0;
      current_q      <= '0;
      previous_i     <= '0;
      previous_q     <= '0;
      current_ontime <= 1'b0;
    end else if (rs_valid && run) begin
      current_i      <= rs_i[15:6];
      current_q      <= rs_q[15:6];
      previous_i     <= current_i;
      previous_q     <= current_q;
      current_ontime <= rs_ontime;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_tag <= '0;
    end else if (start) begin
      detect_tag <= '0;
    end else begin
      detect_tag <= {detect_tag[2:0], rs_valid && run};
    end
  end

  logic signed [9:0]  multiplicand;
  logic signed [9:0]  multiplier;
  logic signed [4:0]  multiplier_high;
  logic signed [5:0]  multiplier_low;
  logic signed [14:0] partial_high;
  logic signed [15:0] partial_low;
  logic signed [19:0] product;
  logic signed [19:0] turn_first;
  logic signed [20:0] turn;

  assign multiplicand    = detect_tag[0] ? current_q : current_i;
  assign multiplier      = detect_tag[0] ? previous_i : previous_q;
  assign multiplier_high = multiplier[9:5];
  assign multiplier_low  = {1'b0, multiplier[4:0]};
  assign product         = 20'(partial_high) * 20'sd32 + 20'(partial_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low  <= '0;
      turn_first  <= '0;
      turn        <= '0;
    end else begin
      if (detect_tag[0] || detect_tag[1]) begin
        partial_high <= multiplicand * multiplier_high;
        partial_low  <= multiplicand * multiplier_low;
      end
      if (detect_tag[1]) begin
        turn_first <= product;
      end
      if (detect_tag[2]) begin
        turn <= 21'(turn_first) - 21'(product);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error: sign(x_mid - x_on) * sign(x_mid + x_on) at a mid sample
  // ---------------------------------------------------------------------------

  logic signed [20:0] turn_ontime;
  logic signed [21:0] difference;
  logic signed [21:0] total;
  logic               error_valid;
  logic               error_late;

  assign difference = 22'(turn) - 22'(turn_ontime);
  assign total      = 22'(turn) + 22'(turn_ontime);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_ontime <= '0;
      error_valid  <= 1'b0;
      error_late   <= 1'b0;
    end else if (start) begin
      turn_ontime <= '0;
      error_valid  <= 1'b0;
      error_late   <= 1'b0;
    end else if (detect_tag[3] && run) begin
      if (current_ontime) begin
        turn_ontime <= turn;
      end else begin
        error_valid <= (difference != '0) && (total != '0);
        error_late  <= difference[21] == total[21];
      end
    end else if (slot == 2'd0) begin
      error_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // PI filter, applied in slot 0
  // ---------------------------------------------------------------------------

  logic [7:0] gain;
  logic [4:0] step_exponent;
  logic [3:0] kick_shift;
  logic [4:0] step_shift;

  assign gain          = tracking ? cfg_tgain_trk : cfg_tgain_acq;
  assign step_exponent = 5'd19 - {1'b0, gain[7:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_shift <= '0;
      step_shift <= '0;
    end else begin
      kick_shift <= gain[3:0];
      step_shift <= (step_exponent > 5'd16) ? 5'd16 : step_exponent;
    end
  end

  logic [19:0]                kick_size;
  logic [INTEGRATOR_BITS-2:0] step_size;

  assign kick_size = 20'h80000 >> kick_shift;
  assign step_size = 17'd1 << step_shift;

  // A late error pulls the next output earlier: the kick and the integrator
  // step are both subtracted.
  logic                       update;
  logic [INTEGRATOR_BITS:0]   integrator_sum;
  logic [INTEGRATOR_BITS-1:0] integrator;
  logic                       kick_pending;
  logic                       kick_earlier;
  logic signed [20:0]         kick;

  assign update = error_valid && slot == 2'd0 && run;

  always_comb begin
    if (error_late) begin
      integrator_sum = {integrator[INTEGRATOR_BITS-1], integrator} - {2'b00, step_size};
    end else begin
      integrator_sum = {integrator[INTEGRATOR_BITS-1], integrator} + {2'b00, step_size};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator   <= '0;
      kick_pending <= 1'b0;
      kick_earlier <= 1'b0;
    end else if (start) begin
      integrator   <= '0;
      kick_pending <= 1'b0;
      kick_earlier <= 1'b0;
    end else if (update) begin
      if (integrator_sum[INTEGRATOR_BITS] != integrator_sum[INTEGRATOR_BITS-1]) begin
        integrator <= {integrator_sum[INTEGRATOR_BITS], {(INTEGRATOR_BITS-1){~integrator_sum[INTEGRATOR_BITS]}}};
      end else begin
        integrator <= integrator_sum[INTEGRATOR_BITS-1:0];
      end
      kick_pending <= 1'b1;
      kick_earlier <= error_late;
    end else if (step_taken) begin
      kick_pending <= 1'b0;
    end
  end

  // The kick size follows the gain register in use when the step is formed
  always_comb begin
    if (!kick_pending) begin
      kick = '0;
    end else if (kick_earlier) begin
      kick = -$signed({1'b0, kick_size});
    end else begin
      kick = $signed({1'b0, kick_size});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_step <= '0;
    end else begin
      timing_step <= {1'b0, cfg_rstep}
                   + {{(25-INTEGRATOR_BITS){integrator[INTEGRATOR_BITS-1]}}, integrator}
                   + {{4{kick[20]}}, kick};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    step_taken |-> slot == 2'd3);

endmodule

`default_nettype wire
