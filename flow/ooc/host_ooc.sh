#!/bin/sh
set -eu
out=$1
seed=${2:-1}
mkdir -p "$out"

sources="rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv \
  rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/common/kc_sync.sv rtl/common/kc_pulse_sync.sv \
  rtl/common/kc_reset_chain.sv rtl/common/kc_reset_sync.sv rtl/host/kc_spi_slave.sv rtl/host/kc_host_poll.sv rtl/host/kc_host_copy.sv \
  rtl/host/kc_host_core.sv rtl/host/kc_host_counters.sv rtl/host/kc_host.sv"

# Keep the hierarchy so the three copies of each triplicated register stay apart.
yosys -q -l "$out/kc_host.synth.log" -p "
  read_slang --keep-hierarchy $sources --top kc_host
  synth_ecp5 -nowidelut -top kc_host -json $out/kc_host.json
  tee -q -o $out/kc_host.stat.txt stat -top kc_host
"

# osc 33.3 MHz, core 107 MHz, link clocks 160 MHz, set by the pre-pack script.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/kc_host.json" --pre-pack flow/ooc/host_clocks.py --seed "$seed" --timing-allow-fail \
  --report "$out/kc_host.report.json" --sdf "$out/kc_host.sdf" --log "$out/pnr.log" --quiet

# Hold from the routed delays, as for the image.
python3 flow/hold.py "$out/kc_host.sdf" --out "$out/hold.csv"

python3 flow/report.py "$out/kc_host.report.json" --ooc-clocks
