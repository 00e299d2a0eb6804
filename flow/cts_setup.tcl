source flow/common.tcl
read_stage 8_cts_tree
set ::clock_tree_built 1
read_flow_sdc
repair_dont_use
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# setup repair with the tree, at the slow corner alone: with both corners loaded a first pass
# had not finished in 45 minutes (flow-1), alone it took 21 minutes and brought TNS from -40.5
# to -2.3 ns on flow-3's tree

# restitching moves the chain ends, whose port nets then have no repair, and the tree stage
# adds long nets of its own, so the electrical pass comes first (setup WNS -272 to -182 ps)
# the clock gate copies of the tree stage hang on the scan_en net, which the functional mode holds
# at 0 and repair therefore skips: the case analysis is lifted for repair_design (flow-16 had
# 184 SE pins on one buffer, 3.3 ns of slew)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_iterations $::env(CTS_SETUP_ITERATIONS)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_stage 8_cts_setup
