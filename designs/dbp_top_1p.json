{
  "top": "dbp_top",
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
    "rtl/dbp_tile.sv",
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
    "rtl/dbp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "DBP_ONE_POSITION"
  ],
  "bench": {
    "top": "dbp_tb",
    "files": [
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
      "+test=host_order +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "dbp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbp_top_1p/config.mk",
    "sdc": [
      "constraints/dbp_top_func.sdc"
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
