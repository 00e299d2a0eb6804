# shift clocks
# in shift mode the chip bypasses its divider and drives both ports in phase from one 10 ns edge
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chip's branches to clk and clk_reg may arrive up to 20 ps apart, which block timing cannot see
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks clk_reg]
set_clock_uncertainty -setup 50 -from [get_clocks clk_reg] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks clk_reg]
set_clock_uncertainty -hold 28 -from [get_clocks clk_reg] -to [get_clocks clk]

# shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival clk_reg]

# scan ports
# the tester drives and samples the chains through the chip's pads, so each side gets a fifth of the shift period
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# west streams
# the neighbours keep their distances in shift mode, so the functional budgets stand
set west_in [get_ports {luma_valid luma_data* orig_valid orig_data* desc_valid desc_data*}]
set west_out [get_ports {luma_ready orig_ready desc_ready}]
set_input_delay {*}$core -max 400 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0 $west_out

# east streams
set east_out [get_ports {coef_valid coef_data* coef_info* rec_valid rec_data* dec_valid dec_data*}]
set east_in [get_ports {coef_ready rec_ready dec_ready}]
set_output_delay {*}$core -max 475 $east_out
set_output_delay {*}$core -min 0 $east_out
set_input_delay {*}$core -max 475 $east_in
set_input_delay {*}$core -min 0 $east_in

# register interface
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$registers -max 860 $axi_in
set_input_delay {*}$registers -min 0 $axi_in
set_output_delay {*}$registers -max 860 $axi_out
set_output_delay {*}$registers -min 0 $axi_out

# resets
# both enter two-flop synchronizers, so only their arrival within a core cycle is bounded
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
