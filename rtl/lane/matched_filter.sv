// =============================================================================
// matched_filter.sv
// Laurent C0 and C1 pulse filters, one output per symbol
// =============================================================================

`default_nettype none

module matched_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        tracking,
  input  logic [1:0]  slot,
  input  logic        smp_valid,

  // Resampler stream
  input  logic        rs_valid,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,
  input  logic        rs_ontime,

  // Coefficient SRAM, words 256 and up
  output logic        coef_mf_read,
  output logic [7:0]  coef_mf_addr,
  input  logic [31:0] coef_rdata,

  // Filter outputs to carrier_loop
  output logic        mf_valid,
  output logic [15:0] mf_c0_i,
  output logic [15:0] mf_c0_q,
  output logic [15:0] mf_c1_i,
  output logic [15:0] mf_c1_q
);

  // A coefficient word names a delay-line position from 0 to 8. Samples that
  // arrive while a symbol is filtered move its taps one position older, and at
  // most one arrives before its last operand is taken, so the line holds one
  // entry more than there are positions.
  localparam int POSITIONS   = 9;
  localparam int LINE_LENGTH = POSITIONS + 1;
  localparam int MAX_WORDS   = 20;
  localparam int ACC_BITS    = 22;
  localparam int PROD_SHIFT  = 11;
  localparam int OUT_SHIFT   = 4;

  localparam logic [ACC_BITS-1:0] ACC_ROUNDING = ACC_BITS'(1 << (OUT_SHIFT - 1));

  // ---------------------------------------------------------------------------
  // Slot decodes
  // ---------------------------------------------------------------------------

  // The slot is registered one-hot a cycle ahead from the next slot, which
  // follows the lane's slot counter exactly. The tap select and the I or Q
  // line select get copies of their own, and keep stops synthesis from
  // merging them. smp_valid comes late from the chip, so it picks the next
  // slot last.
  logic [3:0] slot_decode;
  logic [3:0] in_slot;
  logic [3:0] tap_slot;
  logic       quadrature_slot;

  assign slot_decode = smp_valid ? 4'b0010 : 4'b0001 << (slot + 2'd1);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot         <= 4'b0001;
      tap_slot        <= 4'b0001;
      quadrature_slot <= 1'b0;
    end else begin
      in_slot         <= slot_decode;
      tap_slot        <= slot_decode;
      quadrature_slot <= slot_decode[1] || slot_decode[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  logic [15:0] line_i [LINE_LENGTH];
  logic [15:0] line_q [LINE_LENGTH];
  logic [3:0]  fill;
  logic        shift_in;
  logic        line_full;

  assign shift_in  = rs_valid && active;
  assign line_full = fill == 4'(POSITIONS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < LINE_LENGTH; p++) begin
        line_i[p] <= '0;
        line_q[p] <= '0;
      end
    end else if (shift_in) begin
      line_i[0] <= rs_i;
      line_q[0] <= rs_q;
      for (int p = 1; p < LINE_LENGTH; p++) begin
        line_i[p] <= line_i[p-1];
        line_q[p] <= line_q[p-1];
      end
    end
  end

  // The line is not cleared by start. Instead no symbol is filtered until
  // positions 0 to 8 hold samples of the new run. The last entry is read only
  // after a further sample has shifted the one at position 8 into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (start) begin
      fill <= '0;
    end else if (shift_in && !line_full) begin
      fill <= fill + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol trigger and read sequencer
  // ---------------------------------------------------------------------------

  logic       busy;
  logic       trigger;
  logic       reading;
  logic [4:0] word_count;
  logic [1:0] shifts;
  logic       read_d1;
  logic       read_d2;
  logic       stop_reads;
  logic       issue_read;
  logic       finished;

  // Filters run after each mid-symbol sample, so the on-time sample of the
  // symbol filtered is at position 3.
  assign trigger = shift_in && !rs_ontime && !busy && line_full;

  // Samples arriving during a symbol move its taps one position older, so
  // every tap address adds the shifts counted since the trigger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifts <= '0;
    end else if (start || trigger) begin
      shifts <= '0;
    end else if (shift_in && shifts != 2'd3) begin
      shifts <= shifts + 2'd1;
    end
  end

  // Word A of a frame is read in slot 2 and word B in slot 3. Word B's last
  // flag is seen only after word A of the next pair was read, so a set with
  // an odd word count costs one read that is then ignored.
  logic       capture_a;
  logic       capture_b;
  logic       word_a_last;
  logic       word_b_last;

  assign capture_a  = read_d2 && in_slot[0];
  assign capture_b  = read_d2 && in_slot[1] && !word_a_last;

  // The word count reaches MAX_WORDS only with the read of word B of the
  // tenth pair, which returns in slot 1 while the count still holds. That
  // word ends the set whatever its bit 31 says, so an image without a last
  // flag still gives one output per symbol.
  assign word_b_last = coef_rdata[31] || word_count == 5'(MAX_WORDS);
  assign stop_reads = (capture_b && coef_rdata[31]) || word_a_last || word_count == 5'(MAX_WORDS);
  assign issue_read = (in_slot[1] && (reading || trigger) && !stop_reads)
                   || (in_slot[2] && coef_mf_read && word_count != 5'(MAX_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      reading      <= 1'b0;
      word_count   <= '0;
      coef_mf_read <= 1'b0;
      coef_mf_addr <= '0;
      read_d1      <= 1'b0;
      read_d2      <= 1'b0;
    end else if (start || !active) begin
      busy         <= 1'b0;
      reading      <= 1'b0;
      word_count   <= '0;
      coef_mf_read <= 1'b0;
      coef_mf_addr <= '0;
      read_d1      <= 1'b0;
      read_d2      <= 1'b0;
    end else begin
      read_d1 <= coef_mf_read;
      read_d2 <= read_d1;

      if (trigger) begin
        busy <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
      end

      if (trigger) begin
        reading <= 1'b1;
      end else if (in_slot[1] && stop_reads) begin
        reading <= 1'b0;
      end

      coef_mf_read <= issue_read;
      if (issue_read) begin
        coef_mf_addr <= {3'b000, word_count};
        word_count   <= word_count + 5'd1;
      end else if (!reading && !trigger) begin
        word_count <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word capture
  // ---------------------------------------------------------------------------

  logic [3:0]  a_position;
  logic        a_filter;
  logic        a_valid;
  logic [15:0] b_coef;
  logic [3:0]  b_position;
  logic        b_filter;
  logic        b_last;
  logic        b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_position  <= '0;
      a_filter    <= 1'b0;
      a_valid     <= 1'b0;
      word_a_last <= 1'b0;
      b_coef      <= '0;
      b_position  <= '0;
      b_filter    <= 1'b0;
      b_last      <= 1'b0;
      b_valid     <= 1'b0;
    end else if (start) begin
      a_valid     <= 1'b0;
      word_a_last <= 1'b0;
      b_valid     <= 1'b0;
    end else begin
      if (in_slot[0]) begin
        a_valid     <= capture_a;
        word_a_last <= capture_a && coef_rdata[31];
        a_position  <= coef_rdata[19:16];
        a_filter    <= coef_rdata[20];
      end
      if (in_slot[1]) begin
        b_valid    <= capture_b;
        b_coef     <= coef_rdata[15:0];
        b_position <= coef_rdata[19:16];
        b_filter   <= coef_rdata[20];
        b_last     <= word_b_last;
      end
      if (in_slot[3]) begin
        word_a_last <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  // Slot order of the multiplier operands: A.I, A.Q, B.I, B.Q, loaded at the
  // end of slots 0, 1, 2 and 3.
  logic [3:0]  tap_position;
  logic [3:0]  tap_index;
  logic [15:0] tap_sample;
  logic        load_operand;
  logic        load_filter;
  logic        load_last;

  assign tap_position = ({4{tap_slot[0]}} & coef_rdata[19:16])
                      | ({4{tap_slot[1]}} & a_position)
                      | ({4{tap_slot[2] || tap_slot[3]}} & b_position);

  always_comb begin
    case (1'b1)
      in_slot[0]: begin
        load_operand = capture_a;
        load_filter  = coef_rdata[20];
        load_last    = 1'b0;
      end
      in_slot[1]: begin
        load_operand = a_valid;
        load_filter  = a_filter;
        load_last    = word_a_last;
      end
      in_slot[2]: begin
        load_operand = b_valid;
        load_filter  = b_filter;
        load_last    = 1'b0;
      end
      default: begin
        load_operand = b_valid;
        load_filter  = b_filter;
        load_last    = b_last;
      end
    endcase
  end

  assign tap_index  = tap_position + {2'b00, shifts};
  assign tap_sample = quadrature_slot ? line_q[tap_index] : line_i[tap_index];

  logic [15:0] mul_sample;
  logic [15:0] mul_coef;
  logic        op_valid;
  logic        op_filter;
  logic        op_quadrature;
  logic        op_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_sample    <= '0;
      mul_coef      <= '0;
      op_valid      <= 1'b0;
      op_filter     <= 1'b0;
      op_quadrature <= 1'b0;
      op_last       <= 1'b0;
    end else if (start) begin
      op_valid <= 1'b0;
    end else begin
      op_valid      <= load_operand;
      op_filter     <= load_filter;
      op_quadrature <= in_slot[1] || in_slot[3];
      op_last       <= load_last;
      if (load_operand) begin
        mul_sample <= tap_sample;
      end
      if (in_slot[0] && capture_a) begin
        mul_coef <= coef_rdata[15:0];
      end else if (in_slot[2] && b_valid) begin
        mul_coef <= b_coef;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, two stages
  // ---------------------------------------------------------------------------

  // Partial products on the low and high coefficient bytes keep each stage
  // to a 16x8 array.
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic               partial_valid;
  logic               partial_filter;
  logic               partial_quadrature;
  logic               partial_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low        <= '0;
      partial_high       <= '0;
      partial_valid      <= 1'b0;
      partial_filter     <= 1'b0;
      partial_quadrature <= 1'b0;
      partial_last       <= 1'b0;
    end else if (start) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid      <= op_valid;
      partial_filter     <= op_filter;
      partial_quadrature <= op_quadrature;
      partial_last       <= op_last;
      if (op_valid) begin
        partial_low  <= $signed(mul_sample) * $signed({1'b0, mul_coef[7:0]});
        partial_high <= $signed(mul_sample) * $signed(mul_coef[15:8]);
      end
    end
  end

  logic signed [31:0] product_full;
  logic signed [20:0] product;
  logic               product_valid;
  logic               product_filter;
  logic               product_quadrature;
  logic               product_last;

  assign product_full = {partial_high, 8'h00} + 32'(partial_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product            <= '0;
      product_valid      <= 1'b0;
      product_filter     <= 1'b0;
      product_quadrature <= 1'b0;
      product_last       <= 1'b0;
    end else if (start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid      <= partial_valid;
      product_filter     <= partial_filter;
      product_quadrature <= partial_quadrature;
      product_last       <= partial_last;
      if (partial_valid) begin
        product <= product_full[31:PROD_SHIFT];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic [ACC_BITS-1:0] acc_c0_i;
  logic [ACC_BITS-1:0] acc_c0_q;
  logic [ACC_BITS-1:0] acc_c1_i;
  logic [ACC_BITS-1:0] acc_c1_q;
  logic [ACC_BITS-1:0] acc_selected;
  logic [ACC_BITS-1:0] acc_sum;

  always_comb begin
    case ({product_filter, product_quadrature})
      2'b00:   acc_selected = acc_c0_i;
      2'b01:   acc_selected = acc_c0_q;
      2'b10:   acc_selected = acc_c1_i;
      default: acc_selected = acc_c1_q;
    endcase
  end

  assign acc_sum = acc_selected + ACC_BITS'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_c0_i <= ACC_ROUNDING;
      acc_c0_q <= ACC_ROUNDING;
      acc_c1_i <= ACC_ROUNDING;
      acc_c1_q <= ACC_ROUNDING;
    end else if (start || trigger) begin
      acc_c0_i <= ACC_ROUNDING;
      acc_c0_q <= ACC_ROUNDING;
      acc_c1_i <= ACC_ROUNDING;
      acc_c1_q <= ACC_ROUNDING;
    end else if (product_valid) begin
      case ({product_filter, product_quadrature})
        2'b00:   acc_c0_i <= acc_sum;
        2'b01:   acc_c0_q <= acc_sum;
        2'b10:   acc_c1_i <= acc_sum;
        default: acc_c1_q <= acc_sum;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output strobe
  // ---------------------------------------------------------------------------

  // The last product lands in slot 0 (word A last) or slot 2 (word B last);
  // mf_valid is always presented in the following slot-3 cycle.
  logic final_now;
  logic final_seen;

  assign final_now = product_valid && product_last && product_quadrature;
  assign finished  = in_slot[2] && (final_now || final_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_seen <= 1'b0;
      mf_valid   <= 1'b0;
    end else if (start || !active) begin
      final_seen <= 1'b0;
      mf_valid   <= 1'b0;
    end else begin
      mf_valid <= finished;
      if (finished) begin
        final_seen <= 1'b0;
      end else if (final_now) begin
        final_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output scaling
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] scale_output(input logic [ACC_BITS-1:0] value);
    logic [ACC_BITS-OUT_SHIFT-1:0] shifted;
    shifted = value[ACC_BITS-1:OUT_SHIFT];
    if (!shifted[ACC_BITS-OUT_SHIFT-1] && shifted[ACC_BITS-OUT_SHIFT-2:15] != '0) begin
      return 16'h7FFF;
    end
    if (shifted[ACC_BITS-OUT_SHIFT-1] && (shifted[ACC_BITS-OUT_SHIFT-2:15] != '1 || shifted[14:0] == '0)) begin
      return 16'h8001;
    end
    return shifted[15:0];
  endfunction

  assign mf_c0_i = scale_output(acc_c0_i);
  assign mf_c0_q = scale_output(acc_c0_q);
  assign mf_c1_i = scale_output(acc_c1_i);
  assign mf_c1_q = scale_output(acc_c1_q);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    shift_in && !rs_ontime && busy |-> 1'b0)
    else $error("matched_filter: symbol trigger while the previous symbol runs");

  assert property (@(posedge clk) disable iff (!rst_n)
    load_operand |-> tap_index < 4'(LINE_LENGTH))
    else $error("matched_filter: tap beyond the delay line");

  assert property (@(posedge clk) disable iff (!rst_n)
    load_operand |-> shifts <= 2'd1)
    else $error("matched_filter: more than one sample arrived during a symbol");

  assert property (@(posedge clk) disable iff (!rst_n)
    coef_mf_read |-> slot == 2'd2 || slot == 2'd3)
    else $error("matched_filter: coefficient read outside slots 2 and 3");

endmodule

`default_nettype wire
