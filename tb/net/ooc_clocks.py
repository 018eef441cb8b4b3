# Out-of-context clocks of net_top, each a third above its own frequency
ctx.addClock("rx_clk", 166)
ctx.addClock("tx_clk", 166)
ctx.addClock("tx_clk_shifted", 166)
ctx.addClock("reg_clk", 66.7)
ctx.addClock("evt_clk", 120)
