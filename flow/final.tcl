source flow/common.tcl
read_stage 11_eco_swap

# sign-off extracts its own parasitics, so this stage only writes the views; the netlist
# leaves out the physical-only cells (taps and fill), which have no function
write_db $flow/final.odb
write_def $flow/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow/final.v
stage_image final
