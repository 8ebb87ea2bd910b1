// =============================================================================
// scan_sample_chip.v
// Small chip-level scan netlist around the sample lane
// =============================================================================
module scan_sample_chip (clk_core, rst_n, scan_en, test_mode, adc_i, out_data);
  input clk_core;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] adc_i;
  output [1:0] out_data;
  wire \u_core.head0 ;
  wire \u_core.tail0 ;
  wire \u_core.head1 ;
  wire \u_core.tail1 ;
  wire lockup0_q;
  wire lockup1_q;
  wire [1:0] lane_out;
  wire lane_data;

  // Chip segments with a lockup latch at each lane entry
  sg13g2_sdfrbpq_1 \u_core.head0$_DFF_PN0_  (.CLK(clk_core), .D(1'b0), .Q(\u_core.head0 ), .RESET_B(rst_n), .SCD(adc_i[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_core.tail0$_DFF_PN0_  (.CLK(clk_core), .D(1'b0), .Q(\u_core.tail0 ), .RESET_B(rst_n), .SCD(\u_core.head0 ), .SCE(scan_en));
  sg13g2_dllrq_1 \u_core.lockup0  (.D(\u_core.tail0 ), .GATE_N(clk_core), .RESET_B(1'b1), .Q(lockup0_q));
  sg13g2_sdfrbpq_1 \u_core.head1$_DFF_PN0_  (.CLK(clk_core), .D(1'b0), .Q(\u_core.head1 ), .RESET_B(rst_n), .SCD(adc_i[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_core.tail1$_DFF_PN0_  (.CLK(clk_core), .D(1'b0), .Q(\u_core.tail1 ), .RESET_B(rst_n), .SCD(\u_core.head1 ), .SCE(scan_en));
  sg13g2_dllrq_1 \u_core.lockup1  (.D(\u_core.tail1 ), .GATE_N(clk_core), .RESET_B(1'b1), .Q(lockup1_q));

  // Lane
  scan_sample \u_core.u_lane0  (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ lockup1_q, lockup0_q }),
    .scan_out(lane_out),
    .data_in(1'b0),
    .data_out(lane_data)
  );
  assign out_data = lane_out;
endmodule
