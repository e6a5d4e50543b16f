{
  "top": "idt_top",
  "files": [
    "rtl/idt_clock_gate.v",
    "rtl/idt_ram_256x64.v",
    "rtl/idt_hash.v",
    "rtl/idt_slice_stash.v",
    "rtl/idt_slice_match.v",
    "rtl/idt_slice_remap.v",
    "rtl/idt_slice.v",
    "rtl/idt_sync.v",
    "rtl/idt_reset_sync.v",
    "rtl/idt_reset_handshake.v",
    "rtl/idt_async_fifo.v",
    "rtl/idt_engine_lowest.v",
    "rtl/idt_engine_port.v",
    "rtl/idt_engine.v",
    "rtl/idt_ring_node.v",
    "rtl/idt_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idt_top_tb",
    "files": [
      "tb/idt_top_model.sv",
      "tb/idt_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/hash_vectors.hex",
      "tests/cases/fill_random_s1.hex",
      "tests/cases/fill_rid_ff80.hex",
      "tests/cases/fill_refill_pasid.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fill +ring_ns=5.0",
      "+test=refill +ring_ns=5.0",
      "+test=relocation",
      "+test=stash",
      "+test=parity",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+32",
      "+test=owed_results +ring_ns=5.0",
      "+test=status_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/idt_model.tcl",
  "macros": [
    "fakeram_256x64",
    "idt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/idt_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
