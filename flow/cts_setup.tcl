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
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_iterations $::env(CTS_SETUP_ITERATIONS)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_stage 8_cts_setup
