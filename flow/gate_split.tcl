# registers of a gated clock net in groups of at most $size within a box of $span um, by
# halving the set across the longer side of its box
proc register_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && [microns [expr {max($width, $height)}]] <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [register_groups [lrange $sorted $half end] $size $span]]
}

proc group_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# every clock gate whose registers are many or far apart gets a copy beside each group of them,
# so that a gated register sits as deep in the tree as a free one
proc split_clock_gates {master size span {drive ""}} {
  set block [ord::get_db_block]
  set gates 0
  set added 0
  foreach gate [instances_of $master] {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {![string match SDF* $name] && ![string match DFF* $name]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} continue
    set groups [register_groups $sinks $size $span]
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    if {$drive ne ""} {
      $gate swapMaster [[ord::get_db] findMaster $drive]
    }
    if {[llength $groups] == 1} continue
    incr gates
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set name [$gate getName]_split_$number
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      $copy setLocation {*}[group_centre $group]
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
  }
  puts "cts: $added clock gate copies for $gates gates, at most $size registers within $span um each"
}
