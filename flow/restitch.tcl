# scan chains again in the order of the built tree: each chain keeps its flops, which run from
# the latest clock arrival to the earliest in bands, so that no shift step goes from an early
# clock to a later one beyond the band's width. Inside a band the flops of one tree leaf stay
# together, because a step between two leaves carries the derates of both branches and needed
# hold buffers on most such steps (flow-6's tree: 2,252 of 2,513 steps in the densest square)

proc chain_port {name index} {
  set block [ord::get_db_block]
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "restitch: no port $name\[$index\]"
}

# the loads of a net, through buffers that repair put on it
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_loads [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc chain_members {index} {
  set members {}
  set net [[chain_port scan_in $index] getNet]
  while {1} {
    set next ""
    foreach iterm [chain_loads $net] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

proc restitch_chains {count band_ps} {
  set block [ord::get_db_block]
  set latency {}
  set domain {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [string map {\\ ""} [get_full_name [$pin instance]]]
      dict set latency $name [expr {[dict get $corners fast] * 1e12}]
      dict set domain $name $clock
    }
  }
  set lines {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [chain_members $chain]
    if {[llength $members] == 0} {
      error "restitch: chain $chain has no flops"
    }
    # a flop that the timer sees no clock edge at (a gate held shut by a constant) takes
    # the chain's median arrival
    set known {}
    foreach inst $members {
      set name [string map {\\ ""} [$inst getName]]
      if {[dict exists $latency $name]} {
        lappend known [dict get $latency $name]
      }
    }
    if {[llength $known] == 0} {
      error "restitch: chain $chain has no flop with a clock arrival"
    }
    set median [lindex [lsort -real $known] [expr {[llength $known] / 2}]]
    set leaves {}
    set unclocked 0
    foreach inst $members {
      set name [string map {\\ ""} [$inst getName]]
      if {[dict exists $latency $name]} {
        set arrival [dict get $latency $name]
      } else {
        set arrival $median
        incr unclocked
      }
      lassign [$inst getLocation] x y
      dict lappend leaves [[$inst findITerm CLK] getNet] [list $arrival $x $y $inst]
    }

    # each leaf takes the band of its mean arrival and sits at the mean of its flops
    set keyed {}
    dict for {leaf items} $leaves {
      set size [llength $items]
      set arrival 0.0
      set x 0
      set y 0
      foreach item $items {
        set arrival [expr {$arrival + [lindex $item 0]}]
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set band [expr {int(floor($arrival / $size / $band_ps))}]
      lappend keyed [list $band [expr {$x / $size}] [expr {$y / $size}] [lsort -integer -index 2 $items]]
    }

    # bands from the latest arrival down; inside a band, columns of 20 um run up and down
    set order {}
    foreach band [lsort -integer -decreasing -unique [lmap item $keyed {lindex $item 0}]] {
      set part [lsearch -all -inline -index 0 $keyed $band]
      set columns {}
      foreach item $part {
        dict lappend columns [expr {int([lindex $item 1] / [dbu 20.0])}] $item
      }
      set upward 1
      foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} {
          set sorted [lreverse $sorted]
        }
        foreach item $sorted {
          set flops [lindex $item 3]
          if {!$upward} {
            set flops [lreverse $flops]
          }
          lappend order {*}[lmap flop $flops {lindex $flop 3}]
        }
        set upward [expr {!$upward}]
      }
    }

    # reconnect: each SI from the previous flop's QN, the first from the port
    set previous [[chain_port scan_in $chain] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      if {$old ne "NULL"} {
        drop_dangling_buffers $old
      }
      set previous [output_net $inst QN]
    }
    set port_net [[chain_port scan_out $chain] getNet]
    set driver [[$port_net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    drop_dangling_buffers $old
    set clock ""
    foreach inst $order {
      set name [string map {\\ ""} [$inst getName]]
      if {[dict exists $domain $name]} {
        set clock [dict get $domain $name]
        break
      }
    }
    lappend lines [list $chain $clock {*}[lmap inst $order {$inst getName}]]
    puts "restitch: chain $chain, [llength $order] flops, $unclocked without a clock edge in the timer"
  }
  return $lines
}

# a repair buffer left driving nothing, and the chain of them behind it
proc drop_dangling_buffers {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  drop_dangling_buffers $input
}
