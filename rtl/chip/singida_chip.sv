// =============================================================================
// singida_chip.sv
// Pad ring around the demodulator core
// =============================================================================

`default_nettype none

module singida_chip (
  input  wire [11:0] adc_i,
  output wire        adc_clk,
  input  wire [11:0] adc_q,
  output wire [7:0]  out_data,
  output wire [1:0]  out_lane,
  output wire        out_valid,
  output wire        out_clk,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [2:0]  lock
);

  // ---------------------------------------------------------------------------
  // Core-side nets
  // ---------------------------------------------------------------------------

  logic [11:0] core_adc_i;
  logic        core_adc_clk;
  logic [11:0] core_adc_q;
  logic [7:0]  core_out_data;
  logic [1:0]  core_out_lane;
  logic        core_out_valid;
  logic        core_out_clk;
  logic        core_clk_core;
  logic        core_rst_n;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [2:0]  core_lock;

  // ---------------------------------------------------------------------------
  // West pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      pad_adc_i_0       (.pad (adc_i[0]), .p2c (core_adc_i[0]));
  sg13g2_IOPadIn      pad_adc_i_1       (.pad (adc_i[1]), .p2c (core_adc_i[1]));
  sg13g2_IOPadIn      pad_adc_i_2       (.pad (adc_i[2]), .p2c (core_adc_i[2]));
  sg13g2_IOPadIn      pad_adc_i_3       (.pad (adc_i[3]), .p2c (core_adc_i[3]));
  sg13g2_IOPadIn      pad_adc_i_4       (.pad (adc_i[4]), .p2c (core_adc_i[4]));
  sg13g2_IOPadIn      pad_adc_i_5       (.pad (adc_i[5]), .p2c (core_adc_i[5]));
  sg13g2_IOPadIn      pad_adc_i_6       (.pad (adc_i[6]), .p2c (core_adc_i[6]));
  sg13g2_IOPadIn      pad_adc_i_7       (.pad (adc_i[7]), .p2c (core_adc_i[7]));
  sg13g2_IOPadIn      pad_adc_i_8       (.pad (adc_i[8]), .p2c (core_adc_i[8]));
  sg13g2_IOPadIn      pad_adc_i_9       (.pad (adc_i[9]), .p2c (core_adc_i[9]));
  sg13g2_IOPadIn      pad_adc_i_10      (.pad (adc_i[10]), .p2c (core_adc_i[10]));
  sg13g2_IOPadIn      pad_adc_i_11      (.pad (adc_i[11]), .p2c (core_adc_i[11]));
  sg13g2_IOPadOut16mA pad_adc_clk       (.pad (adc_clk), .c2p (core_adc_clk));

  (* keep *) sg13g2_IOPadVdd   pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss   pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west ();

  // ---------------------------------------------------------------------------
  // South pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      pad_adc_q_0       (.pad (adc_q[0]), .p2c (core_adc_q[0]));
  sg13g2_IOPadIn      pad_adc_q_1       (.pad (adc_q[1]), .p2c (core_adc_q[1]));
  sg13g2_IOPadIn      pad_adc_q_2       (.pad (adc_q[2]), .p2c (core_adc_q[2]));
  sg13g2_IOPadIn      pad_adc_q_3       (.pad (adc_q[3]), .p2c (core_adc_q[3]));
  sg13g2_IOPadIn      pad_adc_q_4       (.pad (adc_q[4]), .p2c (core_adc_q[4]));
  sg13g2_IOPadIn      pad_adc_q_5       (.pad (adc_q[5]), .p2c (core_adc_q[5]));
  sg13g2_IOPadIn      pad_adc_q_6       (.pad (adc_q[6]), .p2c (core_adc_q[6]));
  sg13g2_IOPadIn      pad_adc_q_7       (.pad (adc_q[7]), .p2c (core_adc_q[7]));
  sg13g2_IOPadIn      pad_adc_q_8       (.pad (adc_q[8]), .p2c (core_adc_q[8]));
  sg13g2_IOPadIn      pad_adc_q_9       (.pad (adc_q[9]), .p2c (core_adc_q[9]));
  sg13g2_IOPadIn      pad_adc_q_10      (.pad (adc_q[10]), .p2c (core_adc_q[10]));
  sg13g2_IOPadIn      pad_adc_q_11      (.pad (adc_q[11]), .p2c (core_adc_q[11]));

  (* keep *) sg13g2_IOPadVdd   pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss   pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south ();

  // ---------------------------------------------------------------------------
  // East pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadOut16mA pad_out_data_0    (.pad (out_data[0]), .c2p (core_out_data[0]));
  sg13g2_IOPadOut16mA pad_out_data_1    (.pad (out_data[1]), .c2p (core_out_data[1]));
  sg13g2_IOPadOut16mA pad_out_data_2    (.pad (out_data[2]), .c2p (core_out_data[2]));
  sg13g2_IOPadOut16mA pad_out_data_3    (.pad (out_data[3]), .c2p (core_out_data[3]));
  sg13g2_IOPadOut16mA pad_out_data_4    (.pad (out_data[4]), .c2p (core_out_data[4]));
  sg13g2_IOPadOut16mA pad_out_data_5    (.pad (out_data[5]), .c2p (core_out_data[5]));
  sg13g2_IOPadOut16mA pad_out_data_6    (.pad (out_data[6]), .c2p (core_out_data[6]));
  sg13g2_IOPadOut16mA pad_out_data_7    (.pad (out_data[7]), .c2p (core_out_data[7]));
  sg13g2_IOPadOut16mA pad_out_lane_0    (.pad (out_lane[0]), .c2p (core_out_lane[0]));
  sg13g2_IOPadOut16mA pad_out_lane_1    (.pad (out_lane[1]), .c2p (core_out_lane[1]));
  sg13g2_IOPadOut16mA pad_out_valid     (.pad (out_valid), .c2p (core_out_valid));
  sg13g2_IOPadOut16mA pad_out_clk       (.pad (out_clk), .c2p (core_out_clk));

  (* keep *) sg13g2_IOPadVdd   pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss   pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();

  // ---------------------------------------------------------------------------
  // North pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      pad_clk_core      (.pad (clk_core), .p2c (core_clk_core));
  sg13g2_IOPadIn      pad_rst_n         (.pad (rst_n), .p2c (core_rst_n));
  sg13g2_IOPadIn      pad_spi_sclk      (.pad (spi_sclk), .p2c (core_spi_sclk));
  sg13g2_IOPadIn      pad_spi_cs_n      (.pad (spi_cs_n), .p2c (core_spi_cs_n));
  sg13g2_IOPadIn      pad_spi_mosi      (.pad (spi_mosi), .p2c (core_spi_mosi));
  sg13g2_IOPadOut4mA  pad_spi_miso      (.pad (spi_miso), .c2p (core_spi_miso));
  sg13g2_IOPadIn      pad_test_mode     (.pad (test_mode), .p2c (core_test_mode));
  sg13g2_IOPadIn      pad_scan_en       (.pad (scan_en), .p2c (core_scan_en));
  sg13g2_IOPadOut4mA  pad_lock_0        (.pad (lock[0]), .c2p (core_lock[0]));
  sg13g2_IOPadOut4mA  pad_lock_1        (.pad (lock[1]), .c2p (core_lock[1]));
  sg13g2_IOPadOut4mA  pad_lock_2        (.pad (lock[2]), .c2p (core_lock[2]));

  (* keep *) sg13g2_IOPadVdd   pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss   pad_vss_north ();

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  singida_core u_core (
    .adc_i     (core_adc_i),
    .adc_clk   (core_adc_clk),
    .adc_q     (core_adc_q),
    .out_data  (core_out_data),
    .out_lane  (core_out_lane),
    .out_valid (core_out_valid),
    .out_clk   (core_out_clk),
    .clk_core  (core_clk_core),
    .rst_n     (core_rst_n),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .lock      (core_lock)
  );

endmodule

`default_nettype wire
