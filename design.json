{
  "top": "l1i_top",
  "files": [
    "rtl/l1i_clock_gate.sv",
    "rtl/l1i_sram_data.sv",
    "rtl/l1i_sram_tag.sv",
    "rtl/l1i_fetch_port.sv",
    "rtl/l1i_lookup.sv",
    "rtl/l1i_data_array.sv",
    "rtl/l1i_op_buffer.sv",
    "rtl/l1i_miss_unit.sv",
    "rtl/l1i_fill_unit.sv",
    "rtl/l1i_inval_unit.sv",
    "rtl/l1i_partition.sv",
    "rtl/l1i_reset_sync.sv",
    "rtl/l1i_sram_filter.sv",
    "rtl/l1i_predecode.sv",
    "rtl/l1i_fill_bus.sv",
    "rtl/l1i_miss_arbiter.sv",
    "rtl/l1i_filter.sv",
    "rtl/l1i_upload_table.sv",
    "rtl/l1i_ctl_regs.sv",
    "rtl/l1i_l2_tags.sv",
    "rtl/l1i_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctl",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1i_tb",
    "files": [
      "tb/l1i_tb_pkg.sv",
      "tb/l1i_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=cases +seed=4",
      "+test=resets",
      "+test=crossing",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1i_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "l1i_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1i_top/config.mk",
    "sdc": [
      "constraints/l1i_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
