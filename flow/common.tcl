set flow build/flow
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_views {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_db $::flow/$name.odb
  read_views
  source $::env(SET_RC_TCL)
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

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
