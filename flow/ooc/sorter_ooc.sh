#!/bin/sh
set -eu
unit=$1
out=$2
seed=${3:-1}
mkdir -p "$out"

common="rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv"
case $unit in
  kc_sorter) sources="$common rtl/lane/kc_sorter_pkg.sv rtl/lane/kc_sorter_ram.sv rtl/lane/kc_sorter_bucket_ram.sv"
    sources="$sources rtl/lane/kc_sorter_insert.sv rtl/lane/kc_sorter_readout.sv rtl/lane/kc_sorter_walk.sv"
    sources="$sources rtl/lane/kc_sorter_outq.sv rtl/lane/kc_sorter_free.sv rtl/lane/kc_sorter_scrub.sv rtl/lane/kc_sorter.sv" ;;
  kc_merge) sources="$common rtl/lane/kc_merge.sv" ;;
  *) echo "unknown unit $unit" >&2; exit 2 ;;
esac

# Synthesis keeps the triplicated copies as separate modules.
yosys -q -l "$out/$unit.synth.log" -p "
  read_slang --keep-hierarchy $sources --top $unit
  synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
  tee -q -o $out/$unit.stat.txt stat
"

# Placement and routing alone, with the core clock a third above its 80 MHz.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/$unit.json" --freq 107 --seed "$seed" \
  --report "$out/$unit.report.json" --log "$out/$unit.pnr.log" --quiet

# The first frequency line is the placer's estimate, the last one is after routing.
grep "Max frequency for clock" "$out/$unit.pnr.log" | tail -1
grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "$out/$unit.pnr.log"
