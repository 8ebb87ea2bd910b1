{
  "top": "demod_lane",
  "files": [
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/sram_256x32.sv",
    "build/eco/src/rtl/lib/sram_512x32.sv",
    "build/eco/src/rtl/lib/sram_256x16.sv",
    "build/eco/src/rtl/lane/nco.sv",
    "build/eco/src/rtl/lane/mixer.sv",
    "build/eco/src/rtl/lane/cic.sv",
    "build/eco/src/rtl/lane/sample_buffer.sv",
    "build/eco/src/rtl/lane/resampler.sv",
    "build/eco/src/rtl/lane/timing_loop.sv",
    "build/eco/src/rtl/lane/matched_filter.sv",
    "build/eco/src/rtl/lane/carrier_loop.sv",
    "build/eco/src/rtl/lane/viterbi.sv",
    "build/eco/src/rtl/lane/lane_ctrl.sv",
    "build/eco/src/rtl/lane/lane_regs.sv",
    "build/eco/src/rtl/lane/lane_bist.sv",
    "build/eco/src/rtl/lane/demod_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "singida_tb",
    "instance": "dut.u_core.u_lane0",
    "files": [
      "build/eco/src/rtl/lib/clock_buffer.sv",
      "build/eco/src/rtl/lib/clock_mux.sv",
      "build/eco/src/rtl/lib/sync_2ff.sv",
      "build/eco/src/rtl/lib/reset_sync.sv",
      "build/eco/src/rtl/lib/reset_select.sv",
      "build/eco/src/rtl/chip/clock_reset.sv",
      "build/eco/src/rtl/chip/lane_clock_gate.sv",
      "build/eco/src/rtl/chip/adc_capture.sv",
      "build/eco/src/rtl/chip/spi_slave.sv",
      "build/eco/src/rtl/chip/chip_regs.sv",
      "build/eco/src/rtl/chip/mbist.sv",
      "build/eco/src/rtl/chip/byte_packer.sv",
      "build/eco/src/rtl/chip/singida_core.sv",
      "build/eco/src/rtl/chip/singida_chip.sv",
      "build/eco/src/tb/adc_source.sv",
      "build/eco/src/tb/byte_receiver.sv",
      "build/eco/src/tb/spi_master.sv",
      "build/eco/src/tb/singida_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_eco"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=mid_rate",
      "+test=spi",
      "+test=bist",
      "+test=lane_control", "+test=test_mode",
      "+test=reset_chip +seed=1",
      "+test=reset_chip +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_soft +seed=2",
      "+test=reset_chip +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_soft +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmsk.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
