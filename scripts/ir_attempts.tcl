foreach {name value} {
  FLOW_DIR build/flow23
  PLATFORM_DIR build/platform
  IR_OUT build/ir/a0
  IR_ACTIVITY 0.1
  IR_POWER_MW 198.6
  IR_VOLTS 0.7
  RAIL_WIDTH 0.018
  RAIL_PITCH 0.54
  M7_WIDTH 0.544
  M7_PITCH 6.4
  M7_OFFSET 1.608
  M6_WIDTH 0.288
  M6_PITCH 7.168
  M6_OFFSET 0.584
  M5_WIDTH 0.984
  M5_PITCH 5.376
  M5_OFFSET 0.36
  M67_CUT_PITCH 0.078
  MACRO_NAMES {fakeram_256x64 fakeram_256x128}
  MACRO_HALO 2
  IR_NETS {VDD VSS}
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set out $::env(IR_OUT)
file mkdir $out
set start [clock seconds]

proc elapsed {} {
  expr {[clock seconds] - $::start}
}

proc supply_wires {block} {
  set counts [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          dict incr counts "[[$via getBottomLayer] getName] via"
        } else {
          dict incr counts [[$wire getTechLayer] getName]
        }
      }
    }
  }
  return $counts
}

# a track is lost where a minimum wire on it would come within 0.072 um of a strap
proc track_share {block layer_name} {
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set positions [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set positions [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  }
  set tracks {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set tracks [lsort -integer $tracks]
  set margin [expr {[dbu 0.072] + [$layer getWidth] / 2}]

  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        if {$vertical && [$wire getDY] > [$wire getDX]} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        } elseif {!$vertical && [$wire getDX] > [$wire getDY]} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]

  array set blocked {}
  foreach strap $straps {
    lassign $strap from to
    set index [lsearch -sorted -integer -bisect $tracks [expr {$from - $margin}]]
    for {incr index} {$index < [llength $tracks]} {incr index} {
      set track [lindex $tracks $index]
      if {$track >= $to + $margin} break
      if {$track > $from - $margin} {
        set blocked($index) 1
      }
    }
  }
  return [list [expr {double([array size blocked]) / [llength $tracks]}] [llength $straps] [llength $tracks]]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
puts "ir_attempts: grid as routed, [supply_wires $block]"

# the grid commands are taken from the flow's own stage, so that an attempt differs from the
# routed grid only in its settings
set handle [open flow/pdn.tcl]
set lines [split [read $handle] \n]
close $handle
set first [lsearch -glob $lines "read_stage *"]
set last [lsearch -exact $lines "pdngen"]
if {$first < 0 || $last <= $first} {
  error "ir_attempts: no grid commands between read_stage and pdngen in flow/pdn.tcl"
}
eval [join [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] \n]

# supply pins left by the rip-up would stand as loose M7 shapes in the analysis
pdngen -ripup
foreach net {VDD VSS} {
  set left [llength [[$block findNet $net] getSWires]]
  if {$left > 0} {
    error "ir_attempts: $left special wires of $net are left after the rip-up"
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
pdngen
puts "ir_attempts: grid built at [elapsed] s, [supply_wires $block]"

foreach layer {M5 M6 M7} {
  lassign [track_share $block $layer] share straps tracks
  puts [format "ir_attempts: %s %.1f%% of %d tracks in %d straps" $layer [expr {100 * $share}] $tracks $straps]
}

# views at TT, read after the grid is built. read before it, they left the grid analysis 471 mW,
# the power at the default activity without parasitics, where report_power read 199.7 mW (ir-3)
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/asap7sc7p5t_*_TT_*.lib]] {
  read_liberty $lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $::env(PLATFORM_DIR)/lib/$macro.lib
}
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/openroad/set_rc.tcl
read_spef $::env(FLOW_DIR)/handoff/blackbuck_cmd.spef
puts "ir_attempts: views read at [elapsed] s"

# current. a global activity set before the first power update gives NaN and inf in every group,
# so the power at the default activity is reported first
report_power -digits 4 > $out/power_default.txt
set_power_activity -global -activity $::env(IR_ACTIVITY) -clock [get_clocks clk]
report_power -digits 4 > $out/power.txt
set total ""
set handle [open $out/power.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set total [expr {$watts * 1000.0}]
  }
}
close $handle
if {$total eq ""} {
  error "ir_attempts: no Total line in $out/power.txt"
}
set deviation [expr {($total - $::env(IR_POWER_MW)) / $::env(IR_POWER_MW)}]
puts [format "ir_attempts: %.2f mW at activity %s, %+.2f%% from %s mW" $total $::env(IR_ACTIVITY) [expr {100 * $deviation}] $::env(IR_POWER_MW)]
if {abs($deviation) > 0.02} {
  error "ir_attempts: the power is more than 2% from $::env(IR_POWER_MW) mW"
}

# feed points at the north and south ends of every M7 strap, squares as wide as the strap
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set_debug_level PSM solve 3
# one rail a process where memory is short: the solver keeps the first rail's matrix
foreach net $::env(IR_NETS) {
  set volts [expr {$net eq "VDD" ? $::env(IR_VOLTS) : 0}]
  set sources $out/sources_$net.csv
  set handle [open $sources w]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set inset [expr {[$wire getDX] / 2}]
      foreach y [list [expr {[$wire yMin] + $inset}] [expr {[$wire yMax] - $inset}]] {
        puts $handle [format "%.4f,%.4f,%.4f,%s" $x [microns $y] [microns [$wire getDX]] $volts]
        incr count
      }
    }
  }
  close $handle
  puts "ir_attempts: $count feed points on $net"

  analyze_power_grid -net $net -vsrc $sources -voltage_file $out/voltage_$net.csv
  puts "ir_attempts: $net solved at [elapsed] s"

  # worst instance terminal
  set handle [open $out/voltage_$net.csv]
  gets $handle
  set worst ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$volts == 0 ? $voltage : $volts - $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  close $handle
  if {$worst eq ""} {
    error "ir_attempts: no instance voltages in $out/voltage_$net.csv"
  }
  lassign $worst drop instance x y
  puts [format "ir_attempts: %s worst %.1f mV, %.2f%% of %s V, at %s (%.3f, %.3f)" $net [expr {1000 * $drop}] \
    [expr {100 * $drop / $::env(IR_VOLTS)}] $::env(IR_VOLTS) $instance $x $y]
}
puts "ir_attempts: done at [elapsed] s"
