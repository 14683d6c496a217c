{
  "top": "cluster",
  "files": [
    "rtl/tile_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/instruction_bank.sv",
    "rtl/load_port.sv",
    "rtl/stack_port_address.sv",
    "rtl/value_stack.sv",
    "rtl/operand_select.sv",
    "rtl/processor.sv",
    "rtl/cluster.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "rtl/axi_slave.sv",
      "rtl/clock_divider.sv",
      "rtl/control_registers.sv",
      "rtl/core_access.sv",
      "rtl/network.sv",
      "rtl/reset_control.sv",
      "rtl/reset_sync.sv",
      "rtl/schedule_fetch.sv",
      "rtl/sequencer.sv",
      "rtl/tile.sv",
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
    "instance": "dut.u_cluster_0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster.mk",
    "sdc": [
      "constraints/cluster_1g.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
