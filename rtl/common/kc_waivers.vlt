`verilator_config

// The packages hold constants and tables for many units, and each unit uses only a few of them.
lint_off -rule UNUSEDPARAM -file "*/kc_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/kc_8b10b_pkg.sv"

// Copies b and c vote for their own refresh only, and the register output is taken from copy a.
lint_off -rule UNUSEDSIGNAL -file "*/kc_tmr_reg.sv" -match "*vote_b*"
lint_off -rule UNUSEDSIGNAL -file "*/kc_tmr_reg.sv" -match "*vote_c*"

// The EOF toggle of the transmitter starts from its configuration value and is never reset.
lint_off -rule PROCASSINIT -file "*/link/kc_link_tx.sv" -match "*eof_sent*"

// The framer buffers take the scrub address modulo their 512 words.
lint_off -rule UNUSEDSIGNAL -file "*/lane/kc_framer.sv" -match "*scrub_addr*"
