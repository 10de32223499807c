{
  "top": "nolina_lane",
  "files": [
    "rtl/nolina_clock_gate.v",
    "rtl/nolina_lane_bus.v",
    "rtl/nolina_lane_slot.v",
    "rtl/nolina_lane_request.v",
    "rtl/nolina_lane_operand.v",
    "rtl/nolina_opbuf.v",
    "rtl/nolina_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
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
  "bench": {
    "top": "nolina_tb",
    "files": [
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
      "rtl/nolina_vrs.v",
      "model/nolina_model_pkg.sv",
      "tb/nolina_tb_pkg.sv",
      "tb/nolina_tb_rules.sv",
      "tb/nolina_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/nolina_lane.tcl",
    "sdc": [
      "constraints/nolina_lane.sdc"
    ]
  }
}
