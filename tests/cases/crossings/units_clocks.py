ctx.addClock("clk_write", 120)
ctx.addClock("clk_read", 90)
ctx.addClock("clk_control", 50)
