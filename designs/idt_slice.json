{
  "top": "idt_slice",
  "files": [
    "rtl/idt_clock_gate.v",
    "rtl/idt_ram_256x64.v",
    "rtl/idt_hash.v",
    "rtl/idt_slice_stash.v",
    "rtl/idt_slice_match.v",
    "rtl/idt_slice_remap.v",
    "rtl/idt_slice.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idt_slice_tb",
    "files": [
      "tb/idt_slice_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/hash_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=update_ops",
      "+test=ordering",
      "+test=relocation",
      "+test=parity",
      "+test=slot_rule",
      "+test=reset",
      "+test=stash",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/idt_model.tcl",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/idt_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
