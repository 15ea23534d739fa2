# Final stage: database, DEF, netlist, reports and picture

source flow/scripts/common.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/coarse_gates.tcl
read_db $build_dir/5_2_eco.odb
set ::clock_tree_built 1
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

# checks
set failures {}
if {[catch {check_antennas} antenna_nets]} {
  lappend failures "antenna check could not run: $antenna_nets"
} elseif {$antenna_nets > 0} {
  lappend failures "$antenna_nets nets break the antenna rule"
}
set drc_markers 0
if {[file exists $report_dir/5_2_eco_drc.rpt]} {
  set drc_file [open $report_dir/5_2_eco_drc.rpt]
  set drc_markers [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
} else {
  lappend failures "no router DRC report"
}
if {$drc_markers > 0} {
  lappend failures "$drc_markers router DRC markers"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "$unrouted nets without wires"
}

proc finish {summary failures} {
  if {[llength $failures] == 0} {
    puts $summary "checks: all passed"
  } else {
    foreach failure $failures {
      puts $summary "FAILED: $failure"
    }
  }
  close $summary
  if {[llength $failures] > 0} {
    utl::error FLW 70 "[llength $failures] check(s) failed: [join $failures {; }]"
  }
}

# Extraction needs wires, so an unrouted database ends here.
if {$unrouted > 0} {
  finish [open $report_dir/6_final_summary.rpt w] $failures
}

# timing on extracted parasitics
# The nominal extraction is read at each corner with its capacitance scaled
# as in set_parasitics, through the SPEF's capacitance unit.
set platform_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_rules
write_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef

# Worst slack, total negative slack and failing endpoints, in ns
proc slack_summary {delay corner} {
  set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scenes $corner] {$path slack}]]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set total [expr {$total + [$path slack]}]
    incr failing
  }
  return [list [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
}

set summary [open $report_dir/6_final_summary.rpt w]
puts $summary "routed design in func mode, parasitics extracted with the platform's rules, capacitance scaled by corner, 5% derate"
puts $summary ""
puts $summary [format "%-8s %-6s %10s %10s %8s" check corner "worst ns" "total ns" failing]
foreach delay {max min} check {setup hold} {
  foreach corner {slow fast} {
    lassign [slack_summary $delay $corner] worst total failing
    puts $summary [format "%-8s %-6s %10.3f %10.3f %8d" $check $corner $worst $total $failing]
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
puts $summary [format "electrical violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Clock pin slew is judged at the typical corner, which is not loaded here.
# The slow corner bounds it from above.
set clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
}
foreach pin [get_pins -hierarchical */?_CLK] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
}
puts $summary [format "largest clock pin slew at the slow corner %.3f ns" $clock_slew]
puts $summary ""
report_coarse_gates $summary

# area
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary ""
puts $summary [format "standard cells %d, %.0f um2 without fill, macros %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary ""
puts $summary "router DRC markers $drc_markers"
puts $summary ""

# picture
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/6_final.png

finish $summary $failures
