{
  "top": "acf_bridge",
  "files": [
    "rtl/acf_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_64x28.sv",
    "rtl/lib/regfile_64x64.sv",
    "rtl/lib/regfile_32x46.sv",
    "rtl/rx_elastic.sv",
    "rtl/rx_id_tags.sv",
    "rtl/rx_parser.sv",
    "rtl/rx_frame_writer.sv",
    "rtl/rx_path.sv",
    "rtl/heap_ctrl.sv",
    "rtl/release_engine.sv",
    "rtl/unpacker.sv",
    "rtl/egress_queue.sv",
    "rtl/egress_arbiter.sv",
    "rtl/release_path.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_stream_table.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_path.sv",
    "rtl/ahb_regs.sv",
    "rtl/reg_crossing.sv",
    "rtl/cfg_decode.sv",
    "rtl/reg_path.sv",
    "rtl/acf_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_rx0",
      "period_ns": 6.3994,
      "target_ns": 6.3994
    },
    {
      "port": "clk_rx1",
      "period_ns": 6.3994,
      "target_ns": 6.3994
    },
    {
      "port": "clk_tx",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "clk_ahb",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acf_bridge_tb",
    "files": [
      "tb/acf_tb_pkg.sv",
      "tb/egress_scoreboard.sv",
      "tb/frame_scoreboard.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/hub_model.sv",
      "tb/ahb_master.sv",
      "tb/gptp_source.sv",
      "tb/acf_bridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=frames",
      "+test=lookup",
      "+test=egress",
      "+test=window",
      "+test=ahb_resets",
      "+test=links",
      "+test=transmit",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acf_bridge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_release_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 1722-2016, IEEE Standard for a Transport Protocol for Time-Sensitive Applications in Bridged Local Area Networks"
    ]
  }
}
