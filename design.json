{
  "top": "tss",
  "files": [
    "rtl/tss_pkg.sv",
    "rtl/tss_sync.sv",
    "rtl/tss_reset_sync.sv",
    "rtl/tss_clock_gate.sv",
    "rtl/tss_sram_64x256.sv",
    "rtl/tss_sram_256x64.sv",
    "rtl/tss_sram_256x32.sv",
    "rtl/tss_cmd_decoder.sv",
    "rtl/tss_hazard_table.sv",
    "rtl/tss_residency.sv",
    "rtl/tss_addr_gen.sv",
    "rtl/tss_prefetch_queue.sv",
    "rtl/tss_scheduler.sv",
    "rtl/tss_spill_packer.sv",
    "rtl/tss_fill_packer.sv",
    "rtl/tss_axi_master.sv",
    "rtl/tss_mbist.sv",
    "rtl/tss_tap.sv",
    "rtl/tss.sv"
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
    "files": ["tb/tss_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv",
              "tb/models/fakeram7_256x32.sv", "tb/tss_ref_model.sv", "tb/tss_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=hazards", "+test=hazards +seed=7", "+test=config",
                 "+test=errors", "+test=limits", "+test=resets", "+test=resets +seed=3", "+test=bist",
                 "+test=mapping", "+test=table"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tss_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tss_func.sdc"]},
  "goal": {"figure": "bench_spill_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
