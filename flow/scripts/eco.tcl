# ECO on the routed database: repair on extracted parasitics

source flow/scripts/common.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# extracted parasitics
# Global-route estimates leave a few tens of ps and some slew limits to the
# routed wires, so the last repair works on the extraction itself, at the
# corner scales that sign-off uses.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco_input.spef
read_corner_spef $build_dir/5_eco_input.spef

set_max_fanout 8 [current_design]
proc timing_line {label} {
  global report_dir
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_eco_electrical_$label.rpt
  return [format "%-8s setup %7.3f ns, hold %7.3f ns, slew %d, capacitance %d, fanout %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set summary [open $report_dir/5_eco_summary.rpt w]
puts $summary "routed design in func mode, extracted parasitics scaled by corner"
puts $summary [timing_line before]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/5_eco_hold_before.rpt

# The repair runs only where the extraction shows a miss. Reading back the
# routed wires of untouched nets stops the detailed router with DRT-1010 on
# short jogs at some pins, so a repaired database is routed again as a
# whole from a new global route, with the same settings as the routing stage.
set misses [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 ||
                  [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                  [sta::max_fanout_violation_count] > 0}]
if {!$misses} {
  puts $summary "no miss, no repair"
  close $summary
  file copy -force $report_dir/5_route_drc.rpt $report_dir/5_eco_drc.rpt
  write_stage 5_eco
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# repair
remove_fillers
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Cells that the repair left alone are locked while the new and resized ones
# are legalized.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master status
    if {$master eq [[$inst getMaster] getName]} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  incr changed
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $summary "cells added or resized $changed"

# route again
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $report_dir/5_eco_congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# The timing after the ECO is read from a new extraction in the final stage.
close $summary
write_stage 5_eco
