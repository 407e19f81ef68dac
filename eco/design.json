{
  "top": "quarto_ace",
  "files": [
    "build/quarto_ace_eco/rtl/clock_gate.v",
    "build/quarto_ace_eco/rtl/sync_cell.v",
    "build/quarto_ace_eco/rtl/reset_sync.v",
    "build/quarto_ace_eco/rtl/capture_ram.v",
    "build/quarto_ace_eco/rtl/bank_ram.v",
    "build/quarto_ace_eco/rtl/capture.v",
    "build/quarto_ace_eco/rtl/basis_gen.v",
    "build/quarto_ace_eco/rtl/crossbar.v",
    "build/quarto_ace_eco/rtl/mac_lane.v",
    "build/quarto_ace_eco/rtl/solver_fma.v",
    "build/quarto_ace_eco/rtl/solver_round.v",
    "build/quarto_ace_eco/rtl/solver_rsqrt.v",
    "build/quarto_ace_eco/rtl/solver_words.v",
    "build/quarto_ace_eco/rtl/solver_fetch.v",
    "build/quarto_ace_eco/rtl/solver_sequencer.v",
    "build/quarto_ace_eco/rtl/solver_coef_port.v",
    "build/quarto_ace_eco/rtl/solver.v",
    "build/quarto_ace_eco/rtl/job_arbiter.v",
    "build/quarto_ace_eco/rtl/reg_port.v",
    "build/quarto_ace_eco/rtl/reg_bridge.v",
    "build/quarto_ace_eco/rtl/reg_file.v",
    "build/quarto_ace_eco/rtl/quarto_ace.v"
  ],
  "inc": [],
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
      "build/quarto_ace_eco/tb/quarto_ace_tb.sv"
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
      "+test=abandon_cases +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/quarto_ace_model.py",
  "macros": [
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
