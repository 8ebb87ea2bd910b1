// =============================================================================
// chip_regs.sv
// Chip registers and lane register routing
// =============================================================================

`default_nettype none

module chip_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [6:0]  command_address,
  input  logic [7:0]  command_data,
  output logic        response_load,
  output logic [15:0] response_word,
  output logic [2:0]  lane_on,
  output logic [2:0]  lane_run,
  output logic [2:0]  soft_reset,
  input  logic [2:0]  gate_enable_next,
  output logic [4:0]  lane_reg_address,
  output logic [7:0]  lane_reg_wdata,
  output logic [2:0]  lane_reg_write,
  output logic [2:0]  lane_reg_read,
  input  logic [23:0] lane_reg_rdata,
  input  logic [2:0]  lane_reg_rvalid,
  input  logic [2:0]  lane_lock,
  input  logic [2:0]  lane_idle,
  output logic        bist_start,
  output logic [2:0]  bist_lanes,
  input  logic        bist_busy,
  input  logic [23:0] bist_result,
  input  logic [2:0]  overflow,
  output logic        overflow_clear
);

  // Revision 2.0 reads 0xD4 and releases 1.x read 0xD3 (design review, F4)
  localparam logic [7:0] CHIP_ID = 8'hD4;

  localparam logic [6:0] ADDR_CHIP_ID      = 7'h00;
  localparam logic [6:0] ADDR_LANE_ON      = 7'h01;
  localparam logic [6:0] ADDR_LANE_RUN     = 7'h02;
  localparam logic [6:0] ADDR_SOFT_RESET   = 7'h03;
  localparam logic [6:0] ADDR_BCAST        = 7'h04;
  localparam logic [6:0] ADDR_LOCK_IDLE    = 7'h05;
  localparam logic [6:0] ADDR_BIST_CTRL    = 7'h06;
  localparam logic [6:0] ADDR_BIST_RESULT0 = 7'h07;
  localparam logic [6:0] ADDR_BIST_RESULT1 = 7'h08;
  localparam logic [6:0] ADDR_BIST_RESULT2 = 7'h09;
  localparam logic [6:0] ADDR_OUT_OVERFLOW = 7'h0A;

  logic [2:0] lane_run_request;
  logic [2:0] broadcast;
  logic [2:0] soft_count [3];

  logic       lane_window;
  logic [2:0] lane_hit;
  logic       chip_write;
  logic       chip_read;
  logic       lane_write;
  logic       lane_read;
  logic [7:0] chip_rdata;

  logic [2:0] read_pending;
  logic [6:0] read_address;
  logic [7:0] lane_rdata;

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  // 0x20 to 0x3F is lane 0, 0x40 to 0x5F lane 1, 0x60 to 0x7F lane 2
  assign lane_window = |command_address[6:5];

  always_comb begin
    lane_hit = 3'b000;
    case (command_address[6:5])
      2'd1:    lane_hit = 3'b001;
      2'd2:    lane_hit = 3'b010;
      2'd3:    lane_hit = 3'b100;
      default: lane_hit = 3'b000;
    endcase
  end

  assign chip_write = command_valid & command_write & ~lane_window;
  assign chip_read  = command_valid & ~command_write & ~lane_window;
  assign lane_write = command_valid & command_write & lane_window;
  assign lane_read  = command_valid & ~command_write & lane_window;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_on          <= 3'b000;
      lane_run_request <= 3'b000;
      broadcast        <= 3'b000;
    end else if (chip_write) begin
      case (command_address)
        ADDR_LANE_ON:  lane_on          <= command_data[2:0];
        ADDR_LANE_RUN: lane_run_request <= command_data[2:0];
        ADDR_BCAST:    broadcast        <= command_data[2:0];
        default:       ;
      endcase
    end
  end

  // Every consumer of a lane's run state uses this one signal
  assign lane_run = lane_on & lane_run_request;

  // ---------------------------------------------------------------------------
  // Soft resets
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 3'b000;
      for (int k = 0; k < 3; k++) begin
        soft_count[k] <= 3'd0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (chip_write && command_address == ADDR_SOFT_RESET && command_data[k]) begin
          soft_reset[k] <= 1'b1;
          soft_count[k] <= 3'd7;
        end else if (soft_reset[k]) begin
          soft_reset[k] <= (soft_count[k] != 3'd0);
          soft_count[k] <= soft_count[k] - 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_lanes <= 3'b000;
    end else if (chip_write && command_address == ADDR_BIST_CTRL && !bist_busy) begin
      bist_lanes <= command_data[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if (bist_start || chip_write) begin
      bist_start <= chip_write && command_address == ADDR_BIST_CTRL && !bist_busy && command_data[7];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane register access
  // ---------------------------------------------------------------------------

  // Strobes go out only to lanes whose gate passes the next edge. A write to
  // a lane with its clock off is dropped, and a read of it returns zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reg_address <= 5'd0;
      lane_reg_wdata   <= 8'd0;
    end else if (lane_write || lane_read) begin
      lane_reg_address <= command_address[4:0];
      lane_reg_wdata   <= command_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reg_write <= 3'b000;
      lane_reg_read  <= 3'b000;
    end else if (command_valid || |lane_reg_write || |lane_reg_read) begin
      lane_reg_write <= {3{lane_write}} & (lane_hit | broadcast) & gate_enable_next;
      lane_reg_read  <= {3{lane_read}} & lane_hit & gate_enable_next;
    end
  end

  // The lane answers exactly two cycles after its strobe cycle. The slot is
  // taken whether or not rvalid arrives, so a dropped read returns zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'b000;
    end else if (lane_read || |read_pending) begin
      read_pending <= {read_pending[1:0], lane_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 7'd0;
    end else if (lane_read) begin
      read_address <= command_address;
    end
  end

  always_comb begin
    lane_rdata = 8'd0;
    for (int k = 0; k < 3; k++) begin
      if (lane_reg_rvalid[k]) begin
        lane_rdata = lane_rdata | lane_reg_rdata[8*k +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chip register read
  // ---------------------------------------------------------------------------

  always_comb begin
    case (command_address)
      ADDR_CHIP_ID:      chip_rdata = CHIP_ID;
      ADDR_LANE_ON:      chip_rdata = {5'd0, lane_on};
      ADDR_LANE_RUN:     chip_rdata = {5'd0, lane_run_request};
      ADDR_BCAST:        chip_rdata = {5'd0, broadcast};
      ADDR_LOCK_IDLE:    chip_rdata = {1'b0, lane_idle, 1'b0, lane_lock};
      ADDR_BIST_CTRL:    chip_rdata = {bist_busy, 4'd0, bist_lanes};
      ADDR_BIST_RESULT0: chip_rdata = bist_result[7:0];
      ADDR_BIST_RESULT1: chip_rdata = bist_result[15:8];
      ADDR_BIST_RESULT2: chip_rdata = bist_result[23:16];
      ADDR_OUT_OVERFLOW: chip_rdata = {5'd0, overflow};
      default:           chip_rdata = 8'd0;
    endcase
  end

  assign overflow_clear = chip_read && command_address == ADDR_OUT_OVERFLOW;

  // ---------------------------------------------------------------------------
  // Response word
  // ---------------------------------------------------------------------------

  always_comb begin
    response_load = 1'b0;
    response_word = 16'd0;
    if (command_valid && command_write) begin
      response_load = 1'b1;
    end else if (chip_read) begin
      response_load = 1'b1;
      response_word = {1'b1, command_address, chip_rdata};
    end else if (read_pending[2]) begin
      response_load = 1'b1;
      response_word = {1'b1, read_address, lane_rdata};
    end
  end

endmodule

`default_nettype wire
