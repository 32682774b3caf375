{
  "top": "joigny_te_lite",
  "files": [
    "rtl/te_pkg.sv",
    "rtl/te_sync.sv",
    "rtl/te_clock_gate.sv",
    "rtl/te_clkgen.sv",
    "rtl/te_rstgen.sv",
    "rtl/te_ahb.sv",
    "rtl/te_regs.sv",
    "rtl/te_shadow.sv",
    "rtl/te_retire.sv",
    "rtl/te_lane_pc.sv",
    "rtl/te_comparator.sv",
    "rtl/te_filter.sv",
    "rtl/te_context.sv",
    "rtl/te_sync_sched.sv",
    "rtl/te_packetizer.sv",
    "rtl/te_byte_queue.sv",
    "rtl/te_packer.sv",
    "rtl/te_fifo_ram.sv",
    "rtl/te_fifo.sv",
    "rtl/te_atb.sv",
    "rtl/joigny_te.sv"
  ],
  "inc": [],
  "defines": {"TE_LITE": "1", "TE_ADDR_COMPARATORS": "4", "TE_FIFO_WORDS": "512"},
  "clocks": [
    {"port": "core_clk", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "atb_rst_n", "active": "low", "sync": true},
    {"port": "ahb_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "joigny_te_tb",
    "files": ["model/te_model_pkg.sv", "tb/models/fakeregfile_128x64.sv", "tb/te_tb_pkg.sv", "tb/joigny_te_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trickle",
      "+test=sync",
      "+test=overflow",
      "+test=errors",
      "+test=filter",
      "+test=resets",
      "+test=reset_lengths",
      "+test=align",
      "+test=shadow",
      "+test=random +seed=7",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/te_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/joigny_te_lite/setup.tcl", "sdc": ["constraints/joigny_te_lite.sdc"]},
  "goal": {"figure": "bench_retired_per_core_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
