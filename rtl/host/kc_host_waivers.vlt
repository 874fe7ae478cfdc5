`verilator_config

// Only the core register path acts on the answer pulse of a poll.
lint_off -rule PINCONNECTEMPTY -file "*/host/kc_host.sv" -match "*taken*"
lint_off -rule PINCONNECTEMPTY -file "*/host/kc_host_core.sv" -match "*taken*"
