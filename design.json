{
  "top": "merope_rx",
  "files": [
    "rtl/async_fifo.v",
    "rtl/clock_gate.v",
    "rtl/deinterleaver.v",
    "rtl/demapper.v",
    "rtl/eq_arrival.v",
    "rtl/eq_estimator.v",
    "rtl/eq_filter_lane.v",
    "rtl/eq_lms_lane.v",
    "rtl/eq_multiplier.v",
    "rtl/eq_pass_queue.v",
    "rtl/eq_readback.v",
    "rtl/eq_scheduler.v",
    "rtl/eq_slicer.v",
    "rtl/equalizer.v",
    "rtl/fe_interface.v",
    "rtl/host_interface.v",
    "rtl/host_out_arbiter.v",
    "rtl/ldpc_check_store.v",
    "rtl/ldpc_code_table.v",
    "rtl/ldpc_decoder.v",
    "rtl/ldpc_loader.v",
    "rtl/ldpc_node_unit.v",
    "rtl/ldpc_rotate.v",
    "rtl/ldpc_scheduler.v",
    "rtl/ldpc_unloader.v",
    "rtl/ldpc_walker.v",
    "rtl/ldpc_writeback.v",
    "rtl/link_handshake.v",
    "rtl/merope_rx.v",
    "rtl/reset_sync.v",
    "rtl/sequencer.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merope_rx_tb",
    "files": [
      "tb/merope_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=host_reset",
      "+test=lane_rate",
      "+test=rate_limit",
      "+test=over_rate",
      "+test=backpressure",
      "+test=config",
      "+test=codes",
      "+test=acquisition",
      "+test=channels",
      "+test=interference"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/merope_rx_func.sdc",
      "constraints/merope_rx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
