{
  "top": "auklet_wdec_l2",
  "files": [
    "rtl/auklet_wdec_l2.v",
    "rtl/wdec_west_in.v",
    "rtl/wdec_dispatch.v",
    "rtl/wdec_bus_station.v",
    "rtl/wdec_config.v",
    "rtl/wdec_status.v",
    "rtl/wdec_bist_seq.v",
    "rtl/wdec_reset.v",
    "rtl/wdec_sync.v",
    "rtl/wdec_partition_l2.v",
    "rtl/wdec_part_input.v",
    "rtl/wdec_header.v",
    "rtl/wdec_word_router.v",
    "rtl/wdec_table_builder.v",
    "rtl/wdec_lane.v",
    "rtl/wdec_context.v",
    "rtl/wdec_packer.v",
    "rtl/wdec_part_bist.v",
    "rtl/wdec_sram.v",
    "rtl/wdec_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "auklet_wdec_l2_tb",
    "files": [
      "tb/auklet_wdec_l2_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases_l2"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=short",
      "+test=errors",
      "+test=reset",
      "+test=stalls +seed=1",
      "+test=bist_fault +fault=sa0 +fault_macro=0.0.a +fault_word=0 +fault_bit=0",
      "+test=bist_fault +fault=sa1 +fault_macro=7.1.b +fault_word=255 +fault_bit=31",
      "+test=bist_fault +fault=rise +fault_macro=3.1.b +fault_word=128 +fault_bit=17",
      "+test=bist_fault +fault=couple +fault_macro=5.0.a +fault_word=12 +fault_aggressor=77 +fault_bit=5",
      "+test=bist_fault +fault=fall +fault_macro=all +fault_word=9 +fault_bit=30"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wdec_model.py",
  "macros": [
    "fakeram7_256x32",
    "wdec_partition_l2"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/auklet_wdec_l2.settings.tcl",
    "sdc": [
      "constraints/auklet_wdec_l2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
