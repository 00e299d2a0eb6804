source flow/common.tcl
# routing after the repair has the detailed router's thread count
set_thread_count $::env(ROUTE_THREADS)
# the stage's input and its own name: 10_route and 11_eco for the ECO stage, 11_eco and 11_close
# for the closing ECO, which repeats it on the ECO stage's routed database with its own settings
set input $::env(ECO_INPUT)
set stage $::env(ECO_NAME)
read_stage_corners $input
set ::clock_tree_built 1
read_flow_sdc
repair_dont_use
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set reports $flow/reports
set block [ord::get_db_block]

# timing repair on the routed database: the last hold and setup misses are mended here with
# buffers and sizing, then only the nets that changed are routed again; the other wires stay

# with both repairs off the stage passes the routed database on unchanged
if {!$::env(ECO_REPAIR) || $::env(ECO_HOLD_ITERATIONS) == 0 && $::env(ECO_SETUP_ITERATIONS) == 0 && !$::env(ECO_REPAIR_DESIGN)
    && !$::env(ECO_BUFFER_PORTS) && !$::env(ECO_BUFFER_INPUTS)} {
  puts "eco: no repair asked for; the routed database goes on as it is"
  write_stage ${stage}_repaired
  exit
}

# the routed wires' own parasitics, extracted with the kit's rules, are what the repair works
# on: flow-10's routed database read -229.2 ps of setup that way, sign-off's own figure at SS,
# where the global-route estimate had read -185.9 ps. The kit has one rule set, so both corners
# read the same file, which eco_extract.tcl wrote in a session of its own
source flow/extract.tcl
read_routed_spef $input
report_stage ${stage}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_before_electrical.txt

# the fill goes, so that new cells find room; it comes back at the end
remove_fillers

# with ECO_REROUTE every net is routed again after the repair, so the guides come from a whole
# global route of the repaired netlist after its legalization, and the repair runs without the
# incremental global route, whose update stopped setup repair with GRT-0703 in its first
# iteration (eco-1, and eco-2 with pin swaps and gate clones left out). Otherwise a
# one-iteration global route of every net gives the router's guides for the nets that repair
# changes (the detailed wires stay as they are). No estimate follows it: on flow-10's routed
# database, estimate_parasitics -global_routing replaced the extracted figures (-229.2 ps setup,
# -116.5 ps hold) with -305.0 ps of hold and no setup miss at all
if {!$::env(ECO_REROUTE)} {
  global_route -congestion_iterations 1 -allow_congestion
}

# each signal net's pins, and each instance's master and place, before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [list $nets $insts]
}
lassign [snapshot $block] nets_before insts_before

# a net that the repair changes loses its extracted parasitics and is estimated from its
# placement, with signal wires on M2 as before routing; every other net keeps its extraction.
# Repair on global-route parasitics reroutes each changed net at once: on flow-6's routed
# database 100 iterations of hold repair had not ended after 6 minutes
est::set_parasitics_src placement
if {!$::env(ECO_REROUTE)} {
  global_route -start_incremental
}
# repair skips a constant net, and scan_en is held at 0 in the functional mode: the tree stage's
# clock gate copies all hang on one scan_en net (flow-16: 184 pins on one BUFx12, 3.3 ns of slew at
# their SE pins), so the case analysis is lifted while repair_design runs, as in the repair stage
# sign-off wants a buffer between each switching port and the logic, and the stages before the
# route place none: flow-16's sign-off found 181 outputs (coef_data and others) driven straight
# from registers or gates. Each output gets one here, beside its port, and is routed with the rest
if {$::env(ECO_BUFFER_PORTS)} {
  buffer_ports -outputs -buffer_cell $::env(ECO_PORT_BUFFER)
}
# inputs that reach logic with no buffer between get one beside the port, which takes all the
# port's loads (flow-21's sign-off: rst_n, reg_rst_n and s_axi_araddr[11:0]); the ports of
# ECO_INPUTS_UNBUFFERED are left as they are
proc unbuffered_inputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $::env(ECO_INPUTS_UNBUFFERED)} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
if {$::env(ECO_BUFFER_INPUTS)} {
  set count 0
  foreach bterm [unbuffered_inputs $block] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cleaned [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [[$bterm getNet] getName] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name input_${cleaned}_eco -net_name input_${cleaned}_eco_net
    incr count
  }
  puts "eco: $count input ports buffered"
}
# ECO_REPAIR_SCAN_EN = 0 keeps the case analysis, so that repair_design leaves the scan_en tree:
# the route of the changed nets alone stopped on scan enable pins of unchanged registers beside
# the repair's new buffers (eco-8, eco-11)
if {$::env(ECO_REPAIR_DESIGN)} {
  if {$::env(ECO_REPAIR_SCAN_EN)} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
  if {$::env(ECO_REPAIR_SCAN_EN)} {
    set_case_analysis 0 [get_ports scan_en]
  }
}
# setup first, then hold, which keeps the setup slack that it finds
if {$::env(ECO_SETUP_ITERATIONS) > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
    -max_iterations $::env(ECO_SETUP_ITERATIONS)
}
# hold in rounds, as in the tree stage, since one call can stop with endpoints left
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  if {[worst_slack -min] >= $::env(ECO_HOLD_MARGIN_PS) - 0.5} break
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) \
    -max_iterations $::env(ECO_HOLD_ITERATIONS)
}
report_stage ${stage}_repaired
if {$::env(ECO_STOP_BEFORE_ROUTE)} {
  puts "eco: stopped before legalization and routing, as ECO_STOP_BEFORE_ROUTE asks"
  exit
}
# only new and resized cells are legalized: every other cell is locked where the route left it,
# so that its wires stay valid, and placed again afterwards
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $insts_before $name]} continue
  if {[dict get $insts_before $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for the legalization"
# new and resized cells may keep ECO_NEW_CELL_PADDING sites from their neighbours: the route of
# the changed nets alone stopped three times on a scan pin of an unchanged register without an
# access point, each beside the repair's new buffers (eco-11)
if {$::env(ECO_NEW_CELL_PADDING) > 0} {
  set fresh {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      lappend fresh [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $fresh] -left $::env(ECO_NEW_CELL_PADDING) -right $::env(ECO_NEW_CELL_PADDING)
  puts "eco: [llength $fresh] new or changed cells padded by $::env(ECO_NEW_CELL_PADDING) sites"
}
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$::env(ECO_REROUTE)} {
  # the detailed wires go first, as the route takes up every net again
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $reports/${stage}_congestion.rpt
} else {
  global_route -end_incremental -allow_congestion
}

# a net whose pins changed, or that reaches a cell that moved or changed its master, loses its
# wires, and the detailed router routes it again on its new guide
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $now} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
# the incremental global route has already taken the wires off the nets that it routed again
set unrouted 0
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $moved instances new, moved or resized; [dict size $changed] nets changed, $destroyed of them lose their wires here, $unrouted are left without wires for the route"

# every net keeps its guide: the router takes up only the nets without wires and leaves the
# routed ones in its first iterations. A first trial that gave guides to the changed nets alone
# stopped on an unchanged net's pin without an access point (flow-17)

# the route runs in a session of its own (eco_route.tcl), without the timing data and the
# extracted parasitics that this one holds
write_stage ${stage}_repaired
