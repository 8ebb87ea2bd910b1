// =============================================================================
// viterbi.sv
// Four-state Viterbi detector with SRAM traceback
// =============================================================================

`default_nettype none

module viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        tracking,
  input  logic [1:0]  slot,

  // Derotated metrics from carrier_loop
  input  logic        metric_valid,
  input  logic [15:0] metric_c0,
  input  logic [15:0] metric_c1,

  // Survivor SRAM
  output logic        surv_ram_enable,
  output logic        surv_ram_write,
  output logic [7:0]  surv_ram_addr,
  output logic [15:0] surv_ram_wdata,
  input  logic [15:0] surv_ram_rdata,

  // Detected bits
  output logic        bit_data,
  output logic        bit_valid
);

  localparam int PM_BITS         = 20;
  localparam int TRACEBACK_WORDS = 8;

  // ---------------------------------------------------------------------------
  // Branch values
  // ---------------------------------------------------------------------------

  logic [16:0] branch_plus;
  logic [16:0] branch_minus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_plus  <= '0;
      branch_minus <= '0;
    end else if (metric_valid) begin
      branch_plus  <= {metric_c0[15], metric_c0} + {metric_c1[15], metric_c1};
      branch_minus <= {metric_c0[15], metric_c0} - {metric_c1[15], metric_c1};
    end
  end

  // ---------------------------------------------------------------------------
  // Add-compare-select, one state per cycle
  // ---------------------------------------------------------------------------

  // State code {b[n], b[n-1]} with b = +1 coded 0. States are updated in the
  // order 0, 2, 1, 3. New metrics of states 0 and 2 replace old states 0 and 1
  // once both have been read, with state 2 parked in place 1 until the last
  // step, so a single holding register is enough.
  logic [2:0]         acs_step;
  logic [2:0]         acs_step_next;
  logic [PM_BITS-1:0] metric [4];
  logic [PM_BITS-1:0] metric_hold;
  logic [PM_BITS-1:0] old_even;
  logic [PM_BITS-1:0] old_odd;
  logic [PM_BITS-1:0] branch_even;
  logic [PM_BITS-1:0] branch_odd;
  logic [PM_BITS-1:0] candidate_even;
  logic [PM_BITS-1:0] candidate_odd;
  logic [PM_BITS-1:0] difference;
  logic [PM_BITS-1:0] survivor;
  logic               choose_odd;
  logic               newest_even;
  logic               newest_odd;
  logic               previous_old_even;
  logic               previous_old_odd;
  logic               previous_pick_even;
  logic               previous_pick_odd;
  logic [3:0]         decisions;
  logic               acs_done;

  // Steps 1 to 4 handle states 0, 2, 1 and 3
  always_comb begin
    if (start) begin
      acs_step_next = '0;
    end else if (metric_valid && active) begin
      acs_step_next = 3'd1;
    end else if (acs_step == 3'd5) begin
      acs_step_next = '0;
    end else if (acs_step != 3'd0) begin
      acs_step_next = acs_step + 3'd1;
    end else begin
      acs_step_next = acs_step;
    end
  end

  // Newest (steps 2 and 4) and previous (steps 3 and 4) are decoded a cycle
  // ahead, one copy per operand, since a single decode of the step would
  // drive every select bit of both candidates through a long buffer chain.
  // keep stops synthesis from merging the equal copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_step           <= '0;
      newest_even        <= 1'b0;
      newest_odd         <= 1'b0;
      previous_old_even  <= 1'b0;
      previous_old_odd   <= 1'b0;
      previous_pick_even <= 1'b0;
      previous_pick_odd  <= 1'b0;
    end else begin
      acs_step           <= acs_step_next;
      newest_even        <= acs_step_next == 3'd2 || acs_step_next == 3'd4;
      newest_odd         <= acs_step_next == 3'd2 || acs_step_next == 3'd4;
      previous_old_even  <= acs_step_next == 3'd3 || acs_step_next == 3'd4;
      previous_old_odd   <= acs_step_next == 3'd3 || acs_step_next == 3'd4;
      previous_pick_even <= acs_step_next == 3'd3 || acs_step_next == 3'd4;
      previous_pick_odd  <= acs_step_next == 3'd3 || acs_step_next == 3'd4;
    end
  end

  assign old_even = previous_old_even ? metric[2] : metric[0];
  assign old_odd  = previous_old_odd ? metric[3] : metric[1];

  // Branch b[n] * (x0 +- x1); a negative b[n] inverts the branch and adds
  // one through the carry.
  logic [16:0] pick_even;
  logic [16:0] pick_odd;

  assign pick_even   = previous_pick_even ? branch_minus : branch_plus;
  assign pick_odd    = previous_pick_odd ? branch_plus : branch_minus;
  assign branch_even = PM_BITS'($signed(pick_even)) ^ {PM_BITS{newest_even}};
  assign branch_odd  = PM_BITS'($signed(pick_odd)) ^ {PM_BITS{newest_odd}};

  // Metrics wrap; the spread between states stays below 2^18, so the sign
  // of the difference orders them.
  assign candidate_even = old_even + branch_even + PM_BITS'(newest_even);
  assign candidate_odd  = old_odd + branch_odd + PM_BITS'(newest_odd);
  assign difference     = candidate_even - candidate_odd;
  assign choose_odd     = difference[PM_BITS-1];
  assign survivor       = choose_odd ? candidate_odd : candidate_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_hold <= '0;
      decisions   <= '0;
      for (int s = 0; s < 4; s++) begin
        metric[s] <= '0;
      end
    end else if (start) begin
      metric_hold <= '0;
      decisions   <= '0;
      for (int s = 0; s < 4; s++) begin
        metric[s] <= '0;
      end
    end else begin
      case (acs_step)
        3'd1: begin
          metric_hold  <= survivor;
          decisions[0] <= choose_odd;
        end
        3'd2: begin
          metric[0]    <= metric_hold;
          metric[1]    <= survivor;
          decisions[2] <= choose_odd;
        end
        3'd3: begin
          metric_hold  <= survivor;
          decisions[1] <= choose_odd;
        end
        3'd4: begin
          metric[1]    <= metric_hold;
          metric[2]    <= metric[1];
          metric[3]    <= survivor;
          decisions[3] <= choose_odd;
        end
        default: begin
        end
      endcase
    end
  end

  assign acs_done = acs_step == 3'd5;

  // ---------------------------------------------------------------------------
  // Survivor words
  // ---------------------------------------------------------------------------

  // Four symbols to a word, symbol 4w + j in bits 4j + 3 to 4j
  logic [1:0] symbol_phase;
  logic [7:0] word_address;
  logic [3:0] history;
  logic       write_word;
  logic       traceback_start;

  assign traceback_start = write_word && history == 4'(TRACEBACK_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_phase   <= '0;
      word_address   <= '0;
      history        <= '0;
      write_word     <= 1'b0;
      surv_ram_wdata <= '0;
    end else if (start) begin
      symbol_phase   <= '0;
      word_address   <= '0;
      history        <= '0;
      write_word     <= 1'b0;
      surv_ram_wdata <= '0;
    end else begin
      write_word <= acs_done && symbol_phase == 2'd3;
      if (acs_done) begin
        symbol_phase   <= symbol_phase + 2'd1;
        surv_ram_wdata <= {decisions, surv_ram_wdata[15:4]};
      end
      if (write_word) begin
        word_address <= word_address + 8'd1;
        if (history != 4'(TRACEBACK_WORDS)) begin
          history <= history + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traceback
  // ---------------------------------------------------------------------------

  // Nine reads, newest word first. Eight words trace 32 symbols back from
  // state 0, and the ninth decodes its four symbols.
  logic [3:0] read_count;
  logic [7:0] read_address;
  logic       read_d1;
  logic       read_d2;
  logic [3:0] return_count;
  logic [1:0] trace_state;
  logic [1:0] state_after [5];
  logic [3:0] decoded;

  always_comb begin
    state_after[0] = trace_state;
    for (int j = 0; j < 4; j++) begin
      state_after[j+1] = {state_after[j][0], surv_ram_rdata[4*(3-j) + int'(state_after[j])]};
    end
    for (int j = 0; j < 4; j++) begin
      decoded[3-j] = state_after[j][1] == state_after[j][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_ram_enable <= 1'b0;
      surv_ram_write  <= 1'b0;
      surv_ram_addr   <= '0;
      read_count      <= '0;
      read_address    <= '0;
      read_d1         <= 1'b0;
      read_d2         <= 1'b0;
      return_count    <= '0;
      trace_state     <= '0;
    end else if (start || !active) begin
      surv_ram_enable <= 1'b0;
      surv_ram_write  <= 1'b0;
      surv_ram_addr   <= '0;
      read_count      <= '0;
      read_address    <= '0;
      read_d1         <= 1'b0;
      read_d2         <= 1'b0;
      return_count    <= '0;
      trace_state     <= '0;
    end else begin
      read_d1 <= surv_ram_enable && !surv_ram_write;
      read_d2 <= read_d1;

      if (acs_done && symbol_phase == 2'd3) begin
        surv_ram_enable <= 1'b1;
        surv_ram_write  <= 1'b1;
        surv_ram_addr   <= word_address;
      end else if (traceback_start) begin
        surv_ram_enable <= 1'b1;
        surv_ram_write  <= 1'b0;
        surv_ram_addr   <= word_address;
        read_address    <= word_address - 8'd1;
        read_count      <= 4'd1;
      end else if (read_count != 4'd0 && read_count != 4'(TRACEBACK_WORDS + 1)) begin
        surv_ram_enable <= 1'b1;
        surv_ram_write  <= 1'b0;
        surv_ram_addr   <= read_address;
        read_address    <= read_address - 8'd1;
        read_count      <= read_count + 4'd1;
      end else begin
        surv_ram_enable <= 1'b0;
        surv_ram_write  <= 1'b0;
        read_count      <= '0;
      end

      if (traceback_start) begin
        trace_state  <= '0;
        return_count <= '0;
      end else if (read_d2) begin
        trace_state  <= state_after[4];
        return_count <= return_count + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit output
  // ---------------------------------------------------------------------------

  // Bits of symbols 4(w-8) to 4(w-8)+3 leave with symbols 4(w+1) to 4(w+1)+3,
  // so every bit trails its symbol by exactly 36 symbols.
  logic [3:0] output_bits;
  logic       output_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_bits  <= '0;
      output_ready <= 1'b0;
      bit_data     <= 1'b0;
      bit_valid    <= 1'b0;
    end else if (start) begin
      output_bits  <= '0;
      output_ready <= 1'b0;
      bit_data     <= 1'b0;
      bit_valid    <= 1'b0;
    end else begin
      bit_valid <= acs_done && output_ready && active;
      if (acs_done) begin
        bit_data <= output_bits[symbol_phase];
      end
      if (read_d2 && return_count == 4'(TRACEBACK_WORDS)) begin
        output_bits  <= decoded;
        output_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    metric_valid |-> acs_step == 3'd0 && read_count == 4'd0 && !read_d1 && !read_d2)
    else $error("viterbi: symbol while the previous one is still in work");

endmodule

`default_nettype wire
