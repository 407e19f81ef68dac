{
  "top": "quarto_ace",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/capture_ram.v",
    "rtl/capture_ram_wide.v",
    "rtl/bank_ram.v",
    "rtl/capture.v",
    "rtl/basis_gen.v",
    "rtl/crossbar.v",
    "rtl/mac_lane.v",
    "rtl/solver_fma.v",
    "rtl/solver_round.v",
    "rtl/solver_rsqrt.v",
    "rtl/solver_words.v",
    "rtl/solver_fetch.v",
    "rtl/solver_sequencer.v",
    "rtl/solver_coef_port.v",
    "rtl/solver.v",
    "rtl/job_arbiter.v",
    "rtl/reg_port.v",
    "rtl/reg_bridge.v",
    "rtl/reg_file.v",
    "rtl/quarto_ace.v"
  ],
  "inc": [],
  "defines": [
    "QUARTO_ACE_CAPTURE_WORD=128"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quarto_ace_tb",
    "files": [
      "tb/quarto_ace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single +seed=2",
      "+test=pivot +seed=3",
      "+test=numeric +seed=9",
      "+test=abort +seed=4",
      "+test=race +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_reg +seed=7",
      "+test=reset_cross +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=abandon +seed=10",
      "+test=abandon_cases +seed=11",
      "+test=stages +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/quarto_ace_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "set_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
