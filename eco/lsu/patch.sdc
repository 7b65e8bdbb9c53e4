create_clock -name clk -period 1.25 [get_ports clk]
