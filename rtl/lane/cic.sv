// =============================================================================
// cic.sv
// Four-stage CIC decimator with 16-bit scaled output
// =============================================================================

`default_nettype none

module cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic [1:0]  slot,
  input  logic        smp_valid,

  input  logic [6:0]  cfg_decim,

  input  logic        mix_valid,
  input  logic [12:0] mix_i,
  input  logic [12:0] mix_q,

  output logic        cic_valid,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q
);

  // Registers grow by 4 log2(64) = 24 bits over the 13-bit input. Integrator
  // and comb wrap-around cancels, so no stage needs more.
  localparam int WIDTH  = 37;
  localparam int STAGES = 4;

  logic run;

  // Every register that uses run clears on start first, so run leaves start
  // out. The start register drives long buffer chains across the lane, which
  // then stay off the datapath selects.
  assign run = active;

  // ---------------------------------------------------------------------------
  // Output shift ceil(4 log2 R) - 3
  // ---------------------------------------------------------------------------

  logic [2:0] octave;
  logic [6:0] mantissa;
  logic [2:0] fraction;
  logic [4:0] shift;

  always_comb begin
    octave = 3'd1;
    for (int bit_index = 2; bit_index <= 6; bit_index++) begin
      if (cfg_decim[bit_index]) begin
        octave = 3'(bit_index);
      end
    end
  end

  // Mantissa thresholds 64 * 2^(k/4), rounded down, for k = 0 to 3
  assign mantissa = cfg_decim << (3'd6 - octave);
  assign fraction = 3'(mantissa > 7'd64) + 3'(mantissa > 7'd76)
                  + 3'(mantissa > 7'd90) + 3'(mantissa > 7'd107);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= {octave, 2'b00} + {2'b00, fraction} - 5'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage sequencing
  // ---------------------------------------------------------------------------

  // One adder per channel runs the integrators in slots 2, 3, 0 and 1, and
  // one subtractor per channel the combs in the same order. Stage k works in
  // slot k + 2.

  // The stage is registered one-hot a cycle ahead from the next slot, which
  // follows the lane's slot counter exactly, and each operand select gets a
  // copy of its own. A decode of slot would drive about 200 select bits
  // through a long buffer chain ahead of the 37-bit adders. keep stops
  // synthesis from merging the equal copies. smp_valid comes late from the
  // chip, so it picks the next stage last.
  logic [3:0] stage_decode;

  assign stage_decode = smp_valid ? 4'b1000 : 4'b0001 << (slot + 2'd3);

  logic [3:0] stage_control;
  logic [3:0] stage_current_i;
  logic [3:0] stage_current_q;
  logic [3:0] stage_addend_i;
  logic [3:0] stage_addend_q;
  logic [3:0] stage_delay_i;
  logic [3:0] stage_delay_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_control   <= 4'b0100;
      stage_current_i <= 4'b0100;
      stage_current_q <= 4'b0100;
      stage_addend_i  <= 4'b0100;
      stage_addend_q  <= 4'b0100;
      stage_delay_i   <= 4'b0100;
      stage_delay_q   <= 4'b0100;
    end else begin
      stage_control   <= stage_decode;
      stage_current_i <= stage_decode;
      stage_current_q <= stage_decode;
      stage_addend_i  <= stage_decode;
      stage_addend_q  <= stage_decode;
      stage_delay_i   <= stage_decode;
      stage_delay_q   <= stage_decode;
    end
  end

  logic [3:1] integrate_tag;
  logic [3:1] integrate_tag_next;
  logic       integrate;
  logic [6:0] decim_count;
  logic [6:0] decim_count_next;
  logic       decimate;
  logic       decimate_next;
  logic       comb_ready;
  logic       comb_load;
  logic       combing;
  logic       scaling;

  assign integrate = run && |(stage_control & {integrate_tag, mix_valid});

  always_comb begin
    integrate_tag_next = {integrate_tag[2:1], mix_valid && run};
    decim_count_next   = decim_count;
    decimate_next      = decimate;
    if (start) begin
      integrate_tag_next = '0;
      decim_count_next   = '0;
      decimate_next      = 1'b0;
    end else if (mix_valid && run) begin
      if (decim_count + 7'd1 >= cfg_decim) begin
        decim_count_next = '0;
        decimate_next    = 1'b1;
      end else begin
        decim_count_next = decim_count + 7'd1;
        decimate_next    = 1'b0;
      end
    end
  end

  // The comb load of stage 3 is prepared a cycle ahead, so the tag and
  // decimation logic stays off the comb selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrate_tag <= '0;
      decim_count   <= '0;
      decimate      <= 1'b0;
      comb_ready    <= 1'b0;
    end else begin
      integrate_tag <= integrate_tag_next;
      decim_count   <= decim_count_next;
      decimate      <= decimate_next;
      comb_ready    <= stage_decode[3] && integrate_tag_next[3] && decimate_next;
    end
  end

  assign comb_load = run && comb_ready;

  // ---------------------------------------------------------------------------
  // Integrators
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] integrator_i [STAGES];
  logic [WIDTH-1:0] integrator_q [STAGES];
  logic [WIDTH-1:0] current_i;
  logic [WIDTH-1:0] current_q;
  logic [WIDTH-1:0] addend_i;
  logic [WIDTH-1:0] addend_q;
  logic [WIDTH-1:0] integral_i;
  logic [WIDTH-1:0] integral_q;

  // Stage 0 adds the mixer output, stage k the new sum of stage k - 1
  always_comb begin
    current_i = '0;
    current_q = '0;
    addend_i  = {WIDTH{stage_addend_i[0]}} & {{(WIDTH-13){mix_i[12]}}, mix_i};
    addend_q  = {WIDTH{stage_addend_q[0]}} & {{(WIDTH-13){mix_q[12]}}, mix_q};
    for (int index = 0; index < STAGES; index++) begin
      current_i |= {WIDTH{stage_current_i[index]}} & integrator_i[index];
      current_q |= {WIDTH{stage_current_q[index]}} & integrator_q[index];
    end
    for (int index = 1; index < STAGES; index++) begin
      addend_i |= {WIDTH{stage_addend_i[index]}} & integrator_i[index-1];
      addend_q |= {WIDTH{stage_addend_q[index]}} & integrator_q[index-1];
    end
  end

  assign integral_i = current_i + addend_i;
  assign integral_q = current_q + addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        integrator_i[index] <= '0;
        integrator_q[index] <= '0;
      end
    end else if (start) begin
      for (int index = 0; index < STAGES; index++) begin
        integrator_i[index] <= '0;
        integrator_q[index] <= '0;
      end
    end else if (integrate) begin
      for (int index = 0; index < STAGES; index++) begin
        if (stage_control[index]) begin
          integrator_i[index] <= integral_i;
          integrator_q[index] <= integral_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Combs
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] comb_i;
  logic [WIDTH-1:0] comb_q;
  logic [WIDTH-1:0] delay_i [STAGES];
  logic [WIDTH-1:0] delay_q [STAGES];
  logic [WIDTH-1:0] delayed_i;
  logic [WIDTH-1:0] delayed_q;

  always_comb begin
    delayed_i = '0;
    delayed_q = '0;
    for (int index = 0; index < STAGES; index++) begin
      delayed_i |= {WIDTH{stage_delay_i[index]}} & delay_i[index];
      delayed_q |= {WIDTH{stage_delay_q[index]}} & delay_q[index];
    end
  end

  // The last integrator sum of a decimated sample goes straight to the comb
  // register in slot 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_i  <= '0;
      comb_q  <= '0;
      combing <= 1'b0;
    end else if (start) begin
      comb_i  <= '0;
      comb_q  <= '0;
      combing <= 1'b0;
    end else if (comb_load) begin
      comb_i  <= integral_i;
      comb_q  <= integral_q;
      combing <= 1'b1;
    end else if (combing) begin
      comb_i  <= comb_i - delayed_i;
      comb_q  <= comb_q - delayed_q;
      combing <= !stage_control[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        delay_i[index] <= '0;
        delay_q[index] <= '0;
      end
    end else if (start) begin
      for (int index = 0; index < STAGES; index++) begin
        delay_i[index] <= '0;
        delay_q[index] <= '0;
      end
    end else if (combing) begin
      for (int index = 0; index < STAGES; index++) begin
        if (stage_delay_i[index]) begin
          delay_i[index] <= comb_i;
        end
        if (stage_delay_q[index]) begin
          delay_q[index] <= comb_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared output shifter: I in slot 2, Q in slot 3
  // ---------------------------------------------------------------------------

  // Slot 2 is stage 0 and slot 3 is stage 1
  logic [WIDTH-1:0] scaled;

  assign scaled = $signed(stage_control[0] ? comb_i : comb_q) >>> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling <= 1'b0;
    end else if (start) begin
      scaling <= 1'b0;
    end else if (combing && stage_control[3]) begin
      scaling <= 1'b1;
    end else if (stage_control[1]) begin
      scaling <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cic_i     <= '0;
      cic_q     <= '0;
      cic_valid <= 1'b0;
    end else if (start) begin
      cic_i     <= '0;
      cic_q     <= '0;
      cic_valid <= 1'b0;
    end else begin
      cic_valid <= scaling && run && stage_control[1];
      if (scaling && run && stage_control[0]) begin
        cic_i <= scaled[15:0];
      end
      if (scaling && run && stage_control[1]) begin
        cic_q <= scaled[15:0];
      end
    end
  end

endmodule

`default_nettype wire
