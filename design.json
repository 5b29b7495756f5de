{
  "top": "srx_chip",
  "files": [
    "rtl/srx_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/acs_unit.sv",
    "rtl/adc_frontend.sv",
    "rtl/agc.sv",
    "rtl/bit_reversal.sv",
    "rtl/branch_metric.sv",
    "rtl/byte_fifo.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/combiner.sv",
    "rtl/costas_loop.sv",
    "rtl/delay_tracker.sv",
    "rtl/demodulator.sv",
    "rtl/deskew.sv",
    "rtl/deskew_reader.sv",
    "rtl/deskew_writer.sv",
    "rtl/frame_sync.sv",
    "rtl/matched_filter.sv",
    "rtl/mbist.sv",
    "rtl/out_port.sv",
    "rtl/pairing_check.sv",
    "rtl/reg_node.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_if.sv",
    "rtl/sample_fifo.sv",
    "rtl/scan_out_mux.sv",
    "rtl/snr_estimator.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/srx_chip.sv",
    "rtl/srx_core.sv",
    "rtl/sync_bit.sv",
    "rtl/timing_recovery.sv",
    "rtl/traceback.sv",
    "rtl/viterbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.4688,
      "target_ns": 8.4688
    },
    {
      "port": "adc_clk",
      "period_ns": 16.9377,
      "target_ns": 16.9377
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "srx_tb",
    "files": [
      "tb/srx_tb_pkg.sv",
      "tb/srx_transmitter_pkg.sv",
      "tb/srx_channel_pkg.sv",
      "tb/srx_monitor_pkg.sv",
      "tb/srx_ring_host.sv",
      "tb/srx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench/stimulus.hex",
      "tests/cases/bench/expected_defaults.hex",
      "tests/cases/bench/expected_tuned.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=ring",
      "+test=resets_min",
      "+test=skew",
      "+test=loss",
      "+test=blockage",
      "+test=adc_fast",
      "+test=adc_slow",
      "+test=fifo_resets",
      "+test=fade",
      "+test=skew_reads +skew_reads=3000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
