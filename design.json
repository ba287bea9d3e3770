{
  "top": "vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf.sv",
    "rtl/vrf_input.sv",
    "rtl/vrf_lane.sv",
    "rtl/vrf_accum.sv",
    "rtl/vrf_solver.sv",
    "rtl/vrf_recip.sv",
    "rtl/vrf_refit.sv",
    "rtl/vrf_output.sv",
    "rtl/vrf_regs.sv",
    "rtl/vrf_axi.sv",
    "rtl/vrf_sram_256x64.sv",
    "rtl/vrf_sram_256x128.sv",
    "rtl/vrf_sram_32x46.sv",
    "rtl/vrf_regfile_64x64.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vrf_tb",
    "files": ["tb/vrf_model_pkg.sv", "tb/vrf_stimulus_pkg.sv", "tb/vrf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_vertex +seed=2",
      "+test=stalls,last_alone +seed=3",
      "+test=hold_records +seed=4",
      "+test=reset_clk,reset_entry +seed=5",
      "+test=reset_axi,reset_table,reset_handshake +seed=6",
      "+test=framing +seed=7",
      "+test=registers +seed=8",
      "+test=random +seed=9",
      "+test=saturation +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vrf_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pass1_tracks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
