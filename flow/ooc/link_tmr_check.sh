#!/bin/sh
set -eu
out=$1
copy_source=${2:-rtl/common/kc_tmr_copy.sv}
mkdir -p "$out"

cat > "$out/tmr_check_top.sv" <<'SV'
module tmr_check_top (
  input  logic       clk,
  input  logic       rst,
  input  logic       en,
  input  logic [3:0] d,
  output logic [3:0] q
);
  kc_tmr_reg #(.W(4), .INIT(4'b1010)) held (.clk, .rst, .en, .d, .q);
endmodule
SV

# read_slang flattens during elaboration unless told to keep the hierarchy.
yosys -q -l "$out/tmr_check.log" -p "
  read_slang --keep-hierarchy $copy_source rtl/common/kc_tmr_reg.sv $out/tmr_check_top.sv --top tmr_check_top
  synth_ecp5 -nowidelut -top tmr_check_top -json $out/tmr_check.json
  tee -o $out/tmr_check_stat.txt stat
  select -assert-count 3 tmr_check_top/held.copy_a tmr_check_top/held.copy_b tmr_check_top/held.copy_c
  select -assert-count 4 kc_tmr_copy*held.copy_a/t:TRELLIS_FF
  select -assert-count 4 kc_tmr_copy*held.copy_b/t:TRELLIS_FF
  select -assert-count 4 kc_tmr_copy*held.copy_c/t:TRELLIS_FF
  select -assert-count 12 */t:TRELLIS_FF
"
echo "tmr check: 3 kept copies of 4 flip-flops each"

# The FIFO pointers cross as three Gray copies, which must not fold into one.
yosys -q -l "$out/fifo_check.log" -p "
  read_slang --keep-hierarchy rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/common/kc_sync.sv rtl/common/kc_gray_copy.sv rtl/common/kc_async_fifo.sv --top kc_async_fifo -G W=9
  synth_ecp5 -nowidelut -top kc_async_fifo
  select -assert-count 12 kc_async_fifo/t:kc_gray_copy*
  select -assert-count 42 kc_gray_copy*/t:TRELLIS_FF
  select -assert-count 18 kc_async_fifo/t:kc_tmr_copy*
"
echo "tmr check: 3 kept Gray copies of the pointer and of the flush phase on each side of the FIFO, 3 kept copies of its pointers, phases and flags"
