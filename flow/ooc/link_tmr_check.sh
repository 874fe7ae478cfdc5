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

# The lock and divider synchronizers are three copies with one input each, which synthesis merges
# unless they are kept. The clock tree and the loss monitor are wired as in the top level and run
# through the synthesis commands of the image.
cat > "$out/sync_check_top.sv" <<'SV'
module sync_check_top (
  input  logic       xing_clk,
  input  logic       osc_clk,
  input  logic       osc_rst,
  input  logic [7:0] loss_limit,
  output logic       core_clk,
  output logic       lrx_clk,
  output logic [1:0] lrx_eclk,
  output logic       ltx_clk,
  output logic [1:0] ltx_eclk,
  output logic       left_ready,
  output logic       right_ready,
  output logic       clock_lost,
  output logic       loss_event,
  output logic       crossing_clock,
  output logic       left_locked,
  output logic       right_locked
);
  logic left_lock, right_lock;

  kc_clocks clocks (
    .xing_clk, .osc_clk, .osc_rst, .core_clk, .lrx_clk, .lrx_eclk, .ltx_clk, .ltx_eclk,
    .left_ready, .right_ready, .left_lock, .right_lock
  );

  kc_loss_monitor loss_monitor (
    .xing_clk, .osc_clk, .osc_rst, .left_lock, .right_lock, .loss_limit,
    .clock_lost, .loss_event, .crossing_clock, .left_locked, .right_locked
  );
endmodule
SV

yosys -q -l "$out/sync_check.log" -p "
  read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/common/kc_sync.sv rtl/common/kc_sync_copy.sv rtl/top/kc_eclk_start.sv rtl/top/kc_clocks.sv rtl/timing/kc_loss_monitor.sv $out/sync_check_top.sv --top sync_check_top
  synth_ecp5 -nowidelut -top sync_check_top -run :check
  select -assert-count 30 */w:*meta */w:*stable %u %ci1:+TRELLIS_FF[Q] */t:TRELLIS_FF %i
  select -assert-count 3 sync_check_top/t:kc_sync_copy*loss_monitor.g_sync*
  select -assert-count 3 sync_check_top/t:kc_sync_copy*left_start.g_lock*
  select -assert-count 3 sync_check_top/t:kc_sync_copy*right_start.g_lock*
  select -assert-count 18 kc_sync_copy*loss_monitor.g_sync*/t:TRELLIS_FF
  select -assert-count 12 kc_sync_copy*_start.g_lock*/t:TRELLIS_FF
"
echo "tmr check: 3 kept copies of the loss monitor's synchronizers and of each lock synchronizer, 30 flip-flops"
