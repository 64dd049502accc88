{
  "top": "volute_rtx",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/mem/mem_program.sv",
    "rtl/mem/mem_column.sv",
    "rtl/lane/lane_alloc.sv",
    "rtl/lane/lane_columns.sv",
    "rtl/lane/lane_drain.sv",
    "rtl/lane/lane_format.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/lane_program.sv",
    "rtl/lane/lane_stack.sv",
    "rtl/lane/lane_varint.sv",
    "rtl/lane/lane_window.sv",
    "rtl/lane/lane_write.sv",
    "rtl/lane/volute_lane.sv",
    "rtl/mem/mem_staging.sv",
    "rtl/mem/mem_descriptor.sv",
    "rtl/mem/mem_schema.sv",
    "rtl/top/rtx_apb.sv",
    "rtl/top/rtx_clamp.sv",
    "rtl/top/rtx_ingest.sv",
    "rtl/top/rtx_ingest_header.sv",
    "rtl/top/rtx_ingest_queue.sv",
    "rtl/top/rtx_ingest_schema.sv",
    "rtl/top/rtx_link_buffer.sv",
    "rtl/top/rtx_merge.sv",
    "rtl/top/rtx_outbuf.sv",
    "rtl/top/rtx_power.sv",
    "rtl/top/rtx_varint.sv",
    "rtl/top/volute_rtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "volute_rtx_tb",
    "files": [
      "tb/volute_rtx_tb_pkg.sv",
      "tb/volute_rtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed,nullable",
      "+test=strings,short,straddle",
      "+test=errors,power",
      "+test=descriptors,reset_apb",
      "+test=reset_core,reset_min,stress +seed=1",
      "+test=status_counts",
      "+test=reset_read_race",
      "+test=string_rate",
      "+test=write_capacity",
      "+test=copy_fairness",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+34"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "volute_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/volute_rtx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fields_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
