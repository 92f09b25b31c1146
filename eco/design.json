{
  "top": "seabed_ofdm",
  "files": [
    "build/seabed_ofdm_eco1/src/rtl/skid_buffer.v",
    "build/seabed_ofdm_eco1/src/rtl/axi_lite_slave.v",
    "build/seabed_ofdm_eco1/src/rtl/clock_gate.v",
    "build/seabed_ofdm_eco1/src/rtl/config_regs.v",
    "build/seabed_ofdm_eco1/src/rtl/handshake_rx.v",
    "build/seabed_ofdm_eco1/src/rtl/handshake_tx.v",
    "build/seabed_ofdm_eco1/src/rtl/sync_cell.v",
    "build/seabed_ofdm_eco1/src/rtl/config_sync.v",
    "build/seabed_ofdm_eco1/src/rtl/core_regs.v",
    "build/seabed_ofdm_eco1/src/rtl/srt_div_sqrt.v",
    "build/seabed_ofdm_eco1/src/rtl/correction_unit.v",
    "build/seabed_ofdm_eco1/src/rtl/sram_1024x64.v",
    "build/seabed_ofdm_eco1/src/rtl/kernel_store.v",
    "build/seabed_ofdm_eco1/src/rtl/pass_controller.v",
    "build/seabed_ofdm_eco1/src/rtl/pilot_table_walker.v",
    "build/seabed_ofdm_eco1/src/rtl/pilot_tables.v",
    "build/seabed_ofdm_eco1/src/rtl/pilot_sequencer.v",
    "build/seabed_ofdm_eco1/src/rtl/pilot_inserter.v",
    "build/seabed_ofdm_eco1/src/rtl/sram_2048x64.v",
    "build/seabed_ofdm_eco1/src/rtl/symbol_buffer.v",
    "build/seabed_ofdm_eco1/src/rtl/tr_lane.v",
    "build/seabed_ofdm_eco1/src/rtl/ofdm_chain.v",
    "build/seabed_ofdm_eco1/src/rtl/reset_sync.v",
    "build/seabed_ofdm_eco1/src/rtl/seabed_ofdm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "fabric_clk",
      "period_ns": 23.529,
      "target_ns": 23.529
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seabed_ofdm_tb",
    "files": [
      "build/seabed_ofdm_eco1/src/tb/seabed_ofdm_tb.sv"
    ],
    "inc": [
      "build/seabed_ofdm_eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=siso4",
      "+test=idle",
      "+test=latency",
      "+test=strobe",
      "+test=regs",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=pilots",
      "+test=errors",
      "+test=mimo_align",
      "+test=patterns"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/seabed_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
