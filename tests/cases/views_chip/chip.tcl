# a chip flop on the block's coef_valid, timed from the latest arrival for setup and the earliest for hold
suppress_msg 1212
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(MODEL)
read_liberty -min $::env(EARLY_MODEL)
read_verilog tests/cases/views_chip/chip.v
link_design chip
create_clock -name clk -period 952 [get_ports clk]
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]

# propagated, so that the block's arcs keep its own clock insertion delay
set_propagated_clock [all_clocks]

# the chip's own derates, and none on the block, whose models hold its own
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]

report_checks -path_delay max -through [get_pins u_block/coef_valid] -format full_clock -digits 1
report_checks -path_delay min -through [get_pins u_block/coef_valid] -format full_clock -digits 1
