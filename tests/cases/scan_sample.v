// =============================================================================
// scan_sample.v
// Small scan netlist for the shift simulation's own test
// =============================================================================
module scan_sample (clk, rst_n, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire clk_gated;
  wire enable;
  wire \count[0] ;
  wire \count[1] ;
  wire \count[2] ;
  wire \count[3] ;
  wire \state[0] ;
  wire \state[1] ;
  wire \state[2] ;
  wire \delay[0] ;
  wire \delay[1] ;
  wire lockup_q;
  wire _00_;
  wire _01_;
  wire _02_;

  // Chain 0: enable flop, then a gated counter
  sg13g2_sdfrbpq_1 \enable$_DFF_PN0_  (.CLK(clk), .D(data_in), .Q(enable), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(test_mode), .GCLK(clk_gated));
  sg13g2_inv_1 _10_ (.A(\count[0] ), .Y(_00_));
  sg13g2_xor2_1 _11_ (.A(\count[0] ), .B(\count[1] ), .X(_01_));
  sg13g2_and2_1 _12_ (.A(\count[0] ), .B(\count[1] ), .X(_02_));
  sg13g2_sdfrbpq_1 \count[0]$_DFFE_PN0P_  (.CLK(clk_gated), .D(_00_), .Q(\count[0] ), .RESET_B(rst_n), .SCD(enable), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \count[1]$_DFFE_PN0P_  (.CLK(clk_gated), .D(_01_), .Q(\count[1] ), .RESET_B(rst_n), .SCD(\count[0] ), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \count[2]$_DFFE_PN0P_  (.CLK(clk_gated), .D(_02_), .Q(\count[2] ), .RESET_B(rst_n), .SCD(\count[1] ), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \count[3]$_DFFE_PN0P_  (.CLK(clk_gated), .D(\count[2] ), .Q(\count[3] ), .RESET_B(rst_n), .SCD(\count[2] ), .SCE(scan_en));
  sg13g2_buf_1 _13_ (.A(\count[3] ), .X(scan_out[0]));

  // Chain 1: three flops, a lockup latch, two flops
  sg13g2_sdfrbpq_1 \state[0]$_DFF_PN0_  (.CLK(clk), .D(data_in), .Q(\state[0] ), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \state[1]$_DFF_PN0_  (.CLK(clk), .D(\state[0] ), .Q(\state[1] ), .RESET_B(rst_n), .SCD(\state[0] ), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \state[2]$_DFF_PN0_  (.CLK(clk), .D(\state[1] ), .Q(\state[2] ), .RESET_B(rst_n), .SCD(\state[1] ), .SCE(scan_en));
  sg13g2_dllrq_1 lockup_0 (.D(\state[2] ), .GATE_N(clk), .RESET_B(1'b1), .Q(lockup_q));
  sg13g2_sdfrbpq_1 \delay[0]$_DFF_PN0_  (.CLK(clk_gated), .D(\state[2] ), .Q(\delay[0] ), .RESET_B(rst_n), .SCD(lockup_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \delay[1]$_DFF_PN0_  (.CLK(clk_gated), .D(\delay[0] ), .Q(\delay[1] ), .RESET_B(rst_n), .SCD(\delay[0] ), .SCE(scan_en));
  assign scan_out[1] = \delay[1] ;
  assign data_out = \count[3] ;
endmodule
