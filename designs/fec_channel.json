{
  "top": "fec_channel",
  "files": [
    "rtl/channel/gf1024_pkg.sv",
    "rtl/channel/bm_queue.sv",
    "rtl/channel/channel_ctrl.sv",
    "rtl/channel/chien_forney.sv",
    "rtl/channel/chien_queue.sv",
    "rtl/channel/correct_reader.sv",
    "rtl/channel/fec_channel.sv",
    "rtl/channel/key_solver.sv",
    "rtl/channel/syndrome_reader.sv",
    "rtl/channel/syndrome_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fec",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "keila_fec_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/clock_or.sv",
      "rtl/common/clock_stop.sv",
      "rtl/common/delay_cell.sv",
      "rtl/common/fragment_sram.sv",
      "rtl/common/replay_sram.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_cell.sv",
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
      "rtl/top/verdict_queue.sv",
      "tb/keila_fec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/keila_model/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fec_channel/mode_a.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementação em VHDL de uma Arquitetura Paralela de um Código de Reed-Solomon Aplicado a Redes OTN"
    ]
  }
}
