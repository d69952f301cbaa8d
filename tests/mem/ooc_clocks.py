# Out-of-context clock targets, a third above each clock
ctx.addClock("sdram_clk", 166)
ctx.addClock("core_clk", 83)
ctx.addClock("usb_clk", 80)
