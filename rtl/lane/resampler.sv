// =============================================================================
// resampler.sv
// Polyphase interpolator to two samples per symbol
// =============================================================================

`default_nettype none

module resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic [1:0]  slot,
  input  logic        smp_valid,

  input  logic [24:0] timing_step,
  output logic        step_taken,

  input  logic        buf_written,
  output logic        buf_read,
  output logic [7:0]  buf_addr,
  input  logic [31:0] buf_rdata,

  output logic        coef_rs_read,
  output logic [7:0]  coef_rs_addr,
  input  logic [31:0] coef_rdata,

  output logic        rs_valid,
  output logic [15:0] rs_i,
  output logic [15:0] rs_q,
  output logic        rs_ontime
);

  localparam int TAPS = 8;

  logic run;

  // Every register that uses run clears on start first, so run leaves start
  // out. The start register drives long buffer chains across the lane, which
  // then stay off the datapath selects.
  assign run = active;

  // ---------------------------------------------------------------------------
  // Slot decodes
  // ---------------------------------------------------------------------------

  // The slot is registered one-hot a cycle ahead from the next slot, which
  // follows the lane's slot counter exactly. The operand valid select gets a
  // copy of its own, and keep stops synthesis from merging it. smp_valid
  // comes late from the chip, so it picks the next slot last.
  logic [3:0] slot_decode;
  logic [3:0] in_slot;
  logic       valid_pair_a;

  assign slot_decode = smp_valid ? 4'b0010 : 4'b0001 << (slot + 2'd1);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot      <= 4'b0001;
      valid_pair_a <= 1'b0;
    end else begin
      in_slot      <= slot_decode;
      valid_pair_a <= slot_decode[3] || slot_decode[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Position and start decision
  // ---------------------------------------------------------------------------

  // index is the newest of the eight samples the next output needs, counted
  // like the buffer's write pointer. available is the number of written
  // samples past index, plus one. An output starts in slot 2 when its
  // samples are all written and the previous output has issued its reads.
  logic        [7:0]  index;
  logic        [19:0] fraction;
  logic signed [9:0]  available;
  logic        [5:0]  advance;
  logic        [25:0] position_sum;
  logic               requesting;
  logic               begin_output;
  logic        [4:0]  phase;

  assign position_sum = {6'b0, fraction} + {1'b0, timing_step};
  assign begin_output = run && in_slot[2] && !requesting && available > 10'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index      <= 8'(TAPS - 1);
      fraction   <= '0;
      advance    <= '0;
      phase      <= '0;
      step_taken <= 1'b0;
    end else if (start) begin
      index      <= 8'(TAPS - 1);
      fraction   <= '0;
      advance    <= '0;
      phase      <= '0;
      step_taken <= 1'b0;
    end else begin
      step_taken <= begin_output;
      if (begin_output) begin
        fraction <= position_sum[19:0];
        advance  <= position_sum[25:20];
        phase    <= fraction[19:15];
      end
      if (step_taken) begin
        index <= index + {2'b00, advance};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= -10'sd7;
    end else if (start) begin
      available <= -10'sd7;
    end else if (run && buf_written) begin
      available <= available + 10'sd1;
    end else if (step_taken) begin
      available <= available - $signed({4'b0, advance});
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  // Sample reads are requested in slots 3 and 0 and accessed one cycle
  // later by sample_buffer, together with the coefficient reads of slots 0
  // and 1. Both return in slots 2 and 3.
  logic [2:0] request_tap;
  logic [2:0] read_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting  <= 1'b0;
      buf_read    <= 1'b0;
      buf_addr    <= '0;
      request_tap <= '0;
    end else if (start) begin
      requesting  <= 1'b0;
      buf_read    <= 1'b0;
      request_tap <= '0;
    end else if (begin_output) begin
      requesting  <= 1'b1;
      buf_read    <= 1'b1;
      buf_addr    <= index - 8'(TAPS - 1);
      request_tap <= '0;
    end else if (requesting && (in_slot[2] || in_slot[3])) begin
      requesting  <= request_tap != 3'd6;
      buf_read    <= 1'b1;
      buf_addr    <= buf_addr + 8'd1;
      request_tap <= request_tap + 3'd1;
    end else begin
      buf_read    <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rs_read <= 1'b0;
      coef_rs_addr <= '0;
      read_tap     <= '0;
    end else if (start) begin
      coef_rs_read <= 1'b0;
      read_tap     <= '0;
    end else begin
      coef_rs_read <= buf_read && run;
      if (buf_read && run) begin
        coef_rs_addr <= {phase, request_tap};
        read_tap     <= request_tap;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  // Each word is taken in the cycle it arrives: tap 2j in slot 2 (pair A),
  // tap 2j+1 in slot 3 (pair B).
  logic        [1:0]  read_valid_delay;
  logic        [2:0]  tap_delay [2];
  logic signed [15:0] coef_a;
  logic signed [15:0] sample_i_a;
  logic signed [15:0] sample_q_a;
  logic signed [15:0] coef_b;
  logic signed [15:0] sample_i_b;
  logic signed [15:0] sample_q_b;
  logic               valid_a;
  logic               valid_b;
  logic               first_pair;
  logic               last_pair;
  logic               load_a;
  logic               load_b;

  assign load_a = !start && in_slot[2] && read_valid_delay[1];
  assign load_b = !start && in_slot[3] && read_valid_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_delay <= '0;
      tap_delay[0]     <= '0;
      tap_delay[1]     <= '0;
    end else if (start) begin
      read_valid_delay <= '0;
    end else begin
      read_valid_delay <= {read_valid_delay[0], coef_rs_read};
      tap_delay[0]     <= read_tap;
      tap_delay[1]     <= tap_delay[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a     <= '0;
      sample_i_a <= '0;
      sample_q_a <= '0;
      valid_a    <= 1'b0;
      first_pair <= 1'b0;
      last_pair  <= 1'b0;
    end else if (start) begin
      valid_a    <= 1'b0;
      first_pair <= 1'b0;
      last_pair  <= 1'b0;
    end else if (in_slot[2]) begin
      valid_a <= read_valid_delay[1];
      if (read_valid_delay[1]) begin
        coef_a     <= coef_rdata[15:0];
        sample_i_a <= buf_rdata[15:0];
        sample_q_a <= buf_rdata[31:16];
        first_pair <= tap_delay[1] == 3'd0;
        last_pair  <= tap_delay[1] == 3'd6;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_b     <= '0;
      sample_i_b <= '0;
      sample_q_b <= '0;
      valid_b    <= 1'b0;
    end else if (start) begin
      valid_b    <= 1'b0;
    end else if (in_slot[3]) begin
      valid_b <= read_valid_delay[1];
      if (read_valid_delay[1]) begin
        coef_b     <= coef_rdata[15:0];
        sample_i_b <= buf_rdata[15:0];
        sample_q_b <= buf_rdata[31:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, two stages
  // ---------------------------------------------------------------------------

  // Products in slot order 3, 0, 1, 2: A.i, B.i, A.q, B.q. The sample is
  // split into a signed upper and an unsigned lower byte, and the lower
  // partial product loses its low byte before the add, which equals
  // floor(c * x / 256).
  logic signed [15:0] operand_coef;
  logic signed [15:0] operand_sample;
  logic signed [15:0] coef_a_next;
  logic signed [15:0] sample_i_a_next;
  logic signed [15:0] sample_q_a_next;
  logic signed [15:0] coef_b_next;
  logic signed [15:0] sample_i_b_next;
  logic signed [15:0] sample_q_b_next;
  logic signed [7:0]  sample_high;
  logic signed [8:0]  sample_low;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic signed [23:0] product;
  logic               multiply;
  logic               multiply_load;
  logic               multiply_last;
  logic               product_valid;
  logic               product_load;
  logic               product_last;

  // The operands are registered a cycle ahead, from the next slot and the
  // capture registers' next values, so the multiplier starts at a register
  // and not behind the slot select. The operands of a step without a strobe
  // are kept as nets of their own, so that synthesis leaves smp_valid, which
  // comes late from the chip, as the last select.
  (* keep *) logic signed [15:0] step_sample;
  (* keep *) logic signed [15:0] step_coef;

  assign coef_a_next     = load_a ? coef_rdata[15:0]  : coef_a;
  assign sample_i_a_next = load_a ? buf_rdata[15:0]   : sample_i_a;
  assign sample_q_a_next = load_a ? buf_rdata[31:16]  : sample_q_a;
  assign coef_b_next     = load_b ? coef_rdata[15:0]  : coef_b;
  assign sample_i_b_next = load_b ? buf_rdata[15:0]   : sample_i_b;
  assign sample_q_b_next = load_b ? buf_rdata[31:16]  : sample_q_b;

  assign step_sample = ({16{in_slot[2]}} & sample_i_a_next)
                     | ({16{in_slot[3]}} & sample_i_b_next)
                     | ({16{in_slot[0]}} & sample_q_a_next)
                     | ({16{in_slot[1]}} & sample_q_b_next);
  assign step_coef   = (in_slot[2] || in_slot[0]) ? coef_a_next : coef_b_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample <= '0;
      operand_coef   <= '0;
    end else if (smp_valid) begin
      operand_sample <= sample_q_a_next;
      operand_coef   <= coef_a_next;
    end else begin
      operand_sample <= step_sample;
      operand_coef   <= step_coef;
    end
  end

  assign sample_high  = operand_sample[15:8];
  assign sample_low   = {1'b0, operand_sample[7:0]};

  logic operand_valid;

  assign operand_valid = run && (valid_pair_a ? valid_a : valid_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high  <= '0;
      partial_low   <= '0;
      multiply      <= 1'b0;
      multiply_load <= 1'b0;
      multiply_last <= 1'b0;
    end else if (start) begin
      multiply      <= 1'b0;
      multiply_load <= 1'b0;
      multiply_last <= 1'b0;
    end else begin
      multiply      <= operand_valid;
      multiply_load <= operand_valid && first_pair && (in_slot[3] || in_slot[1]);
      multiply_last <= operand_valid && last_pair && in_slot[2];
      if (operand_valid) begin
        partial_high <= operand_coef * sample_high;
        partial_low  <= operand_coef * sample_low;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= '0;
      product_valid <= 1'b0;
      product_load  <= 1'b0;
      product_last  <= 1'b0;
    end else if (start) begin
      product_valid <= 1'b0;
      product_load  <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= multiply;
      product_load  <= multiply_load;
      product_last  <= multiply_last;
      if (multiply) begin
        product <= partial_high + 24'(partial_low >>> 8);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators: I in slots 1 and 2, Q in slots 3 and 0
  // ---------------------------------------------------------------------------

  logic signed [26:0] accumulator_i;
  logic signed [26:0] accumulator_q;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic               channel_q;
  logic               finishing;

  // One adder per channel, so the slot only picks the register written and
  // stays off the adder inputs.
  assign channel_q = in_slot[3] || in_slot[0];
  assign sum_i     = (product_load ? 27'sd0 : accumulator_i) + 27'(product);
  assign sum_q     = (product_load ? 27'sd0 : accumulator_q) + 27'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
      finishing     <= 1'b0;
    end else if (start) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
      finishing     <= 1'b0;
    end else begin
      finishing <= product_valid && product_last;
      if (product_valid && !channel_q) begin
        accumulator_i <= sum_i;
      end
      if (product_valid && channel_q) begin
        accumulator_q <= sum_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding, saturation and output in slot 1
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_output(input logic signed [26:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((value + 27'sd32) >>> 6);
    if (rounded > 21'sd32767) begin
      round_output = 16'h7FFF;
    end else if (rounded < -21'sd32768) begin
      round_output = 16'h8000;
    end else begin
      round_output = rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid  <= 1'b0;
      rs_i      <= '0;
      rs_q      <= '0;
      rs_ontime <= 1'b0;
    end else if (start) begin
      rs_valid  <= 1'b0;
      rs_i      <= '0;
      rs_q      <= '0;
      rs_ontime <= 1'b0;
    end else if (finishing && run) begin
      rs_valid  <= 1'b1;
      rs_i      <= round_output(accumulator_i);
      rs_q      <= round_output(accumulator_q);
      rs_ontime <= !rs_ontime;
    end else begin
      rs_valid  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    coef_rs_read |-> (slot == 2'd0 || slot == 2'd1));

  assert property (@(posedge clk) disable iff (!rst_n)
    rs_valid |-> slot == 2'd2);

endmodule

`default_nettype wire
