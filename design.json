{
  "top": "fpa",
  "files": [
    "rtl/fpa_pkg.sv",
    "rtl/fpa_sync.sv",
    "rtl/fpa_clock_gate.sv",
    "rtl/fpa_sram_128x64.sv",
    "rtl/fpa_sram_64x64.sv",
    "rtl/fpa_sram_32x46.sv",
    "rtl/fpa_token_table.sv",
    "rtl/fpa_req_pipe.sv",
    "rtl/fpa_retry_tracker.sv",
    "rtl/fpa_age_tracker.sv",
    "rtl/fpa_persist_engine.sv",
    "rtl/fpa_drain_seq.sv",
    "rtl/fpa_regs.sv",
    "rtl/fpa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fpa_tb",
    "files": ["tb/fpa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 80,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=review1", "+test=review2", "+test=review3", "+test=review4", "+test=review5", "+test=review9", "+test=core_reset", "+test=reg_reset", "+test=oldest", "+test=registers", "+test=stamp_wrap"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpa_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/fpa/setup.tcl", "sdc": ["constraints/fpa.func.sdc"]},
  "goal": {"figure": "bench_verdicts_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
