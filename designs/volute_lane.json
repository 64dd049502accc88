{
  "top": "volute_lane",
  "files": [
    "rtl/common/clock_gate.sv",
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
    "rtl/lane/volute_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "volute_rtx_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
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
      "rtl/top/volute_rtx.sv",
      "tb/volute_rtx_tb_pkg.sv",
      "tb/volute_rtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "model": "model/lane.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/volute_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
