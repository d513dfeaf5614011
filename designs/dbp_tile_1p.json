{
  "top": "dbp_tile",
  "files": [
    "rtl/dbp_pkg.sv",
    "rtl/dbp_clock_gate.sv",
    "rtl/dbp_tile_delay.sv",
    "rtl/dbp_tile_edge.sv",
    "rtl/dbp_tile_requantize.sv",
    "rtl/dbp_tile_filter.sv",
    "rtl/dbp_tile_power.sv",
    "rtl/dbp_tile_smooth.sv",
    "rtl/dbp_tile_rotation.sv",
    "rtl/dbp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": null,
  "defines": [
    "DBP_ONE_POSITION"
  ],
  "bench": {
    "top": "dbp_tb",
    "files": [
      "rtl/dbp_pkg.sv",
      "rtl/dbp_sync.sv",
      "rtl/dbp_reset_sync.sv",
      "rtl/dbp_buffer_ram.sv",
      "rtl/dbp_profile_ram.sv",
      "rtl/dbp_top_input.sv",
      "rtl/dbp_top_buffer.sv",
      "rtl/dbp_top_flow.sv",
      "rtl/dbp_top_feeder.sv",
      "rtl/dbp_top_profile.sv",
      "rtl/dbp_top_port_cfg.sv",
      "rtl/dbp_top_port_core.sv",
      "rtl/dbp_top_output.sv",
      "rtl/dbp_top.sv",
      "tb/dbp_bench_pkg.sv",
      "tb/dbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/one_position"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=subcarrier_rate +seed=2",
      "+test=random_gaps +seed=3",
      "+test=empty_edge +seed=4",
      "+test=overflow +seed=5",
      "+test=profile_switch +seed=6",
      "+test=impulse +seed=7",
      "+test=core_reset +seed=8",
      "+test=cfg_reset +seed=9",
      "+test=reset_offsets +seed=10",
      "+test=saturation +seed=11",
      "+test=model_cases +seed=12"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/plan.rst",
  "model": "model/dbp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbp_tile_1p/config.mk",
    "sdc": [
      "constraints/dbp_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASIC Implementation of Digital Backpropagation with Deep-Learned Chromatic Dispersion Filters"
    ]
  }
}
