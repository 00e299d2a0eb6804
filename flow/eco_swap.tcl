source flow/common.tcl
# the routed database before the swaps: the closing ECO's (11_close), or the ECO stage's
set input $::env(SWAP_INPUT)
read_stage_corners $input
set ::clock_tree_built 1
read_flow_sdc
repair_dont_use
set reports $flow/reports
set block [ord::get_db_block]

if {$::env(SWAP_SETUP_ROUNDS) == 0 && $::env(SWAP_HOLD_ROUNDS) == 0} {
  puts "swap: no flavour swap asked for; the database goes on as it is"
  write_stage 11_eco_swap
  exit
}

# the last setup misses after the ECO stage's route are mended by flavour swaps alone: the
# flavours of a cell share its outline and pins, so every wire stays valid and no route follows.
# A route of the ECO repair's changed nets alone did not converge (eco-8: 61,366 markers after
# the first pass and two stops on pins without an access point), and a route of every net gives
# the repair back (flow-20: -0.5 ps before it, -76.9 ps after)
if {![file exists $flow/$input.spef]} {
  error "swap: $flow/$input.spef is missing; the ECO stages write it when they repair"
}
source flow/extract.tcl
read_routed_spef $input
report_stage 11_eco_swap_before

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set cells_before [cell_state $block]
set nets_before [net_state $block]

# each round takes the paths under the margin and changes every cell on them that can go one
# flavour the asked way: setup to faster (R to L, L to SL), hold to slower (SL to L, L to R).
# A hold swap is taken only where the cell's output has SWAP_HOLD_SETUP_SLACK_PS of setup slack.
# Clock gates and macros keep their masters, and registers change only for hold. repair_timing -sequence vt_swap would do
# the setup part, but its swap stopped the session with a segmentation fault in the global
# router's callback (GlobalRouter::addDirtyNet, eco-9), where replace_cell does not
proc flavour_of {master direction} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  if {$direction eq "slower"} {
    set order [lreverse $order]
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc swap_round {block path_delay margin direction setup_floor} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]]
  # the output pins of every path first: a slack query updates the timing, which frees the paths
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set candidates {}
  foreach pin [dict values $pins] {
    set inst [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [regexp {^(DHL|DLL|ICG)} [$master getName]]} continue
    # a register goes slower only for hold: a scan shift path with no cell between one
    # register's QN and the next one's SI has nothing else to swap (eco-9: 50 endpoints left)
    if {[regexp {^(SDF|DFF)} [$master getName]] && $direction eq "faster"} continue
    set swapped [flavour_of [$master getName] $direction]
    if {$swapped eq "" || [get_lib_cells -quiet */$swapped] eq ""} continue
    lappend candidates [list $inst $pin $swapped]
  }
  # a hold swap is kept only if its cell's output still has the setup floor afterwards, which
  # also counts the swaps before it on the same path
  set count 0
  foreach candidate $candidates {
    lassign $candidate inst pin swapped
    if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} continue
    set before [get_property $inst liberty_cell]
    replace_cell $inst [lindex [get_lib_cells */$swapped] 0]
    if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} {
      replace_cell $inst $before
      continue
    }
    incr count
  }
  puts "swap: $path_delay round, [llength $paths] endpoints under $margin ps, $count cells $direction"
  return $count
}

set setup_swapped 0
for {set round 0} {$round < $::env(SWAP_SETUP_ROUNDS)} {incr round} {
  set count [swap_round $block max $::env(SWAP_SETUP_MARGIN_PS) faster ""]
  if {$count == 0} break
  incr setup_swapped $count
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold: the last misses after the ECO stage lie on short paths into the SRAMs' data pins
# (flow-20: cw_data into the coefficient buffers, -14.5 ps at FF), which a buffer would mend only
# with a route
set hold_swapped 0
for {set round 0} {$round < $::env(SWAP_HOLD_ROUNDS)} {incr round} {
  set count [swap_round $block min $::env(SWAP_HOLD_MARGIN_PS) slower $::env(SWAP_HOLD_SETUP_SLACK_PS)]
  if {$count == 0} break
  incr hold_swapped $count
}
puts "swap: $setup_swapped swaps for setup, $hold_swapped for hold"

# the connectivity and every place must be as before, and each changed master the same cell in
# another flavour, with the same outline
if {[net_state $block] ne $nets_before} {
  error "swap: the repair changed the connectivity"
}
set swapped 0
foreach {name before} [cell_state $block] {
  if {![dict exists $cells_before $name]} {
    error "swap: the repair added $name"
  }
  lassign [dict get $cells_before $name] master location orient
  lassign $before master_now location_now orient_now
  if {$location ne $location_now || $orient ne $orient_now} {
    error "swap: the repair moved $name"
  }
  if {$master eq $master_now} continue
  regsub {_ASAP7_75t_[A-Z]+$} $master "" base
  regsub {_ASAP7_75t_[A-Z]+$} $master_now "" base_now
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $master_now]
  if {$base ne $base_now || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "swap: $name changed from $master to $master_now, not a flavour of the same cell"
  }
  incr swapped
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  error "swap: the repair removed instances"
}
puts "swap: $swapped cells changed flavour"

write_stage 11_eco_swap
report_stage 11_eco_swap
report_check_types -max_slew -max_capacitance -violators > $reports/11_eco_swap_electrical.txt
