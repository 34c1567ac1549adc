{
  "top": "bpa",
  "files": [
    "rtl/bpa_pkg.sv",
    "rtl/bpa_sync.sv",
    "rtl/bpa_clock_gate.sv",
    "rtl/bpa_bank_ram.sv",
    "rtl/bpa_bank.sv",
    "rtl/bpa_power.sv",
    "rtl/bpa_ingest.sv",
    "rtl/bpa_tracker.sv",
    "rtl/bpa_coef.sv",
    "rtl/bpa_lane.sv",
    "rtl/bpa_assembly_sched.sv",
    "rtl/bpa_top8.sv",
    "rtl/bpa_report.sv",
    "rtl/bpa_ring.sv",
    "rtl/bpa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bpa_tb",
    "files": ["tb/bpa_ref_pkg.sv", "tb/bpa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=slots", "+test=limits", "+test=framing", "+test=coefficient",
                 "+test=resets", "+test=ring", "+test=snapshot", "+test=hops"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bpa_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/bpa_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
