// =============================================================================
// lane_bist.sv
// Registered BIST port and compare for lane SRAMs
// =============================================================================

`default_nettype none

module lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  state,

  // Port from the chip BIST controller
  input  logic        bist_select,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  output logic [2:0]  bist_fail,
  output logic        bist_done,
  output logic        bist_released,

  // Registered read data of the wrappers
  input  logic [31:0] sample_read_data,
  input  logic [31:0] coef_read_data,
  input  logic [15:0] survivor_read_data,

  // Functional enables of the wrappers, observed by the assertions only
  input  logic [2:0]  mem_enable,

  // BIST ports of the wrappers
  output logic        bist_enable,
  output logic [2:0]  bist_mem_enable,
  output logic        bist_write_enable,
  output logic [8:0]  bist_address,
  output logic        bist_write_data
);

  localparam logic [2:0] STATE_BIST = 3'd4;

  // Memory index
  localparam int SAMPLE   = 0;
  localparam int COEF     = 1;
  localparam int SURVIVOR = 2;

  logic       in_bist;
  logic       was_bist;
  logic       select_q;
  logic       access;
  logic       access_allowed;
  logic [2:0] access_memory;

  assign in_bist        = (state == STATE_BIST);
  assign access         = bist_write || bist_read;
  assign access_memory  = {~bist_addr[8], 1'b1, ~bist_addr[8]};

  // An access is taken only while A_BIST_EN is high and select is still high
  // in both stages, so it can never sit next to an A_BIST_EN edge.
  assign access_allowed = bist_enable && select_q && bist_select;

  // ---------------------------------------------------------------------------
  // Input registers and A_BIST_EN
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q          <= 1'b0;
      was_bist          <= 1'b0;
      bist_enable       <= 1'b0;
      bist_mem_enable   <= 3'b000;
      bist_write_enable <= 1'b0;
      bist_address      <= 9'd0;
      bist_write_data   <= 1'b0;
    end else begin
      select_q          <= bist_select;
      was_bist          <= in_bist;
      bist_enable       <= in_bist && select_q;
      bist_mem_enable   <= {3{access && access_allowed}} & access_memory;
      bist_write_enable <= bist_write;
      bist_address      <= bist_addr;
      bist_write_data   <= bist_data;
    end
  end

  assign bist_released = !select_q && !bist_enable;

  // ---------------------------------------------------------------------------
  // Read return pipeline
  // ---------------------------------------------------------------------------

  // Macro clock edge one cycle after the enable, wrapper register one more
  logic [2:0] read_macro;
  logic [2:0] read_compare;
  logic       expect_macro;
  logic       expect_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro     <= 3'b000;
      read_compare   <= 3'b000;
      expect_macro   <= 1'b0;
      expect_compare <= 1'b0;
    end else begin
      read_macro     <= bist_mem_enable & {3{~bist_write_enable}};
      read_compare   <= read_macro;
      expect_macro   <= bist_write_data;
      expect_compare <= expect_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and sticky flags
  // ---------------------------------------------------------------------------

  logic [2:0] mismatch;

  assign mismatch[SAMPLE]   = read_compare[SAMPLE]   && (sample_read_data   != {32{expect_compare}});
  assign mismatch[COEF]     = read_compare[COEF]     && (coef_read_data     != {32{expect_compare}});
  assign mismatch[SURVIVOR] = read_compare[SURVIVOR] && (survivor_read_data != {16{expect_compare}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 3'b000;
    end else if (in_bist && !was_bist) begin
      bist_fail <= 3'b000;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Done flag
  // ---------------------------------------------------------------------------

  logic pending;

  assign pending = access || (|bist_mem_enable) || (|read_macro) || (|read_compare);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= in_bist && bist_enable && select_q && !pending;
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

  logic enables_low;

  assign enables_low = !(|mem_enable) && !(|bist_mem_enable);

  // Written as plain expressions without implication, so simulators with
  // partial SVA support can still parse the file.
  bist_enable_quiet : assert property (
    @(posedge clk) !rst_n || edges_after_reset != 3'd4 || !$changed(bist_enable) || (enables_low && $past(enables_low))
  ) else $error("A_BIST_EN changed next to an SRAM access");

  bist_access_in_state : assert property (
    @(posedge clk) !rst_n || edges_after_reset != 3'd4 || !(|bist_mem_enable) || (in_bist && bist_enable)
  ) else $error("BIST access outside the BIST state");

endmodule

`default_nettype wire
