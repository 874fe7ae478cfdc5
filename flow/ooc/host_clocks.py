# Each clock of the host port a third above its own frequency.
ctx.addClock("osc_clk", 33.3)
ctx.addClock("core_clk", 107)
ctx.addClock("lrx_clk", 160)
ctx.addClock("ltx_clk", 160)
