# per-port arcs as write_timing_model builds them, printed a line each for scripts/check_views.py
# and scripts/finish_views.py

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc inputs {label ports {channel stdout}} {
  foreach port $ports {
    foreach rf {rise fall} {
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        foreach end $ends {
          if {![$end is_check] && ![$end is_gated_clock]} {
            puts $channel "OTHER\t$label\t$port\t$rf\t$check\t[get_full_name [$end pin]]"
            continue
          }
          # arrivals of the path itself, since the path end's own adds the launch cycle's offset
          set start [[$end path] start_path]
          set data [expr {[[$end path] arrival] - [$start arrival]}]
          set clock [get_name [$end target_clk]]
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          if {$side eq "max"} {
            set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          puts $channel "CHECK\t$label\t$port\t$rf\t$check\t$clock\t$edge\t[ps $margin]\t[get_full_name [$end pin]]"
        }
      }
    }
  }
}

proc outputs {label ports {channel stdout}} {
  foreach port $ports {
    foreach rf {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 20]
        foreach end $ends {
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$end path] tag] -> clock edge]} {
            puts $channel "OTHER\t$label\t$port\t$rf\t$side\t[[$end path] tag]"
            continue
          }
          set launch [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
          set kind [expr {$edge eq "^" ? "rising" : "falling"}]
          puts $channel "OUTPUT\t$label\t$port\t$rf\t$side\t$clock\t$kind\t[ps [expr {[[$end path] arrival] - $launch}]]"
        }
      }
    }
  }
}
