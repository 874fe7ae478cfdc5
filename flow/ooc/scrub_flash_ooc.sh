#!/bin/sh
set -eu
out=$1
seed=${2:-1}
mkdir -p "$out"

common="rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/scrub/kc_scrub_pkg.sv"
flash="rtl/flash/kc_flash_master.sv rtl/flash/kc_flash_check.sv rtl/flash/kc_boot_control.sv rtl/flash/kc_flash_boot.sv"

# LUT equivalents count a carry cell and a 16x4 LUT RAM as two LUTs.
count() {
  awk -v name="$1" -v form="$2" '
    /Count including submodules/ { lut = carry = ram = ff = ebr = 0 }
    $2 == "LUT4"            { lut = $1 }
    $2 == "CCU2C"           { carry = $1 }
    $2 == "TRELLIS_DPR16X4" { ram = $1 }
    $2 == "TRELLIS_FF"      { ff = $1 }
    $2 == "DP16KD"          { ebr = $1 }
    END { printf "%-16s %-10s %6d %6d %6d %6d %4d\n", name, form, lut, carry, lut + 2 * carry + 2 * ram, ff, ebr }' "$3"
}

# Each block is synthesized flattened, as for placement, and with its hierarchy kept, as in the
# image netlist, where constants do not cross into submodules. Only the flattened netlist is
# placed, with its clock a third above its own: core 107 MHz, osc 33.3 MHz.
block() {
  name=$1; top=$2; freq=$3; options=$4; shift 4
  yosys -q -l "$out/$name.synth.log" -p "
    read_slang --keep-hierarchy $common $* $options --top $top
    synth_ecp5 -nowidelut -top $top -json $out/$name.json
    tee -q -o $out/$name.stat.txt stat
  "
  yosys -q -l "$out/$name.kept.log" -p "
    read_slang --keep-hierarchy $common $* $options --top $top
    synth_ecp5 -nowidelut -noflatten -top $top
    tee -q -o $out/$name.kept.txt stat
  "
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$name.json" --freq "$freq" --seed "$seed" --timing-allow-fail \
    --report "$out/$name.report.json" --log "$out/$name.pnr.log" --quiet
  count "$name" flattened "$out/$name.stat.txt" >>"$out/sizes.txt"
  count "$name" kept "$out/$name.kept.txt" >>"$out/sizes.txt"
  printf "%-16s %s\n" "$name" "$(grep 'Max frequency for clock' "$out/$name.pnr.log" | tail -1 | sed 's/.*Max frequency for clock *//')" \
    >>"$out/clocks.txt"
}

rm -f "$out/sizes.txt" "$out/clocks.txt"
block kc_ecc_log kc_ecc_log 107 "" rtl/scrub/kc_ecc_log.sv
block kc_ecc_collect kc_ecc_collect 107 "-G EVENTS=19" rtl/scrub/kc_ecc_collect.sv
block kc_scrub_sched kc_scrub_sched 107 "-G MISSES=5" rtl/scrub/kc_scrub_sched.sv
block kc_flash_boot kc_flash_boot 33.3 "" $flash

printf "%-16s %-10s %6s %6s %6s %6s %4s\n" block synthesis LUT4 CCU2C LUTs FF EBR
cat "$out/sizes.txt"
cat "$out/clocks.txt"

# The flash and boot block runs on osc, the others on the core clock.
status=0
while read -r name rest; do
  case $name in kc_flash_boot) target=33.3 ;; *) target=107 ;; esac
  reached=$(echo "$rest" | sed -E 's/^.*: *([0-9.]+) MHz.*$/\1/')
  if ! awk -v r="$reached" -v t="$target" 'BEGIN { exit !(r + 0 >= t + 0) }'; then
    echo "$name: $reached MHz below its $target MHz target"; status=1
  fi
done <"$out/clocks.txt"
exit $status
