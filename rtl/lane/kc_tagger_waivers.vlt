`verilator_config

// The readout stream carries the isolated flag cleared, and the tagger sets it.
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'in_rec'[0]*"

// Pipeline stages carry the whole stage record, and the later stages use part of it.
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'write_4'*"
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'probe_3'*"
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'probe_4'*"
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger_pkg.sv" -match "*'product'*"

// The end flag is taken from the vote over its five stored copies, not from the decoder.
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger_ring.sv" -match "*'corrected'*"

// Single errors of the two rings reach the ECC events from the rings themselves, and the
// deepest RAM takes eleven bits of the scrub address.
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'fifo_sbe'*"
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'probe_sbe'*"
lint_off -rule UNUSEDSIGNAL -file "*/kc_tagger.sv" -match "*'scrub_addr'[11]*"
