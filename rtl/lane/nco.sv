// =============================================================================
// nco.sv
// Carrier NCO, quarter-wave table and carrier PI filter
// =============================================================================

`default_nettype none

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        active,
  input  logic        tracking,
  input  logic [1:0]  slot,

  input  logic        smp_valid,

  input  logic [23:0] cfg_freq,
  input  logic [6:0]  cfg_decim,
  input  logic [7:0]  cfg_cgain_acq,
  input  logic [7:0]  cfg_cgain_trk,

  input  logic        cl_dec_valid,
  input  logic [1:0]  cl_dec,

  output logic [11:0] nco_wave,
  output logic [23:0] freq_est
);

  // ---------------------------------------------------------------------------
  // Quarter-wave table
  // ---------------------------------------------------------------------------

  // Entries sit at half-step offsets, so mirroring a quadrant is a plain
  // bit inversion of the index.
  function automatic logic [10:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0  : quarter_sine = 11'd13;
      7'd1  : quarter_sine = 11'd38;
      7'd2  : quarter_sine = 11'd63;
      7'd3  : quarter_sine = 11'd88;
      7'd4  : quarter_sine = 11'd113;
      7'd5  : quarter_sine = 11'd138;
      7'd6  : quarter_sine = 11'd163;
      7'd7  : quarter_sine = 11'd188;
      7'd8  : quarter_sine = 11'd213;
      7'd9  : quarter_sine = 11'd238;
      7'd10 : quarter_sine = 11'd263;
      7'd11 : quarter_sine = 11'd288;
      7'd12 : quarter_sine = 11'd313;
      7'd13 : quarter_sine = 11'd338;
      7'd14 : quarter_sine = 11'd362;
      7'd15 : quarter_sine = 11'd387;
      7'd16 : quarter_sine = 11'd412;
      7'd17 : quarter_sine = 11'd436;
      7'd18 : quarter_sine = 11'd461;
      7'd19 : quarter_sine = 11'd485;
      7'd20 : quarter_sine = 11'd510;
      7'd21 : quarter_sine = 11'd534;
      7'd22 : quarter_sine = 11'd558;
      7'd23 : quarter_sine = 11'd582;
      7'd24 : quarter_sine = 11'd606;
      7'd25 : quarter_sine = 11'd630;
      7'd26 : quarter_sine = 11'd654;
      7'd27 : quarter_sine = 11'd678;
      7'd28 : quarter_sine = 11'd701;
      7'd29 : quarter_sine = 11'd725;
      7'd30 : quarter_sine = 11'd748;
      7'd31 : quarter_sine = 11'd772;
      7'd32 : quarter_sine = 11'd795;
      7'd33 : quarter_sine = 11'd818;
      7'd34 : quarter_sine = 11'd841;
      7'd35 : quarter_sine = 11'd864;
      7'd36 : quarter_sine = 11'd887;
      7'd37 : quarter_sine = 11'd909;
      7'd38 : quarter_sine = 11'd932;
      7'd39 : quarter_sine = 11'd954;
      7'd40 : quarter_sine = 11'd976;
      7'd41 : quarter_sine = 11'd998;
      7'd42 : quarter_sine = 11'd1020;
      7'd43 : quarter_sine = 11'd1042;
      7'd44 : quarter_sine = 11'd1063;
      7'd45 : quarter_sine = 11'd1085;
      7'd46 : quarter_sine = 11'd1106;
      7'd47 : quarter_sine = 11'd1127;
      7'd48 : quarter_sine = 11'd1148;
      7'd49 : quarter_sine = 11'd1168;
      7'd50 : quarter_sine = 11'd1189;
      7'd51 : quarter_sine = 11'd1209;
      7'd52 : quarter_sine = 11'd1229;
      7'd53 : quarter_sine = 11'd1249;
      7'd54 : quarter_sine = 11'd1269;
      7'd55 : quarter_sine = 11'd1289;
      7'd56 : quarter_sine = 11'd1308;
      7'd57 : quarter_sine = 11'd1328;
      7'd58 : quarter_sine = 11'd1347;
      7'd59 : quarter_sine = 11'd1365;
      7'd60 : quarter_sine = 11'd1384;
      7'd61 : quarter_sine = 11'd1402;
      7'd62 : quarter_sine = 11'd1421;
      7'd63 : quarter_sine = 11'd1439;
      7'd64 : quarter_sine = 11'd1456;
      7'd65 : quarter_sine = 11'd1474;
      7'd66 : quarter_sine = 11'd1491;
      7'd67 : quarter_sine = 11'd1508;
      7'd68 : quarter_sine = 11'd1525;
      7'd69 : quarter_sine = 11'd1542;
      7'd70 : quarter_sine = 11'd1558;
      7'd71 : quarter_sine = 11'd1574;
      7'd72 : quarter_sine = 11'd1590;
      7'd73 : quarter_sine = 11'd1606;
      7'd74 : quarter_sine = 11'd1621;
      7'd75 : quarter_sine = 11'd1637;
      7'd76 : quarter_sine = 11'd1652;
      7'd77 : quarter_sine = 11'd1666;
      7'd78 : quarter_sine = 11'd1681;
      7'd79 : quarter_sine = 11'd1695;
      7'd80 : quarter_sine = 11'd1709;
      7'd81 : quarter_sine = 11'd1723;
      7'd82 : quarter_sine = 11'd1736;
      7'd83 : quarter_sine = 11'd1749;
      7'd84 : quarter_sine = 11'd1762;
      7'd85 : quarter_sine = 11'd1775;
      7'd86 : quarter_sine = 11'd1787;
      7'd87 : quarter_sine = 11'd1799;
      7'd88 : quarter_sine = 11'd1811;
      7'd89 : quarter_sine = 11'd1823;
      7'd90 : quarter_sine = 11'd1834;
      7'd91 : quarter_sine = 11'd1845;
      7'd92 : quarter_sine = 11'd1856;
      7'd93 : quarter_sine = 11'd1866;
      7'd94 : quarter_sine = 11'd1876;
      7'd95 : quarter_sine = 11'd1886;
      7'd96 : quarter_sine = 11'd1896;
      7'd97 : quarter_sine = 11'd1905;
      7'd98 : quarter_sine = 11'd1914;
      7'd99 : quarter_sine = 11'd1923;
      7'd100: quarter_sine = 11'd1932;
      7'd101: quarter_sine = 11'd1940;
      7'd102: quarter_sine = 11'd1948;
      7'd103: quarter_sine = 11'd1955;
      7'd104: quarter_sine = 11'd1962;
      7'd105: quarter_sine = 11'd1969;
      7'd106: quarter_sine = 11'd1976;
      7'd107: quarter_sine = 11'd1983;
      7'd108: quarter_sine = 11'd1989;
      7'd109: quarter_sine = 11'd1994;
      7'd110: quarter_sine = 11'd2000;
      7'd111: quarter_sine = 11'd2005;
      7'd112: quarter_sine = 11'd2010;
      7'd113: quarter_sine = 11'd2015;
      7'd114: quarter_sine = 11'd2019;
      7'd115: quarter_sine = 11'd2023;
      7'd116: quarter_sine = 11'd2027;
      7'd117: quarter_sine = 11'd2030;
      7'd118: quarter_sine = 11'd2033;
      7'd119: quarter_sine = 11'd2036;
      7'd120: quarter_sine = 11'd2038;
      7'd121: quarter_sine = 11'd2040;
      7'd122: quarter_sine = 11'd2042;
      7'd123: quarter_sine = 11'd2044;
      7'd124: quarter_sine = 11'd2045;
      7'd125: quarter_sine = 11'd2046;
      7'd126: quarter_sine = 11'd2047;
      7'd127: quarter_sine = 11'd2047;
      default: quarter_sine = 11'd0;
    endcase
  endfunction

  function automatic logic [11:0] wave_of(input logic [8:0] angle);
    logic [6:0]  index;
    logic [10:0] magnitude;
    index     = angle[7] ? ~angle[6:0] : angle[6:0];
    magnitude = quarter_sine(index);
    wave_of   = angle[8] ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // ---------------------------------------------------------------------------
  // Gain decode
  // ---------------------------------------------------------------------------

  localparam int INTEGRATOR_BITS = 18;

  logic [7:0] gain;
  logic [2:0] octave;
  logic [4:0] step_exponent;
  logic [3:0] kick_shift;
  logic [4:0] step_shift;

  assign gain = tracking ? cfg_cgain_trk : cfg_cgain_acq;

  always_comb begin
    octave = 3'd1;
    for (int bit_index = 2; bit_index <= 6; bit_index++) begin
      if (cfg_decim[bit_index]) begin
        octave = 3'(bit_index);
      end
    end
  end

  assign step_exponent = 5'd21 - {1'b0, gain[7:4]} - {2'b00, octave};

  // Exponents are registered so that the decision cycle holds only a decode
  // and the add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_shift <= '0;
      step_shift <= '0;
    end else begin
      kick_shift <= gain[3:0];
      step_shift <= (step_exponent > 5'd16) ? 5'd16 : step_exponent;
    end
  end

  logic [23:0]                kick_size;
  logic [INTEGRATOR_BITS-2:0] step_size;

  assign kick_size = 24'h800000 >> kick_shift;
  assign step_size = 17'd1 << step_shift;

  // ---------------------------------------------------------------------------
  // Carrier PI filter
  // ---------------------------------------------------------------------------

  logic                       decision_up;
  logic                       decision_down;
  logic                       decision_taken;
  logic                       phase_update;
  logic [INTEGRATOR_BITS:0]   integrator_sum;
  logic [INTEGRATOR_BITS-1:0] integrator_next;
  logic [INTEGRATOR_BITS-1:0] integrator;
  logic [23:0]                kick;

  assign decision_up    = cl_dec == 2'b01;
  assign decision_down  = cl_dec == 2'b11;
  assign decision_taken = cl_dec_valid && active && !start && (decision_up || decision_down);
  assign phase_update   = smp_valid && active && !start;

  always_comb begin
    if (decision_down) begin
      integrator_sum = {integrator[INTEGRATOR_BITS-1], integrator} - {2'b00, step_size};
    end else begin
      integrator_sum = {integrator[INTEGRATOR_BITS-1], integrator} + {2'b00, step_size};
    end
  end

  // Saturate on overflow
  always_comb begin
    if (integrator_sum[INTEGRATOR_BITS] != integrator_sum[INTEGRATOR_BITS-1]) begin
      integrator_next = {integrator_sum[INTEGRATOR_BITS], {(INTEGRATOR_BITS-1){~integrator_sum[INTEGRATOR_BITS]}}};
    end else begin
      integrator_next = integrator_sum[INTEGRATOR_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (start) begin
      integrator <= '0;
    end else if (decision_taken) begin
      integrator <= integrator_next;
    end
  end

  // The kick waits for the next phase update and is used exactly once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick <= '0;
    end else if (start) begin
      kick <= '0;
    end else if (decision_taken) begin
      kick <= decision_down ? -kick_size : kick_size;
    end else if (phase_update) begin
      kick <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_est <= '0;
    end else if (start) begin
      freq_est <= cfg_freq;
    end else begin
      freq_est <= cfg_freq + {{(24-INTEGRATOR_BITS){integrator[INTEGRATOR_BITS-1]}}, integrator};
    end
  end

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------

  logic [23:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else if (phase_update) begin
      phase <= phase + freq_est + kick;
    end
  end

  // ---------------------------------------------------------------------------
  // Cosine in slot 1, sine in slot 2
  // ---------------------------------------------------------------------------

  logic [8:0] angle;

  assign angle = {phase[23:22] + {1'b0, slot == 2'd1}, phase[21:15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_wave <= '0;
    end else if (start) begin
      nco_wave <= '0;
    end else if (active && (slot == 2'd1 || slot == 2'd2)) begin
      nco_wave <= wave_of(angle);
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

  // Carrier loop latency, first half: a decision in slot 3 reaches the phase
  // two cycles later, and the table holds cosine and sine of that phase three
  // and four cycles after the decision. The mixer asserts the other four.
  assert property (@(posedge clk) disable iff (!rst_n || edges_after_reset != 3'd4)
    cl_dec_valid |-> slot == 2'd3);

  assert property (@(posedge clk) disable iff (!rst_n || edges_after_reset != 3'd4)
    ($past(decision_taken, 2) && $past(phase_update)) |->
      ($past(kick) != '0) && (phase == $past(phase) + $past(freq_est) + $past(kick)));

  assert property (@(posedge clk) disable iff (!rst_n || edges_after_reset != 3'd4)
    ($past(decision_taken, 3) && $past(phase_update, 2) && active && !$past(start)) |->
      nco_wave == wave_of({$past(phase[23:22]) + 2'd1, $past(phase[21:15])}));

  assert property (@(posedge clk) disable iff (!rst_n || edges_after_reset != 3'd4)
    ($past(decision_taken, 4) && $past(phase_update, 3) && active && !$past(start)) |->
      nco_wave == wave_of($past(phase[23:15], 2)));

endmodule

`default_nettype wire
