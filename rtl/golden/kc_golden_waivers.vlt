`verilator_config

// Outputs of clock and I/O primitives that the golden image does not use are left open.
lint_off -rule PINCONNECTEMPTY -file "*/golden/kc_golden_top.sv"

// Ports the golden image holds at a fixed level are gathered into one sink.
lint_off -rule UNUSEDSIGNAL -file "*/golden/kc_golden_top.sv" -match "*unused*"
lint_off -rule UNUSEDSIGNAL -file "*/golden/kc_golden_regs.sv" -match "*unused*"
