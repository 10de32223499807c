{
  "top": "nolina_vrs",
  "files": [
    "rtl/nolina_clock_gate.v",
    "rtl/nolina_lane_bus.v",
    "rtl/nolina_lane_slot.v",
    "rtl/nolina_lane_request.v",
    "rtl/nolina_lane_operand.v",
    "rtl/nolina_opbuf.v",
    "rtl/nolina_lane.v",
    "rtl/nolina_sync.v",
    "rtl/nolina_reset.v",
    "rtl/nolina_regport.v",
    "rtl/nolina_csr.v",
    "rtl/nolina_bist.v",
    "rtl/nolina_mask_ram.v",
    "rtl/nolina_source_set.v",
    "rtl/nolina_busy.v",
    "rtl/nolina_payload.v",
    "rtl/nolina_dispatch.v",
    "rtl/nolina_select.v",
    "rtl/nolina_mask.v",
    "rtl/nolina_issue.v",
    "rtl/nolina_vrs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/nolina_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_chain_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nolina_tb",
    "files": [
      "model/nolina_model_pkg.sv",
      "tb/nolina_tb_pkg.sv",
      "tb/nolina_tb_rules.sv",
      "tb/nolina_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=chain +seed=1",
      "+test=bypass +seed=2",
      "+test=full +seed=3",
      "+test=hazard +seed=4",
      "+test=late +seed=5",
      "+test=pairs +seed=6",
      "+test=reset +seed=7",
      "+test=regport +seed=8",
      "+test=bist +seed=9",
      "+test=workload +seed=10",
      "+test=random +seed=11",
      "+test=split +seed=12"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "nolina_lane"
  ],
  "flow": {
    "config": "flow/nolina_vrs.tcl",
    "sdc": [
      "constraints/nolina_vrs.sdc"
    ]
  }
}
