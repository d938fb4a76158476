{
  "top": "niltava_demod",
  "files": [
    "rtl/niltava_pkg.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/config_regs.sv",
    "rtl/detector_lane.sv",
    "rtl/lane_antenna_loop.sv",
    "rtl/lane_carrier_loop.sv",
    "rtl/lane_control.sv",
    "rtl/lane_correlator.sv",
    "rtl/lane_decision.sv",
    "rtl/lane_derotator.sv",
    "rtl/lane_farrow_filter.sv",
    "rtl/lane_frontend.sv",
    "rtl/lane_interpolator.sv",
    "rtl/lane_scheduler.sv",
    "rtl/lane_slot_delay.sv",
    "rtl/lane_survivor_buffer.sv",
    "rtl/lane_timing_loop.sv",
    "rtl/lane_traceback.sv",
    "rtl/lane_trellis.sv",
    "rtl/lane_viterbi.sv",
    "rtl/niltava_demod.sv",
    "rtl/output_reorder.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_stager.sv",
    "rtl/sine_table.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/waveform_rom.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_pkt",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "niltava_demod_tb",
    "files": [
      "tb/niltava_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config_readback",
      "+test=resets",
      "+test=realign",
      "+test=readback_errors +read_limit=0",
      "+test=resets +pkt_phase_ns=5.3",
      "+test=resets +pkt_phase_ns=10.6 +reset_delay_ns=2.5",
      "+test=phases",
      "+test=rates",
      "+test=enable_one",
      "+test=random_start +case=enable_one +verilator+rand+reset+2 +verilator+seed+17",
      "+test=resets_running +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_frame",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
