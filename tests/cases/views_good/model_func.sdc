create_clock -name clk -period 952 [get_ports clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
