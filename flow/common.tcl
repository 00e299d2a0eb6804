set flow $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_views {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# placement parasitics of signal wires came 90 to 150 ps of setup short of the global
# route's (flow-9, flow-12), so the stages before routing estimate every wire on M2, the
# signal layer of the highest resistance (flow-14: global-route TNS -13.1 to -2.9 ns)
proc read_rc {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}

proc read_stage {name} {
  read_db $::flow/$name.odb
  read_views
  read_rc
}

proc write_stage {name} {
  write_db $::flow/$name.odb
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# slow and fast corners together, for the stages from the clock tree on
proc read_stage_corners {name} {
  read_db $::flow/$name.odb
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_rc
}

# repair uses the faster flavours only; scan flops and clock gates stay as placed
proc repair_dont_use {} {
  set dont_use {}
  foreach pattern $::env(DONT_USE) {
    lappend dont_use $pattern
  }
  set flavours [lmap flavour $::env(REPAIR_VT) {string map {VT ""} $flavour}]
  foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {[string match SDF* $name] || [string match ICG* $name]} continue
    if {[lindex [split $name _] end] ni $flavours} {
      lappend dont_use $name
    }
  }
  set_dont_use [get_lib_cells $dont_use]
}

# the functional constraints; with SCAN_HOLD_REPAIR set, scan_en is left free so that the
# shift paths get hold repair too (44,000 of them failed hold after the tree, too many to buffer)
proc read_flow_sdc {} {
  read_sdc constraints/func.sdc
  if {$::env(SCAN_HOLD_REPAIR)} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc report_stage {name} {
  set reports $::flow/reports
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/${name}_hold_$corner.txt
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
}

# layout picture: supply nets hidden, so that cells and their density show
proc stage_image {name} {
  save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::flow/reports/$name.png
}

# register, clock gate and SRAM clock pins that are on no net
proc open_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    foreach pin [list CLK $::env(MACRO_CLOCK_PIN)] {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        lappend found "[$inst getName]/$pin"
      }
    }
  }
  return $found
}
