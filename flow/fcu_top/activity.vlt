// Activity trace settings
`verilator_config

// Trace the netlists' nets, not the cells' inner wires
tracing_off -file "*cells.v"
tracing_off -file "*activity_cells.sv"

// Keep the block a module of its own, whose nets then lie under the replay's dut
no_inline -module "fcu_top"
