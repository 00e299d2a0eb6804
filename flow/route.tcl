source flow/common.tcl
# common.tcl sets the stages' thread count, and detailed routing has its own
set_thread_count $::env(ROUTE_THREADS)
read_stage_corners 9_grt
read_guides $flow/9_grt.guide
set reports $flow/reports

# detailed route on the seven-layer stack, M2 to M7, as set_routing_layers gives it to the router
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/10_route_antenna.rpt

# the wires are saved before the fill, so that a fault after three hours of routing costs no
# route (flow-7 lost its routed database when the fill stopped at DPL-0050)
write_stage 10_route_wires

source flow/fill.tcl
fill_and_connect

write_stage 10_route
