{
  "top": "tile",
  "files": [
    "build/rev_c/rtl/tile_pkg.sv",
    "build/rev_c/rtl/axi_slave.sv",
    "build/rev_c/rtl/clock_divider.sv",
    "build/rev_c/rtl/clock_gate.sv",
    "build/rev_c/rtl/cluster.sv",
    "build/rev_c/rtl/control_registers.sv",
    "build/rev_c/rtl/core_access.sv",
    "build/rev_c/rtl/instruction_bank.sv",
    "build/rev_c/rtl/load_port.sv",
    "build/rev_c/rtl/network.sv",
    "build/rev_c/rtl/operand_select.sv",
    "build/rev_c/rtl/processor.sv",
    "build/rev_c/rtl/reset_control.sv",
    "build/rev_c/rtl/reset_sync.sv",
    "build/rev_c/rtl/schedule_fetch.sv",
    "build/rev_c/rtl/sequencer.sv",
    "build/rev_c/rtl/sram_256x128.sv",
    "build/rev_c/rtl/stack_port_address.sv",
    "build/rev_c/rtl/tile.sv",
    "build/rev_c/rtl/value_stack.sv"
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
      "build/rev_c/model/ICGx1_ASAP7_75t_R.sv",
      "build/rev_c/model/tile_model.sv",
      "build/rev_c/tb/tile_bench_pkg.sv",
      "build/rev_c/tb/tile_tb.sv"
    ],
    "inc": [
      "build/rev_c/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load+phase+advance_fields",
      "+test=stop_review+wrap+advance_cycle",
      "+test=runstop+advance_last",
      "+test=axireset+random+advance_reset +seed=1",
      "+test=stop_meet+corereset+advance_meet",
      "+test=stop_window+window+advance_set",
      "+test=stacks+advance_early",
      "+test=stackcells",
      "+test=random+advance_clear +seed=2",
      "+test=stop_phase+stop_flag",
      "+test=stop_stacks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev_c/model/tile_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "build/rev_c/model/fakeram_256x128.sv"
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
