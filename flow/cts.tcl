source flow/common.tcl
read_stage_corners 7_repair
read_flow_sdc
repair_dont_use

set block [ord::get_db_block]

# clock wires are estimated on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net now and join a leaf of the register tree afterwards
set macro_clocks {}
foreach inst [instances_of $::env(MACRO_NAMES)] {
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  dict set macro_clocks $inst [$iterm getNet]
  $iterm disconnect
}

# a clock gate's registers spread up to 450 um, and its own subtree then put them 50 to 150 ps
# behind the free registers (flow-9), so each gate is copied beside every group of its registers
source flow/gate_split.tcl
split_clock_gates $::env(CLOCK_GATE) $::env(GATE_SPLIT_SIZE) $::env(GATE_SPLIT_SPAN) $::env(GATE_SPLIT_DRIVE)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

# each gate drives its group directly, so only the nets ahead of the gates get a tree: the
# net of each clock port past the buffers that repair put on it
proc sink_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}
set tree_nets {}
if {$::env(GATE_DIRECT)} {
  foreach port {clk clk_reg} {
    lappend tree_nets [[sink_net $port] getName]
  }
  puts "cts: trees on [join $tree_nets {, }] only"
}

# dummy loads stop the builder with two corners loaded (CTS-0118 on a cell that the LEF has);
# the builder counts the clock gates as macro sinks, and by itself clustered them four at a time
# over 168 um (flow-1), which left 569 um of wire on the average path to a gate
set only [expr {[llength $tree_nets] ? [list -clk_nets $tree_nets] : {}}]
clock_tree_synthesis {*}$only -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -dont_use_dummy_load -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)
repair_clock_nets

# nets of the tree below a net: the net itself, then every net behind a buffer,
# which covers the tree's own buffers and the wire buffers ahead of its root
proc tree_nets {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# each SRAM joins the nearest leaf of its own clock's tree, a net that reaches registers or
# the clock gates that drive them (with the gates on the leaves, the free registers' leaves
# alone put an SRAM's buffer up to 96.6 um from its pin, flow-13)
proc has_clock_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    foreach pattern {SDF* DFF* ICG*} {
      if {[string match $pattern [$master getName]]} {
        return 1
      }
    }
  }
  return 0
}

dict for {inst net} $macro_clocks {
  lassign [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_nets $net] {
    if {![has_clock_sinks $leaf]} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$net getName] for [$inst getName]"
  }

  # a buffer of its own beside the pin, fed from the net ahead of the leaf: hung on the leaf
  # itself, five SRAMs shared one leaf up to 79 um away and their clocks arrived 147 ps after
  # it at the FF corner (flow-4)
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_clock
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] $name]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set macro_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm $::env(MACRO_CLOCK_PIN)] connect $macro_net
  puts "cts: [$inst getName] clocked by $name from [$parent getName], ahead of [$best getName] [format %.1f [microns $best_distance]] um away"
}

# flow-9's tree left one clock gate's clock pin open, which only the scan simulation of the
# final netlist found, so every register, gate and SRAM clock pin must now be on a net
set open_pins [open_clock_pins]
if {[llength $open_pins]} {
  error "cts: [llength $open_pins] clock pins left open: [lrange $open_pins 0 9]"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# a register on a tree leaf reaches its clock ahead of one behind a clock gate, whose delay comes
# on top: flow-19's sign-off at SS put the 9,553 free registers of clk at a mean of 486.2 ps and
# its 36,776 gated ones at 522.8 ps, and the worst setup paths after the ECO repair run from a
# gated register to a free one (eco-3: 151.6 ps of skew). Each leaf that drives registers alone
# gets CTS_FREE_LEAF_BUFFERS buffers after its driver
if {$::env(CTS_FREE_LEAF_BUFFERS) > 0} {
  set free_leaves 0
  foreach port {clk clk_reg} {
    foreach net [tree_nets [sink_net $port]] {
      set registers 0
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          incr registers
        } else {
          incr others
        }
      }
      if {$registers == 0 || $others > 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      for {set i 0} {$i < $::env(CTS_FREE_LEAF_BUFFERS)} {incr i} {
        insert_buffer -buffer_cell $::env(CTS_FREE_LEAF_BUFFER) -net [$net getName] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name clkfree_${free_leaves}_$i -net_name clkfree_net_${free_leaves}_$i
      }
      incr free_leaves
    }
  }
  estimate_parasitics -placement
  puts "cts: $free_leaves leaves of free registers delayed by $::env(CTS_FREE_LEAF_BUFFERS) buffers each"
}

# the register tree is far smaller than the core tree, so a chain of buffers ahead of its
# root brings its mean arrival to the core's, for the synchronous paths between the two
proc root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return $net
}
set core_mean [mean_clock_arrival clk slow]
set register_mean [mean_clock_arrival clk_reg slow]
puts "cts: mean arrival clk [format %.1f $core_mean] ps, clk_reg [format %.1f $register_mean] ps at the slow corner"
set root [root_net clk_reg]
set anchor [[[lindex [$root getITerms] 0] getInst] getLocation]
set step 0.0
set added 0
while {$core_mean - $register_mean > $::env(CTS_BALANCE_PS) && $added < $::env(CTS_BALANCE_MAX)} {
  set count [expr {$step > 0 ? min(10, max(1, int(0.7 * ($core_mean - $register_mean) / $step))) : 1}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [$root getName] \
      -location [list [microns [lindex $anchor 0]] [microns [lindex $anchor 1]]] \
      -buffer_name clkbalance_$added -net_name clkbalance_net_$added
    incr added
  }
  set root [root_net clk_reg]
  estimate_parasitics -placement
  set before $register_mean
  set register_mean [mean_clock_arrival clk_reg slow]
  set step [expr {($register_mean - $before) / $count}]
  if {$step <= 0} {
    error "cts: a balance buffer added no delay"
  }
}
puts "cts: $added balance buffers, mean arrival clk [format %.1f $core_mean] ps, clk_reg [format %.1f $register_mean] ps"
read_flow_sdc
estimate_parasitics -placement
# chains follow the tree, so that shift steps need little hold repair
source flow/restitch.tcl
set handle [open $flow/reports/scan_chains_cts.txt w]
foreach line [restitch_chains $::env(SCAN_CHAINS) $::env(RESTITCH_BAND_PS)] {
  puts $handle $line
}
close $handle
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 > $flow/reports/8_cts_latency.txt

report_worst_slack -max -digits 1
write_stage 8_cts_tree
