// =============================================================================
// lane_clock_probes.sv
// Lane clock, idle and SRAM enables against the interface
// =============================================================================

`timescale 1ns / 1ps
`default_nettype none

// Causes of a start or a stop of a lane clock
typedef enum int {
  BY_LANE_ON, BY_SELECT, BY_SOFT_RESET, BY_CHIP_RESET,
  AFTER_RUN, AFTER_BIST, AFTER_READ, AFTER_WRITE, AFTER_COMMIT, CAUSES
} lane_clock_cause_t;

// -----------------------------------------------------------------------------
// One lane
// -----------------------------------------------------------------------------
// Every signal is sampled at the falling edge of clk_core, so each sample is
// the value of one core cycle. The lane clock's rising edges are counted
// between two samples and compared with the edge that the model expects at
// the rising edge of clk_core between them.

module lane_clock_check #(
  parameter int LANE = 0
) (
  input wire       clk_core,
  input wire       rst_core_n,
  input wire       test_mode,
  input wire       scan_en,
  input wire       lane_on,
  input wire       soft_reset,
  input wire       lane_clk,
  input wire       rst_n,
  input wire       run,
  input wire       bist_select,
  input wire       bist_read,
  input wire       bist_write,
  input wire [8:0] bist_addr,
  input wire       reg_read,
  input wire       reg_write,
  input wire [4:0] reg_addr,
  input wire       idle,
  input wire [2:0] mem_enable,
  input wire [2:0] bist_mem_enable
);

  localparam logic [4:0] COEF_ADDR0 = 5'h10;
  localparam logic [4:0] COEF_ADDR1 = 5'h11;
  localparam logic [4:0] COEF_DATA  = 5'h12;
  localparam int         STOP_LAST  = 15;
  localparam int         REPORTS    = 8;

  typedef enum int {OFF, ACTIVE, STOPPING, BIST} sequencer_t;

  // ---------------------------------------------------------------------------
  // Edges and asynchronous changes
  // ---------------------------------------------------------------------------

  longint cycle;
  int     lane_edges;
  int     edges_counted;
  int     off_phase_edges;
  bit     unsettled;

  always @(posedge lane_clk) begin
    lane_edges++;
    if (clk_core !== 1'b1) begin
      off_phase_edges++;
      report("clk rose while clk_core was low");
    end
  end

  // A reset, scan_en or test_mode that moves while clk_core is low reaches
  // the gate latch or the lane flops before the next edge, at a time that
  // one sample a cycle cannot place. That edge is not judged, and the model
  // waits for the next reset.
  always @(rst_core_n or rst_n or scan_en or test_mode)
    if (clk_core === 1'b0)
      unsettled = 1'b1;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  bit         gate_known;
  bit         gate;
  bit         scan_latched;
  bit         next_known;
  bit         next_value;

  bit         lane_known;
  sequencer_t sequencer;
  int         stop_count;
  bit         select_q;
  bit         bist_enable;
  bit [2:0]   bist_enables;
  bit         read_pending;
  bit         read_valid;
  bit         coef_write;
  int         byte_count;
  bit         idle_model;

  // Inputs of the previous cycle
  bit         rst_core_previous;
  bit         rst_previous;
  bit         on_previous;
  bit         soft_previous;
  bit         run_previous;
  bit         select_previous;
  bit         read_previous;
  bit         write_previous;
  logic [4:0] address_previous;
  bit         access_previous;
  bit         high_half_previous;

  // Counts
  int         edges_checked;
  int         stops_checked;
  int         forced_edges;
  int         unjudged;
  int         clock_errors;
  int         idle_checked;
  int         idle_errors;
  int         memory_cycles [3];
  int         bist_memory_cycles;
  int         load_writes;
  int         memory_errors;
  int         reports;

  // Starts and stops by cause, with the distance from the cause's cycle
  int                start_count [CAUSES];
  int                start_min   [CAUSES];
  int                start_max   [CAUSES];
  int                stop_total  [CAUSES];
  int                stop_min    [CAUSES];
  int                stop_max    [CAUSES];
  longint            anchor      [CAUSES];
  longint            last_edge_cycle;
  bit                start_pending;
  lane_clock_cause_t start_cause;

  initial begin
    cycle         = 0;
    lane_edges    = 0;
    edges_counted = 0;
    gate_known    = 1'b0;
    lane_known    = 1'b0;
    scan_latched  = 1'b0;
    next_known    = 1'b0;
    start_pending = 1'b0;
    last_edge_cycle = -1;
    for (int k = 0; k < CAUSES; k++) begin
      anchor[k]        = -1000;
      start_count[k]   = 0;
      start_min[k]     = 1000;
      start_max[k]     = -1;
      stop_total[k] = 0;
      stop_min[k]      = 1000;
      stop_max[k]      = -1;
    end
    lane_reset();
  end

  task automatic report(input string message);
    singida_tb.errors++;
    if (reports < REPORTS)
      $display("BENCH FAIL lane %0d interface: %s at %0.1f ns", LANE, message, $realtime);
    reports++;
  endtask

  task automatic lane_reset();
    sequencer    = OFF;
    stop_count   = 0;
    select_q     = 1'b0;
    bist_enable  = 1'b0;
    bist_enables = '0;
    read_pending = 1'b0;
    read_valid   = 1'b0;
    coef_write   = 1'b0;
    byte_count   = 0;
    idle_model   = 1'b1;
  endtask

  // One lane clock edge, from the state and inputs of the previous cycle
  task automatic lane_step();
    bit         commit;
    bit         quiet;
    sequencer_t state;

    state  = sequencer;
    commit = write_previous && address_previous == COEF_DATA && state == OFF && byte_count == 3;
    quiet  = state == OFF && !run_previous && !select_previous && !read_previous && !write_previous
             && !read_pending && !read_valid && !coef_write && !bist_enable && bist_enables == '0;

    case (state)
      OFF:
        if (!commit) begin
          if (run_previous && !select_previous)
            sequencer = ACTIVE;
          else if (select_previous && !run_previous)
            sequencer = BIST;
        end
      ACTIVE:
        if (!run_previous)
          sequencer = STOPPING;
      STOPPING:
        if (stop_count == STOP_LAST)
          sequencer = OFF;
      BIST:
        if (!select_q && !bist_enable)
          sequencer = OFF;
      default: ;
    endcase
    stop_count = (state == STOPPING) ? stop_count + 1 : 0;

    bist_enables = {3{access_previous && bist_enable && select_q && select_previous}}
                   & {!high_half_previous, 1'b1, !high_half_previous};
    bist_enable  = state == BIST && select_q;
    select_q     = select_previous;

    if (write_previous && (address_previous == COEF_ADDR0 || address_previous == COEF_ADDR1))
      byte_count = 0;
    else if (write_previous && address_previous == COEF_DATA && state == OFF)
      byte_count = (byte_count + 1) % 4;

    read_valid   = read_pending;
    read_pending = read_previous;
    coef_write   = commit;
    idle_model   = quiet;
  endtask

  // ---------------------------------------------------------------------------
  // Each core cycle
  // ---------------------------------------------------------------------------

  always @(negedge clk_core) begin
    int  edges;
    bit  edge_seen;
    bit  settled;
    bit  shifting;
    bit  expected;
    bit  gate_before;
    bit  gate_before_known;

    cycle++;
    edges         = lane_edges - edges_counted;
    edges_counted = lane_edges;
    edge_seen     = edges != 0;
    settled       = !unsettled;
    unsettled     = 1'b0;
    shifting      = test_mode === 1'b1 && scan_en === 1'b1;

    if (edges > 1)
      report($sformatf("clk had %0d rising edges in one core cycle", edges));
    if (edge_seen) begin
      last_edge_cycle = cycle - 1;
      if (start_pending) begin
        int distance;
        distance = int'(last_edge_cycle - anchor[start_cause]);
        start_count[start_cause]++;
        if (distance < start_min[start_cause]) start_min[start_cause] = distance;
        if (distance > start_max[start_cause]) start_max[start_cause] = distance;
        start_pending = 1'b0;
      end
    end

    // Edge at the start of this cycle
    if (settled && (scan_latched || gate_known)) begin
      expected = scan_latched || gate;
      if (edge_seen != expected) begin
        clock_errors++;
        if (edge_seen)
          report($sformatf("clk rose at a core edge that the gate should stop (enable %b, scan_en %b)",
                           gate, scan_latched));
        else
          report($sformatf("clk missed a core edge that the gate should pass (enable %b, scan_en %b)",
                           gate, scan_latched));
      end else if (expected) begin
        edges_checked++;
        if (scan_latched && !(gate_known && gate))
          forced_edges++;
      end else begin
        stops_checked++;
      end
    end else begin
      unjudged++;
    end

    // Gate enable flop, cleared at once by the core reset
    gate_before       = gate;
    gate_before_known = gate_known;
    if (!rst_core_n) begin
      gate       = 1'b0;
      gate_known = 1'b1;
    end else if (!settled) begin
      gate_known = 1'b0;
    end else if (!rst_core_previous) begin
      gate       = 1'b0;
      gate_known = 1'b1;
    end else begin
      gate       = next_value;
      gate_known = next_known;
    end
    if (shifting && rst_core_n)
      gate_known = 1'b0;
    scan_latched = scan_en === 1'b1;

    // Lane flops, cleared at once by the lane reset
    if (!rst_n) begin
      lane_reset();
      lane_known = 1'b1;
    end else if (!settled) begin
      lane_known = 1'b0;
    end else if (!rst_previous) begin
      lane_reset();
    end else if (edge_seen) begin
      lane_step();
    end
    if (shifting && rst_n)
      lane_known = 1'b0;

    // Causes seen in this cycle
    if (!lane_on && on_previous)           anchor[BY_LANE_ON]    = cycle;
    if (lane_on && !on_previous)           anchor[BY_LANE_ON]    = cycle;
    if (bist_select != select_previous)    anchor[BY_SELECT]     = cycle;
    if (soft_reset != soft_previous)       anchor[BY_SOFT_RESET] = cycle;
    if (!rst_core_n && rst_core_previous)  anchor[BY_CHIP_RESET] = cycle;
    if (!run && run_previous && sequencer == ACTIVE)
      anchor[AFTER_RUN] = cycle;
    if (!bist_select && select_previous)   anchor[AFTER_BIST]    = cycle;
    if (reg_read)                          anchor[AFTER_READ]    = cycle;
    if (reg_write)                         anchor[AFTER_WRITE]   = cycle;
    if (reg_write && reg_addr == COEF_DATA && sequencer == OFF && byte_count == 3)
      anchor[AFTER_COMMIT] = cycle;

    // Starts and stops of the modelled gate
    if (gate_before_known && gate_known && gate_before != gate)
      if (gate)
        note_start();
      else
        note_stop();

    // Idle pin and SRAM enables
    if (lane_known && settled) begin
      idle_checked++;
      if (idle !== idle_model) begin
        idle_errors++;
        report($sformatf("idle is %b, expected %b in %s", idle, idle_model, sequencer.name()));
      end
      for (int m = 0; m < 3; m++) begin
        if (mem_enable[m] === 1'b1) begin
          if (sequencer == ACTIVE)
            memory_cycles[m]++;
          else if (m == 1 && coef_write)
            load_writes++;
          else begin
            memory_errors++;
            report($sformatf("SRAM %0d A_MEN high in %s", m, sequencer.name()));
          end
        end else if (m == 1 && coef_write) begin
          memory_errors++;
          report("coefficient SRAM A_MEN low for a committed word");
        end
        if (bist_mem_enable[m] !== bist_enables[m]) begin
          memory_errors++;
          report($sformatf("SRAM %0d A_BIST_MEN is %b, expected %b", m, bist_mem_enable[m], bist_enables[m]));
        end else if (bist_enables[m]) begin
          bist_memory_cycles++;
        end
      end
    end

    // Gate enable input of this cycle
    next_known = lane_known || lane_on || bist_select || soft_reset;
    next_value = lane_on || bist_select || soft_reset || (lane_known && !idle_model);

    rst_core_previous  = rst_core_n;
    rst_previous       = rst_n;
    on_previous        = lane_on;
    soft_previous      = soft_reset;
    run_previous       = run;
    select_previous    = bist_select;
    read_previous      = reg_read;
    write_previous     = reg_write;
    address_previous   = reg_addr;
    access_previous    = bist_read || bist_write;
    high_half_previous = bist_addr[8];
  end

  // A start follows the level that rose in the previous cycle
  task automatic note_start();
    start_pending = 1'b1;
    if (on_previous && anchor[BY_LANE_ON] == cycle - 1)
      start_cause = BY_LANE_ON;
    else if (select_previous && anchor[BY_SELECT] == cycle - 1)
      start_cause = BY_SELECT;
    else if (soft_previous && anchor[BY_SOFT_RESET] == cycle - 1)
      start_cause = BY_SOFT_RESET;
    else
      start_pending = 1'b0;
  endtask

  // A stop follows a level that fell, or else the latest work that held idle low
  task automatic note_stop();
    lane_clock_cause_t cause;
    int     distance;
    cause = CAUSES;
    if (!rst_core_n || !rst_core_previous)
      cause = BY_CHIP_RESET;
    else if (anchor[BY_LANE_ON] == cycle - 1 && !on_previous)
      cause = BY_LANE_ON;
    else if (anchor[BY_SOFT_RESET] == cycle - 1 && !soft_previous)
      cause = BY_SOFT_RESET;
    else begin
      longint latest;
      latest = -1;
      for (int k = AFTER_RUN; k < CAUSES; k++)
        if (anchor[k] > latest) begin
          latest = anchor[k];
          cause  = lane_clock_cause_t'(k);
        end
    end
    if (cause == CAUSES)
      return;
    distance = int'(last_edge_cycle - anchor[cause]);
    stop_total[cause]++;
    if (distance < stop_min[cause]) stop_min[cause] = distance;
    if (distance > stop_max[cause]) stop_max[cause] = distance;
  endtask

endmodule

// -----------------------------------------------------------------------------
// Three lanes
// -----------------------------------------------------------------------------
// The lane pins, the SRAM macro pins and the chip nets below keep their names
// in the final netlists, so the same checks run on them with GATE_LEVEL set.

module lane_clock_probes;

  localparam int LANES = 3;

  string test_name;

  initial
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

`ifdef GATE_LEVEL
  lane_clock_check #(.LANE(0)) u_lane0 (
    .clk_core        (singida_tb.clk_core),
    .rst_core_n      (singida_tb.dut.\u_core.rst_core_n ),
    .test_mode       (singida_tb.test_mode),
    .scan_en         (singida_tb.scan_en),
    .lane_on         (singida_tb.dut.\u_core.lane_on[0] ),
    .soft_reset      (singida_tb.dut.\u_core.soft_reset[0] ),
    .lane_clk        (singida_tb.dut.\u_core.u_lane0 .clk),
    .rst_n           (singida_tb.dut.\u_core.u_lane0 .rst_n),
    .run             (singida_tb.dut.\u_core.u_lane0 .run),
    .bist_select     (singida_tb.dut.\u_core.u_lane0 .bist_select),
    .bist_read       (singida_tb.dut.\u_core.u_lane0 .bist_read),
    .bist_write      (singida_tb.dut.\u_core.u_lane0 .bist_write),
    .bist_addr       (singida_tb.dut.\u_core.u_lane0 .bist_addr),
    .reg_read        (singida_tb.dut.\u_core.u_lane0 .reg_read),
    .reg_write       (singida_tb.dut.\u_core.u_lane0 .reg_write),
    .reg_addr        (singida_tb.dut.\u_core.u_lane0 .reg_addr),
    .idle            (singida_tb.dut.\u_core.u_lane0 .idle),
    .mem_enable      ({singida_tb.dut.\u_core.u_lane0 .\u_survivor_ram.u_macro .A_MEN,
                       singida_tb.dut.\u_core.u_lane0 .\u_coef_ram.u_macro .A_MEN,
                       singida_tb.dut.\u_core.u_lane0 .\u_sample_ram.u_macro .A_MEN}),
    .bist_mem_enable ({singida_tb.dut.\u_core.u_lane0 .\u_survivor_ram.u_macro .A_BIST_MEN,
                       singida_tb.dut.\u_core.u_lane0 .\u_coef_ram.u_macro .A_BIST_MEN,
                       singida_tb.dut.\u_core.u_lane0 .\u_sample_ram.u_macro .A_BIST_MEN})
  );

  lane_clock_check #(.LANE(1)) u_lane1 (
    .clk_core        (singida_tb.clk_core),
    .rst_core_n      (singida_tb.dut.\u_core.rst_core_n ),
    .test_mode       (singida_tb.test_mode),
    .scan_en         (singida_tb.scan_en),
    .lane_on         (singida_tb.dut.\u_core.lane_on[1] ),
    .soft_reset      (singida_tb.dut.\u_core.soft_reset[1] ),
    .lane_clk        (singida_tb.dut.\u_core.u_lane1 .clk),
    .rst_n           (singida_tb.dut.\u_core.u_lane1 .rst_n),
    .run             (singida_tb.dut.\u_core.u_lane1 .run),
    .bist_select     (singida_tb.dut.\u_core.u_lane1 .bist_select),
    .bist_read       (singida_tb.dut.\u_core.u_lane1 .bist_read),
    .bist_write      (singida_tb.dut.\u_core.u_lane1 .bist_write),
    .bist_addr       (singida_tb.dut.\u_core.u_lane1 .bist_addr),
    .reg_read        (singida_tb.dut.\u_core.u_lane1 .reg_read),
    .reg_write       (singida_tb.dut.\u_core.u_lane1 .reg_write),
    .reg_addr        (singida_tb.dut.\u_core.u_lane1 .reg_addr),
    .idle            (singida_tb.dut.\u_core.u_lane1 .idle),
    .mem_enable      ({singida_tb.dut.\u_core.u_lane1 .\u_survivor_ram.u_macro .A_MEN,
                       singida_tb.dut.\u_core.u_lane1 .\u_coef_ram.u_macro .A_MEN,
                       singida_tb.dut.\u_core.u_lane1 .\u_sample_ram.u_macro .A_MEN}),
    .bist_mem_enable ({singida_tb.dut.\u_core.u_lane1 .\u_survivor_ram.u_macro .A_BIST_MEN,
                       singida_tb.dut.\u_core.u_lane1 .\u_coef_ram.u_macro .A_BIST_MEN,
                       singida_tb.dut.\u_core.u_lane1 .\u_sample_ram.u_macro .A_BIST_MEN})
  );

  lane_clock_check #(.LANE(2)) u_lane2 (
    .clk_core        (singida_tb.clk_core),
    .rst_core_n      (singida_tb.dut.\u_core.rst_core_n ),
    .test_mode       (singida_tb.test_mode),
    .scan_en         (singida_tb.scan_en),
    .lane_on         (singida_tb.dut.\u_core.lane_on[2] ),
    .soft_reset      (singida_tb.dut.\u_core.soft_reset[2] ),
    .lane_clk        (singida_tb.dut.\u_core.u_lane2 .clk),
    .rst_n           (singida_tb.dut.\u_core.u_lane2 .rst_n),
    .run             (singida_tb.dut.\u_core.u_lane2 .run),
    .bist_select     (singida_tb.dut.\u_core.u_lane2 .bist_select),
    .bist_read       (singida_tb.dut.\u_core.u_lane2 .bist_read),
    .bist_write      (singida_tb.dut.\u_core.u_lane2 .bist_write),
    .bist_addr       (singida_tb.dut.\u_core.u_lane2 .bist_addr),
    .reg_read        (singida_tb.dut.\u_core.u_lane2 .reg_read),
    .reg_write       (singida_tb.dut.\u_core.u_lane2 .reg_write),
    .reg_addr        (singida_tb.dut.\u_core.u_lane2 .reg_addr),
    .idle            (singida_tb.dut.\u_core.u_lane2 .idle),
    .mem_enable      ({singida_tb.dut.\u_core.u_lane2 .\u_survivor_ram.u_macro .A_MEN,
                       singida_tb.dut.\u_core.u_lane2 .\u_coef_ram.u_macro .A_MEN,
                       singida_tb.dut.\u_core.u_lane2 .\u_sample_ram.u_macro .A_MEN}),
    .bist_mem_enable ({singida_tb.dut.\u_core.u_lane2 .\u_survivor_ram.u_macro .A_BIST_MEN,
                       singida_tb.dut.\u_core.u_lane2 .\u_coef_ram.u_macro .A_BIST_MEN,
                       singida_tb.dut.\u_core.u_lane2 .\u_sample_ram.u_macro .A_BIST_MEN})
  );
`else
  lane_clock_check #(.LANE(0)) u_lane0 (
    .clk_core        (singida_tb.clk_core),
    .rst_core_n      (singida_tb.dut.u_core.rst_core_n),
    .test_mode       (singida_tb.test_mode),
    .scan_en         (singida_tb.scan_en),
    .lane_on         (singida_tb.dut.u_core.lane_on[0]),
    .soft_reset      (singida_tb.dut.u_core.soft_reset[0]),
    .lane_clk        (singida_tb.dut.u_core.u_lane0.clk),
    .rst_n           (singida_tb.dut.u_core.u_lane0.rst_n),
    .run             (singida_tb.dut.u_core.u_lane0.run),
    .bist_select     (singida_tb.dut.u_core.u_lane0.bist_select),
    .bist_read       (singida_tb.dut.u_core.u_lane0.bist_read),
    .bist_write      (singida_tb.dut.u_core.u_lane0.bist_write),
    .bist_addr       (singida_tb.dut.u_core.u_lane0.bist_addr),
    .reg_read        (singida_tb.dut.u_core.u_lane0.reg_read),
    .reg_write       (singida_tb.dut.u_core.u_lane0.reg_write),
    .reg_addr        (singida_tb.dut.u_core.u_lane0.reg_addr),
    .idle            (singida_tb.dut.u_core.u_lane0.idle),
    .mem_enable      ({singida_tb.dut.u_core.u_lane0.u_survivor_ram.u_macro.A_MEN,
                       singida_tb.dut.u_core.u_lane0.u_coef_ram.u_macro.A_MEN,
                       singida_tb.dut.u_core.u_lane0.u_sample_ram.u_macro.A_MEN}),
    .bist_mem_enable ({singida_tb.dut.u_core.u_lane0.u_survivor_ram.u_macro.A_BIST_MEN,
                       singida_tb.dut.u_core.u_lane0.u_coef_ram.u_macro.A_BIST_MEN,
                       singida_tb.dut.u_core.u_lane0.u_sample_ram.u_macro.A_BIST_MEN})
  );

  lane_clock_check #(.LANE(1)) u_lane1 (
    .clk_core        (singida_tb.clk_core),
    .rst_core_n      (singida_tb.dut.u_core.rst_core_n),
    .test_mode       (singida_tb.test_mode),
    .scan_en         (singida_tb.scan_en),
    .lane_on         (singida_tb.dut.u_core.lane_on[1]),
    .soft_reset      (singida_tb.dut.u_core.soft_reset[1]),
    .lane_clk        (singida_tb.dut.u_core.u_lane1.clk),
    .rst_n           (singida_tb.dut.u_core.u_lane1.rst_n),
    .run             (singida_tb.dut.u_core.u_lane1.run),
    .bist_select     (singida_tb.dut.u_core.u_lane1.bist_select),
    .bist_read       (singida_tb.dut.u_core.u_lane1.bist_read),
    .bist_write      (singida_tb.dut.u_core.u_lane1.bist_write),
    .bist_addr       (singida_tb.dut.u_core.u_lane1.bist_addr),
    .reg_read        (singida_tb.dut.u_core.u_lane1.reg_read),
    .reg_write       (singida_tb.dut.u_core.u_lane1.reg_write),
    .reg_addr        (singida_tb.dut.u_core.u_lane1.reg_addr),
    .idle            (singida_tb.dut.u_core.u_lane1.idle),
    .mem_enable      ({singida_tb.dut.u_core.u_lane1.u_survivor_ram.u_macro.A_MEN,
                       singida_tb.dut.u_core.u_lane1.u_coef_ram.u_macro.A_MEN,
                       singida_tb.dut.u_core.u_lane1.u_sample_ram.u_macro.A_MEN}),
    .bist_mem_enable ({singida_tb.dut.u_core.u_lane1.u_survivor_ram.u_macro.A_BIST_MEN,
                       singida_tb.dut.u_core.u_lane1.u_coef_ram.u_macro.A_BIST_MEN,
                       singida_tb.dut.u_core.u_lane1.u_sample_ram.u_macro.A_BIST_MEN})
  );

  lane_clock_check #(.LANE(2)) u_lane2 (
    .clk_core        (singida_tb.clk_core),
    .rst_core_n      (singida_tb.dut.u_core.rst_core_n),
    .test_mode       (singida_tb.test_mode),
    .scan_en         (singida_tb.scan_en),
    .lane_on         (singida_tb.dut.u_core.lane_on[2]),
    .soft_reset      (singida_tb.dut.u_core.soft_reset[2]),
    .lane_clk        (singida_tb.dut.u_core.u_lane2.clk),
    .rst_n           (singida_tb.dut.u_core.u_lane2.rst_n),
    .run             (singida_tb.dut.u_core.u_lane2.run),
    .bist_select     (singida_tb.dut.u_core.u_lane2.bist_select),
    .bist_read       (singida_tb.dut.u_core.u_lane2.bist_read),
    .bist_write      (singida_tb.dut.u_core.u_lane2.bist_write),
    .bist_addr       (singida_tb.dut.u_core.u_lane2.bist_addr),
    .reg_read        (singida_tb.dut.u_core.u_lane2.reg_read),
    .reg_write       (singida_tb.dut.u_core.u_lane2.reg_write),
    .reg_addr        (singida_tb.dut.u_core.u_lane2.reg_addr),
    .idle            (singida_tb.dut.u_core.u_lane2.idle),
    .mem_enable      ({singida_tb.dut.u_core.u_lane2.u_survivor_ram.u_macro.A_MEN,
                       singida_tb.dut.u_core.u_lane2.u_coef_ram.u_macro.A_MEN,
                       singida_tb.dut.u_core.u_lane2.u_sample_ram.u_macro.A_MEN}),
    .bist_mem_enable ({singida_tb.dut.u_core.u_lane2.u_survivor_ram.u_macro.A_BIST_MEN,
                       singida_tb.dut.u_core.u_lane2.u_coef_ram.u_macro.A_BIST_MEN,
                       singida_tb.dut.u_core.u_lane2.u_sample_ram.u_macro.A_BIST_MEN})
  );
`endif

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  initial begin
    @(singida_tb.run_ending);
    summary();
  end

  task automatic summary();
    string  starts;
    string  stops;
    int     count;
    int     low;
    int     high;
    string  names [CAUSES] = '{"LANE_ON", "BIST select", "soft reset", "chip reset",
                          "run", "BIST", "read", "write", "coefficient word"};

    $display("PROBE lane clock edges checked %0d %0d %0d, stopped cycles %0d %0d %0d, forced by scan_en %0d %0d %0d, not judged %0d %0d %0d, wrong %0d %0d %0d, off-phase edges %0d %0d %0d",
             u_lane0.edges_checked, u_lane1.edges_checked, u_lane2.edges_checked,
             u_lane0.stops_checked, u_lane1.stops_checked, u_lane2.stops_checked,
             u_lane0.forced_edges, u_lane1.forced_edges, u_lane2.forced_edges,
             u_lane0.unjudged, u_lane1.unjudged, u_lane2.unjudged,
             u_lane0.clock_errors, u_lane1.clock_errors, u_lane2.clock_errors,
             u_lane0.off_phase_edges, u_lane1.off_phase_edges, u_lane2.off_phase_edges);
    $display("PROBE lane idle checked %0d %0d %0d, wrong %0d %0d %0d; SRAM A_MEN cycles %0d %0d %0d, load writes %0d %0d %0d, A_BIST_MEN cycles %0d %0d %0d, wrong %0d %0d %0d",
             u_lane0.idle_checked, u_lane1.idle_checked, u_lane2.idle_checked,
             u_lane0.idle_errors, u_lane1.idle_errors, u_lane2.idle_errors,
             u_lane0.memory_cycles.sum(), u_lane1.memory_cycles.sum(), u_lane2.memory_cycles.sum(),
             u_lane0.load_writes, u_lane1.load_writes, u_lane2.load_writes,
             u_lane0.bist_memory_cycles, u_lane1.bist_memory_cycles, u_lane2.bist_memory_cycles,
             u_lane0.memory_errors, u_lane1.memory_errors, u_lane2.memory_errors);

    // First and last edge, counted from the cycle of the cause
    starts = "";
    stops  = "";
    for (int k = 0; k < CAUSES; k++) begin
      count = u_lane0.start_count[k] + u_lane1.start_count[k] + u_lane2.start_count[k];
      low   = min3(u_lane0.start_min[k], u_lane1.start_min[k], u_lane2.start_min[k]);
      high  = max3(u_lane0.start_max[k], u_lane1.start_max[k], u_lane2.start_max[k]);
      if (count > 0)
        starts = {starts, $sformatf(", %s %0d (first edge %0d to %0d)", names[k], count, low, high)};
      count = u_lane0.stop_total[k] + u_lane1.stop_total[k] + u_lane2.stop_total[k];
      low   = min3(u_lane0.stop_min[k], u_lane1.stop_min[k], u_lane2.stop_min[k]);
      high  = max3(u_lane0.stop_max[k], u_lane1.stop_max[k], u_lane2.stop_max[k]);
      if (count > 0)
        stops = {stops, $sformatf(", %s %0d (last edge %0d to %0d)", names[k], count, low, high)};
    end
    $display("PROBE lane clock starts%s", starts);
    $display("PROBE lane clock stops%s", stops);

    require(edges(0) + edges(1) + edges(2) > 0, "no lane clock edge was checked");
    for (int k = 0; k < LANES; k++) begin
      require(stopped(k) > 0, $sformatf("lane %0d clock never checked while stopped", k));
      if (test_name == "test_mode")
        require(forced(k) > 0, $sformatf("lane %0d clock never forced by scan_en", k));
      if (test_name == "bist")
        require(bist_cycles(k) > 0, $sformatf("lane %0d had no BIST access checked", k));
    end
    if (test_name == "lane_control")
      require(u_lane2.stop_total[AFTER_RUN] > 0, "lane 2 clock never stopped after STOPPING");
    if (test_name == "bist")
      require(u_lane0.stop_total[AFTER_BIST] + u_lane1.stop_total[AFTER_BIST] + u_lane2.stop_total[AFTER_BIST] > 0,
              "no lane clock stopped after a BIST");
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition) begin
      singida_tb.errors++;
      $display("BENCH FAIL probe: %s at %0.1f ns", what, $realtime);
    end
  endtask

  function automatic int min3(input int a, input int b, input int c);
    return (a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c);
  endfunction

  function automatic int max3(input int a, input int b, input int c);
    return (a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c);
  endfunction

  function automatic int edges(input int k);
    return (k == 0) ? u_lane0.edges_checked : (k == 1) ? u_lane1.edges_checked : u_lane2.edges_checked;
  endfunction

  function automatic int stopped(input int k);
    return (k == 0) ? u_lane0.stops_checked : (k == 1) ? u_lane1.stops_checked : u_lane2.stops_checked;
  endfunction

  function automatic int forced(input int k);
    return (k == 0) ? u_lane0.forced_edges : (k == 1) ? u_lane1.forced_edges : u_lane2.forced_edges;
  endfunction

  function automatic int bist_cycles(input int k);
    return (k == 0) ? u_lane0.bist_memory_cycles : (k == 1) ? u_lane1.bist_memory_cycles : u_lane2.bist_memory_cycles;
  endfunction

endmodule

bind singida_tb lane_clock_probes u_lane_clocks ();

`default_nettype wire
