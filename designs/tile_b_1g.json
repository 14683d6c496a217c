{
  "top": "tile",
  "files": [
    "build/rev_b/rtl/tile_pkg.sv",
    "build/rev_b/rtl/axi_slave.sv",
    "build/rev_b/rtl/clock_divider.sv",
    "build/rev_b/rtl/clock_gate.sv",
    "build/rev_b/rtl/cluster.sv",
    "build/rev_b/rtl/control_registers.sv",
    "build/rev_b/rtl/core_access.sv",
    "build/rev_b/rtl/instruction_bank.sv",
    "build/rev_b/rtl/load_port.sv",
    "build/rev_b/rtl/network.sv",
    "build/rev_b/rtl/operand_select.sv",
    "build/rev_b/rtl/processor.sv",
    "build/rev_b/rtl/reset_control.sv",
    "build/rev_b/rtl/reset_sync.sv",
    "build/rev_b/rtl/schedule_fetch.sv",
    "build/rev_b/rtl/sequencer.sv",
    "build/rev_b/rtl/sram_256x128.sv",
    "build/rev_b/rtl/stack_port_address.sv",
    "build/rev_b/rtl/tile.sv",
    "build/rev_b/rtl/value_stack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tile_tb",
    "files": [
      "build/rev_b/model/ICGx1_ASAP7_75t_R.sv",
      "build/rev_b/model/tile_model.sv",
      "build/rev_b/tb/tile_bench_pkg.sv",
      "build/rev_b/tb/tile_tb.sv"
    ],
    "inc": [
      "build/rev_b/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load+phase",
      "+test=stop_review+wrap",
      "+test=runstop",
      "+test=axireset+random +seed=1",
      "+test=stop_meet+corereset",
      "+test=stop_window+window",
      "+test=stacks",
      "+test=stackcells",
      "+test=random +seed=2",
      "+test=stop_phase+stop_flag",
      "+test=stop_stacks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev_b/model/tile_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "build/rev_b/model/fakeram_256x128.sv"
      ]
    },
    {
      "name": "cluster"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/tile_1g.func.sdc"
    ]
  },
  "goal": {
    "figure": "lut_evals_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
