// =============================================================================
// slot_wrappers.sv
// Units behind the lane's frame slot counter, for equivalence
// =============================================================================

`default_nettype none

// The wrappers drive each unit's slot from a counter that loads and counts
// like lane_ctrl's, so a proof covers exactly the slot sequences of the lane.
// GOLD picks the previous version of the unit, renamed with a _gold suffix.
`define SLOT_COUNTER                                                          \
  logic [1:0] slot;                                                           \
  always_ff @(posedge clk or negedge rst_n) begin                             \
    if (!rst_n) begin                                                         \
      slot <= 2'd0;                                                           \
    end else if (smp_valid) begin                                             \
      slot <= 2'd1;                                                           \
    end else begin                                                            \
      slot <= slot + 2'd1;                                                    \
    end                                                                       \
  end

// -----------------------------------------------------------------------------
// CIC
// -----------------------------------------------------------------------------

module slot_cic #(parameter bit GOLD = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        smp_valid,
  input  logic [6:0]  cfg_decim,
  input  logic        mix_valid,
  input  logic [12:0] mix_i,
  input  logic [12:0] mix_q,
  output logic        cic_valid,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q
);
  `SLOT_COUNTER

  if (GOLD) begin : unit
    cic_gold u (.*);
  end else begin : unit
    cic u (.*);
  end
endmodule

// -----------------------------------------------------------------------------
// Resampler
// -----------------------------------------------------------------------------

module slot_resampler #(parameter bit GOLD = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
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
  `SLOT_COUNTER

  if (GOLD) begin : unit
    resampler_gold u (.*);
  end else begin : unit
    resampler u (.*);
  end
endmodule

// -----------------------------------------------------------------------------
// Matched filter
// -----------------------------------------------------------------------------

module slot_matched_filter #(parameter bit GOLD = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        tracking,
  input  logic        smp_valid,
  input  logic        rs_valid,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,
  input  logic        rs_ontime,
  output logic        coef_mf_read,
  output logic [7:0]  coef_mf_addr,
  input  logic [31:0] coef_rdata,
  output logic        mf_valid,
  output logic [15:0] mf_c0_i,
  output logic [15:0] mf_c0_q,
  output logic [15:0] mf_c1_i,
  output logic [15:0] mf_c1_q
);
  `SLOT_COUNTER

  if (GOLD) begin : unit
    matched_filter_gold u (.*);
  end else begin : unit
    matched_filter u (.*);
  end
endmodule

`undef SLOT_COUNTER

`default_nettype wire
