{
  "top": "attitude_engine",
  "files": [
    "rtl/attitude_pkg.sv",
    "rtl/filter_pkg.sv",
    "rtl/filter_tables.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_control.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/mbist.sv",
    "rtl/register_host.sv",
    "rtl/register_core.sv",
    "rtl/register_port.sv",
    "rtl/predictor_bank.sv",
    "rtl/filter_bank.sv",
    "rtl/channel_bank.sv",
    "rtl/residual_bank.sv",
    "rtl/dump_input.sv",
    "rtl/accumulator.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/discriminator.sv",
    "rtl/residual_buffer.sv",
    "rtl/shared_multiplier.sv",
    "rtl/cordic_rotation.sv",
    "rtl/geometry_predictor.sv",
    "rtl/nco_stage.sv",
    "rtl/state_output.sv",
    "rtl/sequencer.sv",
    "rtl/lane_multiplier.sv",
    "rtl/reciprocal.sv",
    "rtl/vector_registers.sv",
    "rtl/filter_lane.sv",
    "rtl/filter_engine.sv",
    "rtl/attitude_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "attitude_engine_tb",
    "files": [
      "tb/attitude_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_burst",
      "+test=idle",
      "+test=regmap",
      "+test=core_reset",
      "+test=host_reset",
      "+test=mbist +cov_fault=1:200:9:1",
      "+test=overrun",
      "+test=integration_corners",
      "+test=page_switch",
      "+test=power_floor_regmap",
      "+test=epoch_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "filter_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
