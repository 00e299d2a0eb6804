create_clock -name clk -period 952 [get_ports clk]
