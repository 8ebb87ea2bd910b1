// =============================================================================
// lane_ctrl.sv
// Lane sequencer and frame slot counter
// =============================================================================

`default_nettype none

module lane_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       run,
  input  logic       bist_select,
  input  logic       smp_valid,
  input  logic       lock_detect,
  input  logic       window_locked,
  input  logic       coef_commit,
  input  logic       bist_released,

  output logic [2:0] state,
  output logic       active,
  output logic       tracking,
  output logic       start,
  output logic [1:0] slot,
  output logic       lock,
  output logic       hold_released
);

  // ---------------------------------------------------------------------------
  // State codes
  // ---------------------------------------------------------------------------

  localparam logic [2:0] STATE_OFF      = 3'd0;
  localparam logic [2:0] STATE_ACQUIRE  = 3'd1;
  localparam logic [2:0] STATE_TRACK    = 3'd2;
  localparam logic [2:0] STATE_STOPPING = 3'd3;
  localparam logic [2:0] STATE_BIST     = 3'd4;

  localparam logic [3:0] STOP_LAST      = 4'd15;

  logic [2:0] state_next;
  logic [3:0] stop_count;
  logic       active_next;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  // OFF is held for one more cycle while a coefficient word is being
  // committed, so the SRAM write never lands in ACQUIRE or next to the
  // A_BIST_EN change.
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (!coef_commit) begin
          if (run && !bist_select) begin
            state_next = STATE_ACQUIRE;
          end else if (bist_select && !run) begin
            state_next = STATE_BIST;
          end
        end
      end

      STATE_ACQUIRE: begin
        if (!run) begin
          state_next = STATE_STOPPING;
        end else if (lock_detect) begin
          state_next = STATE_TRACK;
        end
      end

      STATE_TRACK: begin
        if (!run) begin
          state_next = STATE_STOPPING;
        end else if (!lock_detect) begin
          state_next = STATE_ACQUIRE;
        end
      end

      STATE_STOPPING: begin
        if (stop_count == STOP_LAST) begin
          state_next = STATE_OFF;
        end
      end

      STATE_BIST: begin
        if (bist_released) begin
          state_next = STATE_OFF;
        end
      end

      default: begin
        state_next = STATE_OFF;
      end
    endcase
  end

  assign active_next = (state_next == STATE_ACQUIRE) || (state_next == STATE_TRACK);

  // ---------------------------------------------------------------------------
  // State and decoded outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= STATE_OFF;
      active   <= 1'b0;
      tracking <= 1'b0;
      start    <= 1'b0;
      lock     <= 1'b0;
    end else begin
      state    <= state_next;
      active   <= active_next;
      tracking <= (state_next == STATE_TRACK);
      start    <= (state == STATE_OFF) && (state_next == STATE_ACQUIRE);
      lock     <= lock_detect && active_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bit hold after TRACK entry
  // ---------------------------------------------------------------------------

  // Released at the first lock window that ends with the lane staying in
  // TRACK, so the 128 decisions after entry never leave the lane. The clear
  // comes from the registered tracking flag, which keeps the register port
  // decode out of its input, and bit_valid is also gated by tracking, which
  // falls one cycle ahead of the clear. From revision 2.0 the flop takes the
  // lane reset and joins the scan chains, which release 1.2's metal fix could
  // not give it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_released <= 1'b0;
    end else if (!tracking) begin
      hold_released <= 1'b0;
    end else if (window_locked) begin
      hold_released <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // STOPPING timer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_count <= 4'd0;
    end else if (state == STATE_STOPPING) begin
      stop_count <= stop_count + 4'd1;
    end else begin
      stop_count <= 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame slot
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (smp_valid) begin
      slot <= 2'd1;
    end else begin
      slot <= slot + 2'd1;
    end
  end

endmodule

`default_nettype wire
