{
  "top": "sumcheck_tile",
  "files": [
    "rtl/common/sumcheck_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/tile/carry_save_level.sv",
    "rtl/tile/digest_feedthrough.sv",
    "rtl/tile/eq_factor_pipeline.sv",
    "rtl/tile/mersenne_adder.sv",
    "rtl/tile/mersenne_multiplier.sv",
    "rtl/tile/operand_stage.sv",
    "rtl/tile/product_lane.sv",
    "rtl/tile/round_sequencer.sv",
    "rtl/tile/skid_buffer.sv",
    "rtl/tile/sumcheck_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sumcheck_array_tb",
    "files": [
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/bank_ram.sv",
      "rtl/top/ahb_registers.sv",
      "rtl/top/array_control.sv",
      "rtl/top/bank_controller.sv",
      "rtl/top/command_crossing.sv",
      "rtl/top/digest_port_register.sv",
      "rtl/top/round_sum_tree.sv",
      "rtl/top/stream_load.sv",
      "rtl/top/stream_unload.sv",
      "rtl/top/sumcheck_array.sv",
      "tb/sumcheck_tb_pkg.sv",
      "tb/ahb_checker.sv",
      "tb/ahb_manager.sv",
      "tb/axis_sink.sv",
      "tb/axis_source.sv",
      "tb/digest_checker.sv",
      "tb/reset_port_checker.sv",
      "tb/sumcheck_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sizes",
      "+test=masks",
      "+test=golden",
      "+test=backpressure",
      "+test=digest",
      "+test=errors",
      "+test=resets",
      "+test=reset_sweep",
      "+test=virus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sumcheck_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sumcheck_tile/config.mk",
    "sdc": [
      "constraints/sumcheck_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
