# ECO stage: repair on extracted parasitics of the routed database

source flow/scripts/common.tcl
set start_time [clock seconds]
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# Worst slack in ns and failing endpoints of one check at one corner
proc slack_figures {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner]
  if {[llength $paths] == 0} {
    utl::error FLW 80 "no $delay path at the $corner corner"
  }
  set worst [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e9}]
  set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
  return [list $worst $failing]
}

# The fanout violation count crashes OpenSTA unless report_check_types has
# checked fanout first in the session.
proc timing_figures {label} {
  global report_dir
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_2_eco_setup_$label.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/5_2_eco_hold_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_2_eco_electrical_$label.rpt
  set figures {}
  foreach delay {max min} {
    foreach corner {slow fast} {
      dict set figures $delay $corner [slack_figures $delay $corner]
    }
  }
  dict set figures electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                                 [sta::max_fanout_violation_count]]
  return $figures
}

proc release_scan {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
}

proc hold_scan {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# extraction
# The repair reads the routed wires at the corner scales that sign-off uses.
# Nothing here may call estimate_parasitics: once the SPEF is read over
# estimates, the resizer stops with EST-0104.
define_process_corner -ext_model_index 0 nominal
proc extract {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_corner_spef $build_dir/$name.spef
}
extract 5_2_eco_input
set_max_fanout 8 [current_design]
set before [timing_figures before]
release_scan
set before_scan [dict create min [dict create slow [slack_figures min slow] fast [slack_figures min fast]]]
hold_scan
utl::info FLW 81 "extracted after [elapsed]: $before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A routed database that already meets every check is kept as it is,
# because rerouting it only moves the wires that it was closed with.
set violations [expr {[tcl::mathop::+ {*}[dict get $before electrical]]}]
foreach delay {max min} {
  foreach corner {slow fast} {
    incr violations [lindex [dict get $before $delay $corner] 1]
  }
}
foreach corner {slow fast} {
  incr violations [lindex [dict get $before_scan min $corner] 1]
}
set added 0
set resized 0
set delay_cells 0
set rerouted 0
if {$violations == 0} {
  utl::info FLW 88 "nothing to repair, the routed database is kept"
  file copy -force $report_dir/5_route_drc.rpt $report_dir/5_2_eco_drc.rpt
} else {
  # repair
  remove_fillers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental

  # The hold buffers must not take the setup margin that the slow corner has.
  release_scan
  # Capacitance keeps 30% margin: the resizer buffers along straight-line
  # trees, and the new routes of the nets it splits are not known here.
  repair_design -slew_margin 10 -cap_margin 30
  repair_timing -setup -setup_margin 0.15
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.15

  # Hold repair can leave a few endpoints short (RSZ-0064). Each of those gets
  # a delay cell in front of its pin, if the pin has the setup slack for it.
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells 0
  for {set round 0} {$round < 3} {incr round} {
    set short [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max 0.01]
    if {[llength $short] == 0} {
      break
    }
    foreach path $short {
      set pin [$path endpoint]
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      set hold_slack [format %.3f [expr {[$path slack] * 1e9}]]
      if {[llength $setup_paths] > 0 && [[lindex $setup_paths 0] slack] < 1.5e-9} {
        utl::warn FLW 82 "hold at [get_full_name $pin] $hold_slack ns, too little setup slack for a delay cell"
        continue
      }
      set terminal [sta::sta_to_db_pin $pin]
      if {$terminal eq "NULL"} {
        utl::warn FLW 87 "hold at port [get_full_name $pin] $hold_slack ns, left to the chip"
        continue
      }
      lassign [[$terminal getInst] getLocation] x y
      set name eco_hold_[incr delay_cells]
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    }
  }
  hold_scan
  utl::info FLW 83 "repair done after [elapsed], $delay_cells delay cells"

  # legalize
  # Cells the repair left alone are locked, so that only new and resized ones
  # move.
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # route again
  # The router misreads routed wires that it reads back from a database in a
  # new session. Wires ending in an extension, at every SRAM pin and port, stop
  # it with DRT-1010 (non-orthogonal wire). With those nets cleared as well it
  # had 288,186 markers at 80% of its first pass, against 10,262 for the whole
  # first pass of the routing stage. Every signal wire is therefore removed
  # and routed again along the guides, which keep the first route's topology
  # for every net the repair left alone.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 84 "$added cells added, $resized resized, $rerouted nets to route again after [elapsed]"
  global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  proc route_details {} {
    global report_dir
    detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    utl::info FLW 85 "detailed route done after [elapsed]"
  }
  route_details

  # Rerouted long nets can break the antenna rule again, as in the routing
  # stage.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement $fill_cells
    global_connect
    route_details
  }
}

# checks
set failures {}
if {[catch {check_antennas} antenna_nets]} {
  lappend failures "antenna check could not run: $antenna_nets"
  set antenna_nets unknown
} elseif {$antenna_nets > 0} {
  lappend failures "$antenna_nets nets break the antenna rule"
}
set drc_markers unknown
if {[file exists $report_dir/5_2_eco_drc.rpt]} {
  set drc_file [open $report_dir/5_2_eco_drc.rpt]
  set drc_markers [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  if {$drc_markers > 0} {
    lappend failures "$drc_markers router DRC markers"
  }
} else {
  lappend failures "no router DRC report"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "$unrouted nets without wires"
}

# The antenna rounds add diodes after the count above.
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}

write_stage 5_2_eco

# timing after
set after {}
set after_scan {}
if {$unrouted == 0} {
  extract 5_2_eco
  set after [timing_figures after]
  release_scan
  set after_scan [dict create min [dict create slow [slack_figures min slow] fast [slack_figures min fast]]]
  hold_scan
}

# summary
set summary [open $report_dir/5_2_eco_summary.rpt w]
puts $summary "ECO on the routed database, parasitics extracted with the platform's rules, capacitance scaled by corner"
puts $summary ""
puts $summary [format "%-24s %-6s %22s %22s" check corner before after]
foreach delay {max min} check {setup hold} {
  foreach corner {slow fast} {
    set cells {}
    foreach figures [list $before $after] {
      if {$figures eq ""} {
        lappend cells "not measured"
      } else {
        lassign [dict get $figures $delay $corner] worst failing
        lappend cells [format "%.3f ns, %d failing" $worst $failing]
      }
    }
    puts $summary [format "%-24s %-6s %22s %22s" $check $corner {*}$cells]
  }
}
foreach corner {slow fast} {
  set cells {}
  foreach figures [list $before_scan $after_scan] {
    if {$figures eq ""} {
      lappend cells "not measured"
    } else {
      lassign [dict get $figures min $corner] worst failing
      lappend cells [format "%.3f ns, %d failing" $worst $failing]
    }
  }
  puts $summary [format "%-24s %-6s %22s %22s" "hold, scan released" $corner {*}$cells]
}
set cells [list [join [dict get $before electrical] ", "]]
if {$after eq ""} {
  lappend cells "not measured"
} else {
  lappend cells [join [dict get $after electrical] ", "]
}
puts $summary [format "%-24s %-6s %22s %22s" "slew, cap, fanout pins" slow {*}$cells]
puts $summary ""
puts $summary "cells added $added by the repair ($delay_cells delay cells) and $diodes antenna diodes, resized $resized"
puts $summary "nets routed again $rerouted (all signal nets, along their guides)"
puts $summary "router DRC markers $drc_markers"
puts $summary "antenna nets $antenna_nets"
puts $summary "run time [elapsed]"
puts $summary ""
if {[llength $failures] == 0} {
  puts $summary "checks: all passed"
} else {
  foreach failure $failures {
    puts $summary "FAILED: $failure"
  }
}
close $summary
if {[llength $failures] > 0} {
  utl::error FLW 86 "[llength $failures] check(s) failed: [join $failures {; }]"
}
