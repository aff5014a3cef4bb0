{
  "top": "tss",
  "files": [
    "build/eco1/src/rtl/tss_pkg.sv",
    "build/eco1/src/rtl/tss_sync.sv",
    "build/eco1/src/rtl/tss_reset_sync.sv",
    "build/eco1/src/rtl/tss_clock_gate.sv",
    "build/eco1/src/rtl/tss_sram_64x256.sv",
    "build/eco1/src/rtl/tss_sram_256x64.sv",
    "build/eco1/src/rtl/tss_sram_256x32.sv",
    "build/eco1/src/rtl/tss_cmd_decoder.sv",
    "build/eco1/src/rtl/tss_hazard_table.sv",
    "build/eco1/src/rtl/tss_residency.sv",
    "build/eco1/src/rtl/tss_addr_gen.sv",
    "build/eco1/src/rtl/tss_prefetch_queue.sv",
    "build/eco1/src/rtl/tss_scheduler.sv",
    "build/eco1/src/rtl/tss_spill_packer.sv",
    "build/eco1/src/rtl/tss_fill_packer.sv",
    "build/eco1/src/rtl/tss_axi_master.sv",
    "build/eco1/src/rtl/tss_mbist.sv",
    "build/eco1/src/rtl/tss_tap.sv",
    "build/eco1/src/rtl/tss.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tss_tb",
    "files": ["build/eco1/src/tb/tss_fault_pkg.sv", "build/eco1/src/tb/models/fakeram7_64x256.sv", "build/eco1/src/tb/models/fakeram_256x64.sv",
              "build/eco1/src/tb/models/fakeram7_256x32.sv", "build/eco1/src/tb/tss_ref_model.sv", "build/eco1/src/tb/tss_tb.sv"],
    "inc": ["build/eco1/src/tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=hazards", "+test=hazards +seed=7", "+test=config",
                 "+test=errors", "+test=limits", "+test=resets", "+test=resets +seed=3", "+test=bist",
                 "+test=mapping", "+test=table"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/tss_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tss_func.sdc"]},
  "goal": {"figure": "bench_spill_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
