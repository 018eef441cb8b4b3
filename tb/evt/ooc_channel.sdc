# A channel back end or four of them out of context: tdc write side at 160 MHz, evt at 120 MHz
create_clock -period 6.250 -name clk_tdc [get_ports clk_tdc]
create_clock -period 8.333 -name clk_evt [get_ports clk_evt]
