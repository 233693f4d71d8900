{
  "top": "minv",
  "files": [
    "rtl/minv_pkg.sv",
    "rtl/minv_base_store.sv",
    "rtl/minv_bit_length.sv",
    "rtl/minv_carry_save_tree.sv",
    "rtl/minv_clock_gate.sv",
    "rtl/minv_cmac.sv",
    "rtl/minv_config_pull.sv",
    "rtl/minv_exact.sv",
    "rtl/minv_exact_seq.sv",
    "rtl/minv_gram_in.sv",
    "rtl/minv_horner_lane.sv",
    "rtl/minv_horner_step.sv",
    "rtl/minv_interp.sv",
    "rtl/minv_interp_ctrl.sv",
    "rtl/minv_magnitude.sv",
    "rtl/minv_newton.sv",
    "rtl/minv_prefix_adder.sv",
    "rtl/minv_reciprocal.sv",
    "rtl/minv_regs.sv",
    "rtl/minv_reorder.sv",
    "rtl/minv_reset_sync.sv",
    "rtl/minv_round_saturate.sv",
    "rtl/minv_scale_multiplier.sv",
    "rtl/minv_sram_256x128.sv",
    "rtl/minv_sram_64x256.sv",
    "rtl/minv_status.sv",
    "rtl/minv_sync.sv",
    "rtl/minv_weight.sv",
    "rtl/minv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minv_tb",
    "files": [
      "tb/minv_gram_monitor.sv",
      "tb/minv_inv_monitor.sv",
      "tb/minv_csr_monitor.sv",
      "tb/minv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configs +seed=11",
      "+test=shortest +seed=12",
      "+test=malformed +seed=13",
      "+test=clamp +seed=14",
      "+test=fullscale +seed=15",
      "+test=dip +seed=16",
      "+test=reset_core +seed=21",
      "+test=reset_reg +seed=22",
      "+test=reset_min +seed=23",
      "+test=reset_pull +seed=24",
      "+test=reset_pull_write +seed=26"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "channel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}