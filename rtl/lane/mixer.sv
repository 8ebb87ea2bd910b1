// =============================================================================
// mixer.sv
// Complex mixer with one multiplier per output half
// =============================================================================

`default_nettype none

module mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic [1:0]  slot,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  input  logic [11:0] nco_wave,

  output logic        mix_valid,
  output logic [12:0] mix_i,
  output logic [12:0] mix_q
);

  // ---------------------------------------------------------------------------
  // Sample capture
  // ---------------------------------------------------------------------------

  logic        [11:0] sample_i;
  logic        [11:0] sample_q;
  logic               sample_valid;
  logic               product_valid;

  // The first strobe of a run comes in any slot when the counter was not
  // aligned before it. It is taken in any slot, since it is frame 0 as the
  // NCO counts it, and the counter loads 1 after it, so the rest of its frame
  // runs as if it had come in slot 0. Later strobes are taken in slot 0 only.
  logic               first_pending;
  logic               take_first;

  assign take_first = first_pending && smp_valid && active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (start) begin
      first_pending <= 1'b1;
    end else if (take_first || !active) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_valid <= 1'b0;
    end else if (start) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_valid <= 1'b0;
    end else if (slot == 2'd0 || take_first) begin
      sample_valid <= smp_valid && active;
      if (smp_valid && active) begin
        sample_i <= smp_i;
        sample_q <= smp_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 1
  // ---------------------------------------------------------------------------

  // The I multiplier forms i*cos in slot 2 and q*sin in slot 3, the Q
  // multiplier q*cos and i*sin. The table operand is split into a signed
  // upper and an unsigned lower six bits.
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [5:0]  wave_high;
  logic signed [6:0]  wave_low;
  logic signed [17:0] partial_high_i;
  logic signed [18:0] partial_low_i;
  logic signed [17:0] partial_high_q;
  logic signed [18:0] partial_low_q;
  logic               multiply;

  assign operand_i = (slot == 2'd2) ? sample_i : sample_q;
  assign operand_q = (slot == 2'd2) ? sample_q : sample_i;
  assign wave_high = nco_wave[11:6];
  assign wave_low  = {1'b0, nco_wave[5:0]};
  assign multiply  = active && (slot == 2'd2 || slot == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high_i <= '0;
      partial_low_i  <= '0;
      partial_high_q <= '0;
      partial_low_q  <= '0;
    end else if (multiply) begin
      partial_high_i <= operand_i * wave_high;
      partial_low_i  <= operand_i * wave_low;
      partial_high_q <= operand_q * wave_high;
      partial_low_q  <= operand_q * wave_low;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 2 and product sum
  // ---------------------------------------------------------------------------

  // Slot 3 loads the first product with the rounding constant, slot 0 adds
  // the second one (subtracts it for Q, since Q = q*cos - i*sin).
  localparam logic signed [24:0] ROUNDING = 25'sd1024;

  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  assign product_i = 25'(partial_high_i) * 25'sd64 + 25'(partial_low_i);
  assign product_q = 25'(partial_high_q) * 25'sd64 + 25'(partial_low_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (active && slot == 2'd3) begin
      sum_i <= product_i + ROUNDING;
      sum_q <= product_q + ROUNDING;
    end else if (active && slot == 2'd0) begin
      sum_i <= sum_i + product_i;
      sum_q <= sum_q - product_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers, loaded in slot 1
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (start) begin
      product_valid <= 1'b0;
    end else if (slot == 2'd3) begin
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_i     <= '0;
      mix_q     <= '0;
    end else if (start) begin
      mix_valid <= 1'b0;
      mix_i     <= '0;
      mix_q     <= '0;
    end else if (slot == 2'd1 && product_valid && active) begin
      mix_valid <= 1'b1;
      mix_i     <= sum_i[23:11];
      mix_q     <= sum_q[23:11];
    end else begin
      mix_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The lane clock can stop across a reset, so $past could reach back to
  // values from before it. The checks start four edges after the reset.
  logic [2:0] edges_after_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_after_reset <= '0;
    end else if (edges_after_reset != 3'd4) begin
      edges_after_reset <= edges_after_reset + 3'd1;
    end
  end

  // Carrier loop latency, second half: the output registered in slot 1 holds
  // the products of the table values of four and three cycles before. With
  // the three cycles asserted in nco this gives 7 cycles from decision to
  // output, against a budget of 9.
  function automatic logic [12:0] expected_mix(input logic signed [11:0] first,
                                               input logic signed [11:0] second,
                                               input logic signed [11:0] cosine,
                                               input logic signed [11:0] sine,
                                               input logic               negate);
    logic signed [24:0] total;
    if (negate) begin
      total = 25'(first * cosine) - 25'(second * sine) + ROUNDING;
    end else begin
      total = 25'(first * cosine) + 25'(second * sine) + ROUNDING;
    end
    expected_mix = total[23:11];
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n || edges_after_reset != 3'd4)
    (mix_valid && !$past(start, 1) && !$past(start, 2) && !$past(start, 3) && !$past(start, 4)) |->
      (mix_i == expected_mix($past(sample_i, 2), $past(sample_q, 2),
                             $past(nco_wave, 4), $past(nco_wave, 3), 1'b0)) &&
      (mix_q == expected_mix($past(sample_q, 2), $past(sample_i, 2),
                             $past(nco_wave, 4), $past(nco_wave, 3), 1'b1)) &&
      ($past(slot, 4) == 2'd2));

endmodule

`default_nettype wire
