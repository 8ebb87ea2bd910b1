// =============================================================================
// mbist.sv
// March C- controller for the lane memories
// =============================================================================

`default_nettype none

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  lane_select,
  input  logic [2:0]  lane_run,
  output logic        busy,
  output logic [2:0]  bist_select,
  output logic [8:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_data,
  input  logic [8:0]  bist_fail,
  input  logic [2:0]  bist_done,
  output logic [23:0] result
);

  // ---------------------------------------------------------------------------
  // States
  // ---------------------------------------------------------------------------

  // Binary code, five states
  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    SELECT  = 3'd1,
    ACCESS  = 3'd2,
    DRAIN   = 3'd3,
    RELEASE = 3'd4
  } state_t;

  localparam logic [8:0] WAIT_LIMIT  = 9'd511;
  localparam logic [8:0] DRAIN_DELAY = 9'd8;

  state_t     state;
  logic [2:0] tested;
  logic [2:0] skipped;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;

  logic       tested_done;
  logic       tested_clear;
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_data;
  logic       last_address;
  logic [8:0] lane_fail;

  assign busy = (state != IDLE);

  // A tested lane that never settles in DRAIN is reported as failing all three
  always_comb begin
    lane_fail = 9'd0;
    for (int k = 0; k < 3; k++) begin
      if (tested[k]) begin
        lane_fail[3*k +: 3] = bist_done[k] ? bist_fail[3*k +: 3] : 3'b111;
      end
    end
  end

  assign tested_done  = ((bist_done & tested) == tested);
  assign tested_clear = ((bist_done & tested) == 3'b000);

  // ---------------------------------------------------------------------------
  // March C- element decode
  // ---------------------------------------------------------------------------

  // Elements 0 to 5: up w0, up (r0 w1), up (r1 w0), down (r0 w1),
  // down (r1 w0), up r0
  assign two_ops      = (element >= 3'd1) && (element <= 3'd4);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign op_read      = (element == 3'd5) || (two_ops && !second_op);
  assign op_data      = op_read ? (element == 3'd2 || element == 3'd4)
                                : (element == 3'd1 || element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      tested      <= 3'b000;
      skipped     <= 3'b000;
      element     <= 3'd0;
      second_op   <= 1'b0;
      address     <= 9'd0;
      bist_select <= 3'b000;
      result      <= 24'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= SELECT;
            tested      <= lane_select & ~lane_run;
            skipped     <= lane_select & lane_run;
            bist_select <= lane_select & ~lane_run;
            address     <= 9'd0;
            result      <= 24'd0;
          end
        end

        // Every tested lane must reach its BIST state first. A lane that has
        // not arrived by the time limit is dropped and reported as skipped.
        SELECT: begin
          address <= address + 9'd1;
          if (tested_done) begin
            state     <= (tested == 3'b000) ? DRAIN : ACCESS;
            element   <= 3'd0;
            second_op <= 1'b0;
            address   <= 9'd0;
          end else if (address == WAIT_LIMIT) begin
            tested      <= tested & bist_done;
            skipped     <= skipped | (tested & ~bist_done);
            bist_select <= tested & bist_done;
            address     <= WAIT_LIMIT - 9'd1;
          end
        end

        ACCESS: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state   <= DRAIN;
              address <= 9'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end

        // bist_done can still be high for a few cycles after the last
        // access, so it is only trusted after a fixed delay
        DRAIN: begin
          address <= address + 9'd1;
          if (address >= DRAIN_DELAY && (tested_done || address == WAIT_LIMIT)) begin
            state       <= RELEASE;
            bist_select <= 3'b000;
            for (int k = 0; k < 3; k++) begin
              result[8*k +: 8] <= {3'b000, lane_fail[3*k +: 3], skipped[k], tested[k]};
            end
          end
        end

        RELEASE: begin
          if (tested_clear) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr  <= 9'd0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_data  <= 1'b0;
    end else if (state == ACCESS || bist_write || bist_read) begin
      bist_addr  <= address;
      bist_write <= (state == ACCESS) && !op_read;
      bist_read  <= (state == ACCESS) && op_read;
      bist_data  <= op_data;
    end
  end

endmodule

`default_nettype wire
