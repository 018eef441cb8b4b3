# One shared lookup out of context: evt at 120 MHz
create_clock -period 8.333 -name clk [get_ports clk]
