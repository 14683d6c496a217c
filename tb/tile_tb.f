rtl/tile_pkg.sv
rtl/axi_slave.sv
rtl/clock_divider.sv
rtl/clock_gate.sv
rtl/cluster.sv
rtl/control_registers.sv
rtl/core_access.sv
rtl/instruction_bank.sv
rtl/load_port.sv
rtl/network.sv
rtl/operand_select.sv
rtl/processor.sv
rtl/reset_control.sv
rtl/reset_sync.sv
rtl/schedule_fetch.sv
rtl/sequencer.sv
rtl/sram_256x128.sv
rtl/stack_port_address.sv
rtl/tile.sv
rtl/value_stack.sv
model/fakeram_256x128.sv
model/ICGx1_ASAP7_75t_R.sv
model/tile_model.sv
tb/tile_bench_pkg.sv
+incdir+tb
tb/tile_tb.sv
