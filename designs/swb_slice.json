{
  "top": "swb_slice",
  "files": [
    "rtl/lib/swb_clock_gate.v",
    "rtl/lib/swb_regfile_64x64.v",
    "rtl/slice/swb_combine_allocate.v",
    "rtl/slice/swb_combine_data.v",
    "rtl/slice/swb_combine_search.v",
    "rtl/slice/swb_drain.v",
    "rtl/slice/swb_gather_wait.v",
    "rtl/slice/swb_lane_input.v",
    "rtl/slice/swb_slice.v",
    "rtl/slice/swb_slice_clock.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swb_tb",
    "files": [
      "rtl/lib/swb_ram_128x64.v",
      "rtl/lib/swb_reset_sync.v",
      "rtl/lib/swb_sync2.v",
      "rtl/ahb/swb_ahb_slave.v",
      "rtl/ahb/swb_cmd_core.v",
      "rtl/ahb/swb_reset_control.v",
      "rtl/top/addr_gen.v",
      "rtl/top/desc_table.v",
      "rtl/top/element_queue.v",
      "rtl/top/extent_check.v",
      "rtl/top/gather_unit.v",
      "rtl/top/input_queue.v",
      "rtl/top/llc_ingress.v",
      "rtl/top/status_counters.v",
      "rtl/top/swb_top.v",
      "rtl/top/transport.v",
      "rtl/top/unit_clock_gate.v",
      "rtl/top/xbar.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/ICGx4_ASAP7_75t_R.v",
      "tb/models/fakeram7_128x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/swb_ref_model.sv",
      "tb/swb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.slices[0].u_slice",
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=contiguous",
      "+test=gather",
      "+test=combine",
      "+test=ahb",
      "+test=backpressure",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_ahb +hclk_ns=2.2311",
      "+test=random +seed=1",
      "+test=random +seed=2 +hclk_ns=2.2113"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/swb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/swb_slice.func.sdc",
      "constraints/swb_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
