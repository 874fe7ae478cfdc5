#!/bin/sh
set -eu
out=$1
fifo_source=${2:-rtl/common/kc_async_fifo.sv}
seed=${3:-1}
mkdir -p "$out"

# The FIFO of a transmit link with a one-LUT producer and consumer on its handshakes, as the
# framer and the merge have, so the loops through ready and valid are timed.
cat > "$out/fifo_ooc_top.sv" <<'SV'
module fifo_ooc_top (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic wr_rst_in,
  input  logic rd_rst_in,
  input  logic wr_flush_in,
  input  logic rd_flush_in,
  input  logic wr_go_in,
  input  logic rd_go_in,
  output logic wr_flush_ack,
  output logic rd_flush_ack,
  output logic wr_overflow,
  output logic rd_check
);
  logic       wr_rst, wr_flush, wr_go, rd_rst, rd_flush, rd_go;
  logic       wr_ready, rd_valid, rd_ready;
  logic [8:0] wr_data, rd_data;

  always_ff @(posedge wr_clk) {wr_rst, wr_flush, wr_go} <= {wr_rst_in, wr_flush_in, wr_go_in};
  always_ff @(posedge rd_clk) {rd_rst, rd_flush, rd_go} <= {rd_rst_in, rd_flush_in, rd_go_in};

  always_ff @(posedge wr_clk) begin
    if (wr_rst)                  wr_data <= '0;
    else if (wr_go && wr_ready)  wr_data <= wr_data + 1'b1;
  end

  assign rd_ready = rd_go && rd_valid;

  always_ff @(posedge rd_clk) begin
    if (rd_rst)        rd_check <= 1'b0;
    else if (rd_ready) rd_check <= rd_check ^ (^rd_data);
  end

  kc_async_fifo #(.W(9), .DEPTH_LOG2(4)) fifo (
    .wr_clk, .wr_rst, .wr_flush, .wr_flush_ack, .wr_valid(wr_go), .wr_ready, .wr_data,
    .rd_clk, .rd_rst, .rd_flush, .rd_flush_ack, .rd_valid, .rd_ready, .rd_data, .wr_overflow
  );
endmodule
SV

# Three neighbouring stripes of four logic rows, one per copy set, as the image flow places
# the triplicated copies. They are the lowest logic rows, where the placer gathers a block out
# of context.
cat > "$out/fifo_ooc_stripes.py" <<'PY'
import re

logic_rows = set()
width = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        logic_rows.add(location.y)
rows = sorted(logic_rows)
for index, name in enumerate("abc"):
    first = rows[4 * index]
    last = rows[4 * index + 3]
    ctx.createRectangularRegion("stripe_" + name, 0, first, width - 1, last)

pattern = re.compile(r"\.copy_([abc])\.")
region_of = {}
for cell_name, cell in ctx.cells:
    match = pattern.search(cell_name)
    if match:
        region_of[cell_name] = "stripe_" + match.group(1)
        ctx.constrainCellToRegion(cell_name, region_of[cell_name])

# A flip-flop and the LUT on its data input are packed together, so they share a stripe.
for cell_name, cell in list(ctx.cells):
    if cell_name not in region_of or cell.type != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        if port_name == "DI" and port.net is not None and port.net.driver.cell is not None:
            driver = port.net.driver.cell
            if driver.type == "TRELLIS_COMB" and driver.name not in region_of:
                ctx.constrainCellToRegion(driver.name, region_of[cell_name])
print("stripes: %d copy cells constrained" % len(region_of))
PY

yosys -q -l "$out/fifo.synth.log" -p "
  read_slang --keep-hierarchy rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/common/kc_sync.sv rtl/common/kc_gray_copy.sv $fifo_source $out/fifo_ooc_top.sv --top fifo_ooc_top
  synth_ecp5 -nowidelut -top fifo_ooc_top -json $out/fifo.json
  tee -q -o $out/fifo.stat.txt stat
"

# Both clocks a third above the link clock's 120 MHz.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/fifo.json" --freq 160 --seed "$seed" --pre-place "$out/fifo_ooc_stripes.py" \
  --report "$out/fifo.report.json" --log "$out/fifo.pnr.log" --quiet --timing-allow-fail \
  >"$out/fifo.pnr.out"

grep "stripes:" "$out/fifo.pnr.out" || { echo "fifo_ooc: the stripe script did not run" >&2; exit 1; }
grep "Max frequency for clock" "$out/fifo.pnr.log" | tail -2
python3 - "$out/fifo.report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for path in report["critical_paths"]:
    steps = path["path"]
    logic = [step for step in steps if step["type"] == "logic"]
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    total = sum(step["delay"] for step in steps)
    print("%s -> %s: %.2f ns, %d logic levels, %.2f ns routing" % (
        path["from"], path["to"], total, len(logic), routing))
    for step in steps:
        print("  %-9s %5.2f ns  %s (%d,%d)" % (step["type"], step["delay"], step["to"]["cell"],
                                            step["to"]["loc"][0], step["to"]["loc"][1]))
PY
