{
  "top": "lsg_tile",
  "files": [
    "rtl/common/lsg_pkg.sv",
    "rtl/common/lsg_sync.sv",
    "rtl/common/lsg_reset_sync.sv",
    "rtl/common/lsg_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsg_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/lsg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arm_race",
      "+test=replay",
      "+test=backpressure",
      "+test=region_table +sram_fault_macro=fakeram_256x64 +sram_fault_path=u_region_table +sram_fault_addr=92 +sram_fault_bit=54 +sram_fault_value=0",
      "+test=directory",
      "+test=directory_rate",
      "+test=bist +sram_fault_macro=fakeram_256x64 +sram_fault_path=u_region_table +sram_fault_addr=200 +sram_fault_bit=45 +sram_fault_value=0 +fault_macros=03",
      "+test=bist_fault +sram_fault_macro=fakeram7_256x34 +sram_fault_path=u_directory +sram_fault_addr=37 +sram_fault_bit=21 +sram_fault_value=1 +fault_macros=3c",
      "+test=resets +seed=3",
      "+test=registers",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/lsg_reference.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsg_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_guard_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
