{
  "top": "keila_fec",
  "files": [
    "rtl/channel/gf1024_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_or.sv",
    "rtl/common/clock_stop.sv",
    "rtl/common/delay_cell.sv",
    "rtl/common/fragment_sram.sv",
    "rtl/common/replay_sram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/channel/bm_queue.sv",
    "rtl/channel/channel_ctrl.sv",
    "rtl/channel/chien_forney.sv",
    "rtl/channel/chien_queue.sv",
    "rtl/channel/correct_reader.sv",
    "rtl/channel/fec_channel.sv",
    "rtl/channel/key_solver.sv",
    "rtl/channel/syndrome_reader.sv",
    "rtl/channel/syndrome_unit.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/beat_fifo.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/channel_sleep.sv",
    "rtl/top/clock_gen.sv",
    "rtl/top/crc16_update.sv",
    "rtl/top/east_pipe.sv",
    "rtl/top/fec_clock_switch.sv",
    "rtl/top/flit_assembler.sv",
    "rtl/top/flit_check.sv",
    "rtl/top/free_row_map.sv",
    "rtl/top/keila_fec.sv",
    "rtl/top/pcs_writer.sv",
    "rtl/top/reset_ctrl.sv",
    "rtl/top/rx_arbiter.sv",
    "rtl/top/rx_path.sv",
    "rtl/top/seq_checker.sv",
    "rtl/top/tx_arbiter.sv",
    "rtl/top/tx_partition.sv",
    "rtl/top/tx_path.sv",
    "rtl/top/tx_replay.sv",
    "rtl/top/tx_timers.sv",
    "rtl/top/tx_window.sv",
    "rtl/top/tx_west.sv",
    "rtl/top/verdict_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_pcs",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pcs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keila_fec_tb",
    "files": [
      "tb/keila_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mode_b",
      "+test=rate_switch",
      "+test=errors",
      "+test=replay",
      "+test=oneway",
      "+test=tx_rate",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/keila_model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fec_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/keila_fec/mode_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementação em VHDL de uma Arquitetura Paralela de um Código de Reed-Solomon Aplicado a Redes OTN"
    ]
  }
}
