{
  "top": "tile",
  "files": [
    "rtl/tile_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster.sv",
    "rtl/control_registers.sv",
    "rtl/core_access.sv",
    "rtl/instruction_bank.sv",
    "rtl/load_port.sv",
    "rtl/network.sv",
    "rtl/operand_select.sv",
    "rtl/processor.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/schedule_fetch.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/stack_port_address.sv",
    "rtl/tile.sv",
    "rtl/value_stack.sv"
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
      "model/ICGx1_ASAP7_75t_R.sv",
      "model/tile_model.sv",
      "tb/tile_bench_pkg.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=wrap",
      "+test=runstop",
      "+test=axireset",
      "+test=corereset",
      "+test=phase",
      "+test=window",
      "+test=stacks",
      "+test=stackcells",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tile_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "model/fakeram_256x128.sv"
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
