package require json

set out $::env(FLOW_DIR)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]

proc lib_files {pattern} {
  lsort [glob $::env(PLATFORM_DIR)/lib/$pattern]
}

# cell views
set flop_lib [lindex [lib_files "asap7sc7p5t_SEQ_$::env(FLOP_VT)_SS_*.lib"] 0]
set map_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend map_libs {*}[lib_files "asap7sc7p5t_*_${vt}_SS_*.lib"]
}
foreach lib [concat $map_libs [lib_files "asap7sc7p5t_SEQ_RVT_SS_*.lib"]] {
  yosys read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  yosys read_liberty -lib $lib
}

# design
set files {}
foreach file [dict get $design files] {
  lappend files $file
}
set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I $folder
}
yosys read_slang --top $top {*}$includes {*}$files
yosys hierarchy -check -top $top

# generic synthesis
# synth's own steps, written out so that every RTL register stays a flop of its own under its RTL
# name and bit, which the rtl check pairs with the RTL's. with synth's stock steps 2,154 RTL
# registers had no partner, and each left the registers that it feeds unproved (synth-2, trial s0).
# -keepdc keeps a register that loads the same value as another, or a constant, because from free
# start states the RTL copies differ: without it 863 RTL registers had no partner (trial s2), and
# it costs 1,423 flops and 830 um2 (trial s3)
yosys proc
yosys check
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff -keepdc

# no fsm, which recoded u_ctrl.state and u_xform.state
yosys opt -keepdc
yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc

# memories without opt_mem, memory_dff and widening. with these and without fsm, 1,295 of the
# registers without a partner in trial s0 found one (trial s2). opt_mem drops the constant bit lanes
# of an array and renumbers the rest, so that 262 next states and 11 outputs differed even with
# -keepdc (u_xform.staged_word, trial s6). memory_dff takes read registers into the
# memory, which memory_map builds again under new names (u_east.record), and memory_share packs
# words together (u_neighbor.top_cb, 64 words of 10 bits into 2 of 320)
yosys opt_mem_priority
yosys opt_mem_feedback
yosys memory_bmux2rom
yosys opt_clean
yosys memory_share -nowiden
yosys opt_mem_widen
yosys opt_clean
yosys memory_collect
yosys opt_clean

yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys opt_clean -purge

# clock gates ahead of flop mapping
# the synchronous reset is first moved under the enable, so that each gate opens during reset
yosys dfflegalize -cell {$_SDFFCE_PP0P_} x -cell {$_SDFFCE_PP1P_} x -cell {$_DFFE_PP_} x -cell {$_DFF_P_} x
yosys dfflegalize -cell {$_DFFE_PP_} x -cell {$_DFF_P_} x
# twins stay apart here too
yosys opt_merge -keepdc
yosys opt_clean
# registers marked ungated in the RTL keep their enable as a multiplexer, because it arrives
# too late for a gate, whose clock pin sits about 180 ps ahead of the flops in the tree
yosys dffunmap -ce-only a:ungated %ci1:+\[Q\]
yosys clockgate -pos $::env(CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# register names survive into the netlist for equivalence
yosys splitnets
yosys rename -wire t:*DFF*

# flops, scan twins exist only for QN flops
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
yosys dfflibmap -liberty $flop_lib {*}$dont_use
yosys opt -purge

# logic
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $::env(PORT_BUFFER) 0]"
puts $handle "set_load 3.898"
close $handle
set liberty {}
foreach lib [concat $map_libs $flop_lib] {
  lappend liberty -liberty $lib
}

# the stock delay script runs fraig and scorr, which take over half an hour on this netlist.
# abc's own buffering strings high fanout nets into chains of ten-load buffers, a nanosecond on
# a select line, so buffering is left to the placed repair
set period $::env(SYNTH_PERIOD_PS)
set script $out/abc.script
set handle [open $script w]
foreach step [list strash "&get -n" "&dch -f" "&nf -D $period" "&put" "upsize -D $period" "dnsize -D $period" "stime -p"] {
  puts $handle $step
}
close $handle
yosys abc -D $period -constr $constraints -script $script {*}$liberty {*}$dont_use
yosys opt_clean -purge

# ties, port buffers and clean-up
yosys hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
yosys setundef -zero
yosys splitnets
yosys insbuf -buf {*}$::env(PORT_BUFFER)
yosys opt_clean -purge
yosys check -assert

# reports
set stat_libs {}
foreach lib [concat $map_libs $flop_lib [lib_files "asap7sc7p5t_SEQ_RVT_SS_*.lib"] $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
yosys tee -q -o $out/reports/synth_stat.txt stat {*}$stat_libs
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
