{
  "top": "tile",
  "files": [
    "build/rev_d/rtl/tile_pkg.sv",
    "build/rev_d/rtl/axi_slave.sv",
    "build/rev_d/rtl/clock_divider.sv",
    "build/rev_d/rtl/clock_gate.sv",
    "build/rev_d/rtl/cluster.sv",
    "build/rev_d/rtl/control_registers.sv",
    "build/rev_d/rtl/core_access.sv",
    "build/rev_d/rtl/instruction_bank.sv",
    "build/rev_d/rtl/load_port.sv",
    "build/rev_d/rtl/network.sv",
    "build/rev_d/rtl/operand_select.sv",
    "build/rev_d/rtl/processor.sv",
    "build/rev_d/rtl/reset_control.sv",
    "build/rev_d/rtl/reset_sync.sv",
    "build/rev_d/rtl/schedule_fetch.sv",
    "build/rev_d/rtl/sequencer.sv",
    "build/rev_d/rtl/sram_256x128.sv",
    "build/rev_d/rtl/stack_port_address.sv",
    "build/rev_d/rtl/tile.sv",
    "build/rev_d/rtl/value_stack.sv"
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
      "build/rev_d/model/ICGx1_ASAP7_75t_R.sv",
      "build/rev_d/model/tile_model.sv",
      "build/rev_d/tb/tile_bench_pkg.sv",
      "build/rev_d/tb/tile_tb.sv"
    ],
    "inc": [
      "build/rev_d/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load+phase+advance_fields+reset_pulse_train",
      "+test=stop_review+wrap+advance_cycle",
      "+test=runstop+advance_last",
      "+test=axireset+random+advance_reset+reset_sweep_axi +seed=1",
      "+test=stop_meet+corereset+advance_meet+reset_sweep",
      "+test=stop_window+window+advance_set",
      "+test=stacks+advance_early",
      "+test=stackcells",
      "+test=random+advance_clear+reset_sweep_advance+advance_short_reset +seed=2",
      "+test=stop_phase+stop_flag",
      "+test=stop_stacks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev_d/model/tile_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "build/rev_d/model/fakeram_256x128.sv"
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
