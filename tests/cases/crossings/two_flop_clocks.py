ctx.addClock("clk_source", 100)
ctx.addClock("clk_destination", 90)
