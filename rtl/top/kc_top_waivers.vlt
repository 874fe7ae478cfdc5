`verilator_config

// Primitive declarations of the synthesis library are read for their ports only.
lint_off -file "*/yosys/ecp5/cells_bb.v"

// Outputs of clock and I/O primitives that the image does not use are left open.
lint_off -rule PINCONNECTEMPTY -file "*/top/kc_clocks.sv"
lint_off -rule PINCONNECTEMPTY -file "*/top/kc_top.sv"

// Status of the timing units waits for the host registers, and is gathered into one sink.
lint_off -rule UNUSEDSIGNAL -file "*/top/kc_top.sv" -match "*unused*"

// These flops start from their configuration value, since no pin resets the image.
lint_off -rule PROCASSINIT -file "*/timing/kc_power_on.sv"
lint_off -rule PROCASSINIT -file "*/timing/kc_event_copy.sv"
lint_off -rule PROCASSINIT -file "*/timing/kc_loss_monitor.sv" -match "*divider*"
lint_off -rule PROCASSINIT -file "*/timing/kc_cmd_decoder.sv" -match "*_stb*"
lint_off -rule UNUSEDSIGNAL -file "*/lane/kc_lane.sv" -match "*unused*"

// The power-up flag samples the core reset request in the osc domain, where the request is made,
// and the reset synchronizer of the timing units takes it asynchronously.
lint_off -rule SYNCASYNCNET -file "*/common/kc_reset_sync.sv" -match "*core_reset__arst*"
