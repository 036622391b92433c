{
  "top": "l0tp",
  "files": [
    "rtl/l0tp_pkg.sv",
    "rtl/common/l0tp_buffer.sv",
    "rtl/common/l0tp_clamp_and.sv",
    "rtl/common/l0tp_clock_gate.sv",
    "rtl/common/l0tp_march.sv",
    "rtl/common/l0tp_reset_sync.sv",
    "rtl/common/l0tp_sram_1p.sv",
    "rtl/common/l0tp_sram_2p.sv",
    "rtl/common/l0tp_sync.sv",
    "rtl/partition/l0tp_baseline.sv",
    "rtl/partition/l0tp_cfd.sv",
    "rtl/partition/l0tp_channel.sv",
    "rtl/partition/l0tp_derandomizer.sv",
    "rtl/partition/l0tp_energy_window.sv",
    "rtl/partition/l0tp_fine_divider.sv",
    "rtl/partition/l0tp_gain.sv",
    "rtl/partition/l0tp_history.sv",
    "rtl/partition/l0tp_partition.sv",
    "rtl/partition/l0tp_partition_bist.sv",
    "rtl/partition/l0tp_partition_config.sv",
    "rtl/partition/l0tp_partition_status.sv",
    "rtl/partition/l0tp_record_arbiter.sv",
    "rtl/partition/l0tp_tail.sv",
    "rtl/partition/l0tp_window_engine.sv",
    "rtl/top/l0tp.sv",
    "rtl/top/l0tp_accept_queue.sv",
    "rtl/top/l0tp_axil.sv",
    "rtl/top/l0tp_merge.sv",
    "rtl/top/l0tp_primitive_gate.sv",
    "rtl/top/l0tp_readout.sv",
    "rtl/top/l0tp_readout_bist.sv",
    "rtl/top/l0tp_readout_buffer.sv",
    "rtl/top/l0tp_registers.sv",
    "rtl/top/l0tp_sectors.sv",
    "rtl/top/l0tp_sequencer.sv",
    "rtl/top/l0tp_timestamp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.4516, "target_ns": 6.4516},
    {"port": "axil_clk", "period_ns": 12.9032, "target_ns": 12.9032}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l0tp_tb",
    "files": [
      "tb/l0tp_model_pkg.sv",
      "tb/l0tp_stimulus_pkg.sv",
      "tb/l0tp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": ["FUNCTIONAL"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=accepts",
      "+test=window_length",
      "+test=power_off",
      "+test=power_cycle",
      "+test=amplitudes",
      "+test=baseline_step",
      "+test=full_rate",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=reset_while_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l0tp_model_pkg.sv",
  "macros": ["l0tp_partition", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/l0tp.functional.sdc"]
  },
  "goal": {"figure": "bench_primitive_rate_mhz", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
