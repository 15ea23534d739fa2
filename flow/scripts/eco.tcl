# ECO stage: repair on extracted parasitics of the routed database

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl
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

# extraction
# The repair reads the routed wires at the corner scales that sign-off uses.
# Nothing here may call estimate_parasitics: once the SPEF is read over
# estimates, the resizer stops with EST-0104. The routed database is
# extracted in a run of its own (flow/scripts/extract.tcl), because the
# extractor rewrites the wires of the database that it reads, and the router
# then stops on them (DRT-1010, 59 nets in a trial on run r14).
proc extract_apart {db name} {
  global build_dir
  file mkdir $build_dir/logs
  set log $build_dir/logs/5_2_eco_extract_$name.log
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$build_dir/$name.spef QT_QPA_PLATFORM=offscreen \
                openroad -no_init -exit flow/scripts/extract.tcl > $log 2>@1} message]} {
    utl::error FLW 91 "extraction of $db failed, see $log: $message"
  }
  read_corner_spef $build_dir/$name.spef
}
extract_apart $build_dir/5_route.odb 5_2_eco_input
set_max_fanout 8 [current_design]
set before [timing_figures before]
# Liberty's fanout limit counts the antenna diodes that the routing stage
# hangs on long nets, and sign-off does not count them. The trigger counts
# the loads without the diodes, and the repair gets the fanout limit only
# when a net breaks it so counted.
proc fanout_violations {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" &&
          [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    # a port that the net drives counts as a load, its own driver does not
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      incr loads -1
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}
dict set before electrical [lreplace [dict get $before electrical] 2 2 [fanout_violations 8]]
release_scan
set before_scan [dict create min [dict create slow [slack_figures min slow] fast [slack_figures min fast]]]
hold_scan
utl::info FLW 81 "extracted after [elapsed]: $before"

# port registers far from the mean
# The routing stage's clock slew repair strings buffers along long leaf
# wires, so a branch that the clock stage balanced can come out late once
# routed (run r26: the forward banks' capture and memory-enable flops 1.05 ns
# after the mean at slow, behind five slew buffers), and a chain start came
# out 0.56 ns early. A port register of clk more than 0.4 ns after the mean
# loses balance delay cells on its clock path, nearest the register first,
# while no register below a cell comes out more than 0.4 ns early. One more
# than 0.4 ns early gets a delay cell at its clock pin.
proc clk_register_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "" || [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc port_register_names {} {
  release_scan
  set names [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
    set start [lindex [[$path path] pins] 0]
    if {![sta::Pin_is_top_level_port $start]} {
      dict set names [[sta::sta_to_db_inst [$start instance]] getName] 1
    }
  }
  hold_scan
  return $names
}

# Registers below a clock net, through buffers and delay cells
proc registers_below {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [loads_of $net] {
      set inst [$pin getInst]
      if {[is_register $inst]} {
        lappend registers [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        return {}
      }
    }
  }
  return $registers
}

proc late_port_registers {bound} {
  set arrivals [clk_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  set late {}
  dict for {name dummy} [port_register_names] {
    if {[dict exists $arrivals $name] && abs([dict get $arrivals $name] - $mean) > $bound} {
      lappend late $name [expr {[dict get $arrivals $name] - $mean}]
    }
  }
  return [list $mean $late]
}

# Delay cells on one register's clock path, nearest the register first, each
# with its delay at the slow corner
proc path_delay_cells {name} {
  set cells {}
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      break
    }
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [regexp {(^|/)balance_[0-9]+_} [$inst getName]]} {
      set delay [expr {[get_property [sta::find_pin "[$inst getName]/X"] arrival_max_rise] -
                       [get_property [sta::find_pin "[$inst getName]/A"] arrival_max_rise]}]
      lappend cells $inst $delay
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# An early port register gets the delay cell at its clock pin that brings
# it nearest the mean. The delays are those of the cells at slow on the
# balance branches of run r26.
proc delay_early_register {name lateness bound} {
  global early_cells
  set best ""
  set best_error [expr {-$lateness}]
  foreach {cell delay} {sg13g2_dlygate4sd1_1 0.23 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd3_1 0.60} {
    if {abs($lateness + $delay) < $best_error && $lateness + $delay < $bound} {
      set best $cell
      set best_error [expr {abs($lateness + $delay)}]
    }
  }
  if {$best eq ""} {
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set cell eco_clock_delay_[incr early_cells]
  insert_buffer -buffer_cell $best -load_pins [sta::find_pin "$name/CLK"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $cell -net_name ${cell}_net
  utl::info FLW 95 [format "%s %.3f ns early: %s (%s) at its clock pin" $name [expr {-$lateness}] $cell $best]
}

# Take delay cells off the late port registers' clock paths. Returns the
# names of the cells taken off.
proc take_off_delay {bound} {
  lassign [late_port_registers $bound] mean late
  set arrivals [clk_register_arrivals]
  set removed {}
  foreach {name lateness} $late {
    set lateness [expr {[dict get $arrivals $name] - $mean}]
    if {$lateness < 0} {
      if {$lateness < -$bound} {
        delay_early_register $name $lateness $bound
      }
      continue
    }
    foreach {inst delay} [path_delay_cells $name] {
      if {$lateness <= $bound} {
        break
      }
      set below [registers_below [[$inst findITerm X] getNet]]
      set fits [expr {[llength $below] > 0}]
      foreach register $below {
        if {[dict get $arrivals $register] - $delay - $mean < -$bound} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      foreach register $below {
        dict set arrivals $register [expr {[dict get $arrivals $register] - $delay}]
      }
      set lateness [expr {$lateness - $delay}]
      utl::info FLW 94 [format "%s %.3f ns late: %s (%.3f ns) taken off above %d registers" \
                          $name [expr {$lateness + $delay}] [$inst getName] $delay [llength $below]]
      lappend removed [$inst getName]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach pin [loads_of $output] {
        $pin disconnect
        $pin connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  return $removed
}

lassign [late_port_registers 0.4] mean late_ports
utl::info FLW 93 [format "%d port registers of clk more than 0.4 ns from the mean of %.3f ns at slow" \
                    [expr {[llength $late_ports] / 2}] $mean]

# What each cell is and where it stands, and which pins each routed net
# joins, before the repair: the nets whose pins change or move are the ones
# routed again.
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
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
incr violations [expr {[llength $late_ports] / 2}]
set added 0
set resized 0
set delay_cells 0
set delay_removed 0
set ::early_cells 0
set rerouted 0
set diodes_removed 0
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
  set delay_removed [llength [take_off_delay 0.4]]

  # The hold buffers must not take the setup margin that the slow corner has.
  release_scan
  # The antenna diodes come off their nets for the repair, which would
  # otherwise buffer the nets that they push over the fanout limit (in run
  # r14, a chain of three buffers on the slowest path, 0.96 ns). Each goes
  # back on its net afterwards; a diode whose net the repair removed is
  # removed too, and the antenna rounds below add what is then missing.
  set diode_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set iterm [$inst findITerm A]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend diode_pins $iterm [$net getName]
        $iterm disconnect
      }
    }
  }
  # Capacitance keeps 30% margin: the resizer buffers along straight-line
  # trees, and the new routes of the nets it splits are not known here.
  repair_design -slew_margin 10 -cap_margin 30
  # Buffer removal is left out: its slew estimate crashed OpenROAD on run
  # r26's routed database (SIGSEGV in Resizer::stitchTrees).
  repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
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
    # A search frees the paths of the one before it (a crash in r17's ECO),
    # so pins and slacks are read out before the setup searches below, and
    # a pin that is short at both corners gets one delay cell.
    set endpoints [dict create]
    foreach path $short {
      set pin [$path pin]
      set slack [$path slack]
      set name [get_full_name $pin]
      if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 1]} {
        dict set endpoints $name [list $pin $slack]
      }
    }
    dict for {name endpoint} $endpoints {
      lassign $endpoint pin slack
      set hold_slack [format %.3f [expr {$slack * 1e9}]]
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      set setup_slack [expr {[llength $setup_paths] > 0 ? [[lindex $setup_paths 0] slack] : 1.0}]
      if {$setup_slack < 1.5e-9} {
        utl::warn FLW 82 "hold at $name $hold_slack ns, too little setup slack for a delay cell"
        continue
      }
      set terminal [sta::sta_to_db_pin $pin]
      if {$terminal eq "NULL"} {
        utl::warn FLW 87 "hold at port $name $hold_slack ns, left to the chip"
        continue
      }
      lassign [[$terminal getInst] getLocation] x y
      set cell eco_hold_[incr delay_cells]
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $cell -net_name ${cell}_net
      utl::info FLW 92 "hold at $name $hold_slack ns: delay cell $cell"
    }
  }
  hold_scan
  set diodes_removed 0
  foreach {iterm name} $diode_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes_removed
    } else {
      $iterm connect $net
    }
  }
  utl::info FLW 83 "repair done after [elapsed], $delay_cells delay cells, [expr {[llength $diode_pins] / 2}] diodes off their nets during the repair, $diodes_removed removed with their nets"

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
  # Only the nets whose pins changed or moved lose their wires and are
  # routed again; every other net keeps the wires that it was closed with.
  # (Runs up to r14 routed every signal net again along its guides, which
  # in r14 took setup at the slow corner from +0.275 to -0.205 ns.)
  set rerouted 0
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] &&
        [dict get $locations $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  # New nets and nets that the resizer edited may have no wires by now; they
  # are counted with the rest.
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set wires_destroyed 0
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires_destroyed
    }
    incr rerouted
  }
  utl::info FLW 89 "[llength $moved] cells moved in legalization"
  utl::info FLW 84 "$added cells added, $resized resized, $delay_removed clock delay cells removed, $::early_cells added, $rerouted nets to route again ($wires_destroyed with wires left to remove) after [elapsed]"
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
  extract_apart $build_dir/5_2_eco.odb 5_2_eco
  set after [timing_figures after]
  dict set after electrical [lreplace [dict get $after electrical] 2 2 [fanout_violations 8]]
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
puts $summary "cells added $added by the repair ($delay_cells delay cells) and $diodes antenna diodes, resized $resized, $diodes_removed diodes removed with their nets"
puts $summary "nets routed again $rerouted (those whose pins changed or moved)"
puts $summary [format "clock delay cells removed %d and added %d for %d port registers of clk more than 0.4 ns from the mean (%.3f ns)" $delay_removed $::early_cells [expr {[llength $late_ports] / 2}] $mean]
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
