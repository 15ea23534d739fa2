# Coarse unit clock gates: what lies below each, and its timing

proc is_coarse_gate {inst} {
  return [expr {[is_clock_gate $inst] && [regexp {(^|[./])coarse_gate[./]} [$inst getName]]}]
}

proc coarse_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_coarse_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Fine gates and registers below a gate's output, through the tree's buffers
# and delay cells. Registers behind a fine gate are listed with it.
proc gate_cone {gate} {
  set cone [dict create fine {} direct {} behind {} buffers 0]
  set queue [list [[$gate findITerm GCLK] getNet]]
  set fine_gate ""
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net fine_gate
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [loads_of $net] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst]} {
        if {$fine_gate eq ""} {
          dict lappend cone direct $pin
        } else {
          dict lappend cone behind $pin
        }
      } elseif {[is_clock_gate $inst]} {
        dict lappend cone fine $inst
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && [$inst getFirstOutput] ne "NULL"} {
        if {$fine_gate eq ""} {
          dict incr cone buffers
        }
        lappend queue [list [[$inst getFirstOutput] getNet] $fine_gate]
      }
    }
  }
  return $cone
}

proc gate_pin {inst name} {
  return [sta::find_pin "[$inst getName]/$name"]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc worst_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

# Stage budget of the insertion delay and each gate's own timing. Arrivals
# and slews read in ns, path slacks in seconds. The arrivals are those of the slow corner on the late path and of the fast
# corner on the early path, as in the clock stage's summary.
proc report_coarse_gates {channel} {
  set gates [coarse_gates]
  puts $channel "coarse clock gates: [llength $gates]"
  if {[llength $gates] == 0} {
    return
  }
  puts $channel [format "%-36s %6s %6s %7s %8s %8s %8s %8s %8s %8s" gate fine direct behind \
    "clk ns" "delay ns" "slew ns" "setup ns" "hold ns" "hold ns"]
  puts $channel [format "%-36s %6s %6s %7s %8s %8s %8s %8s %8s %8s" "" "" "" "" slow slow slow slow slow fast]
  set stages [dict create]
  foreach corner {slow fast} {
    foreach stage {trunk coarse unit fine leaves} {
      dict set stages $corner $stage {}
    }
  }
  foreach gate $gates {
    set cone [gate_cone $gate]
    set clock [gate_pin $gate CLK]
    set output [gate_pin $gate GCLK]
    puts $channel [format "%-36s %6d %6d %7d %8.3f %8.3f %8.3f %8s %8s %8s" [$gate getName] \
      [llength [dict get $cone fine]] [llength [dict get $cone direct]] [llength [dict get $cone behind]] \
      [late_arrival $clock] [expr {[late_arrival $output] - [late_arrival $clock]}] \
      [get_property $output slew_max_rise] \
      [worst_slack [gate_pin $gate GATE] max slow] [worst_slack [gate_pin $gate GATE] min slow] \
      [worst_slack [gate_pin $gate GATE] min fast]]
    foreach corner {slow fast} arrival {late_arrival early_arrival} {
      set fine_in [lmap inst [dict get $cone fine] {$arrival [gate_pin $inst CLK]}]
      set fine_out [lmap inst [dict get $cone fine] {$arrival [gate_pin $inst GCLK]}]
      set leaves [lmap pin [dict get $cone behind] {$arrival [sta_pin $pin]}]
      set entry [dict get $stages $corner]
      dict lappend entry trunk [$arrival $clock]
      dict lappend entry coarse [expr {[$arrival $output] - [$arrival $clock]}]
      if {[llength $fine_in] > 0} {
        dict lappend entry unit [expr {[mean_of $fine_in] - [$arrival $output]}]
        dict lappend entry fine [expr {[mean_of $fine_out] - [mean_of $fine_in]}]
        dict lappend entry leaves [expr {[mean_of $leaves] - [mean_of $fine_out]}]
      }
      dict set stages $corner $entry
    }
  }
  puts $channel ""
  puts $channel "insertion delay by stage, mean over the coarse gates, ns"
  puts $channel [format "%-34s %10s %10s" "" slow fast]
  foreach stage {trunk coarse unit fine leaves} label {
    "root to coarse gate" "coarse gate" "unit trunk" "fine gate" "fine gate to registers"
  } {
    puts $channel [format "%-34s %10.3f %10.3f" $label \
      [mean_of [dict get $stages slow $stage]] [mean_of [dict get $stages fast $stage]]]
  }
}
