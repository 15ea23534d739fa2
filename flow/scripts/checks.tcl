# Checks on the placed design

source flow/scripts/common.tcl
read_db $build_dir/3_place.odb
read_constraints $func_sdc
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set failures {}

# constraints
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $setup_log]} {
  lappend failures "unconstrained endpoints"
}
if {[regexp -line {^Warning: (.*)$} $setup_log -> first]} {
  lappend failures "check_setup: $first"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros in the database, 8 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  set wrapper [lindex [split $name ./] 0]
  set key arrangement_$wrapper
  if {![info exists $key]} {
    lappend failures "$name has no place in the arrangement"
  } elseif {[$inst getOrient] ne [lindex [set $key] 3]} {
    lappend failures "$name is [$inst getOrient], [lindex [set $key] 3] expected"
  }
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "$name/[[$pin getMTerm] getName] is not on $expected"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  lappend failures "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}

# timing
# Endpoints are grouped by unit: the instance name up to its first slash for
# the u_* units, up to its first dot for the SRAM wrappers in the top.
proc unit_of {pin_name} {
  if {[regexp {^(u_[^/]+)/} $pin_name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z_0-9]+)\.} $pin_name -> unit]} {
    return $unit
  }
  if {[string first / $pin_name] < 0} {
    return ports
  }
  return top
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin_name [get_full_name [$path pin]]
  set slack [$path slack]
  set unit [unit_of $pin_name]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin_name]
  }
}

if {[dict size $worst] == 0} {
  lappend failures "no timed endpoint"
}

set summary [open $report_dir/3_place_summary.rpt w]
puts $summary "worst setup slack by unit: slow and fast corner, 5% derate, ideal clocks, placement parasitics"
puts $summary [format "%-20s %10s  %s" unit "slack ns" endpoint]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin_name
  puts $summary [format "%-20s %10.3f  %s" $unit [expr {$slack * 1e9}] $pin_name]
}
puts $summary ""
puts $summary [format "worst setup slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "total negative slack %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

puts $summary ""
puts $summary "SRAM read paths, DOUT to the read register"
foreach inst $macros {
  set path [lindex [find_timing_paths -path_delay max -from [get_pins [$inst getName]/A_DOUT*]] 0]
  puts $summary [format "%-22s %10.3f  %s" [$inst getName] [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [unit_of [$inst getName]/]
}
puts $summary ""
puts $summary "instances by unit"
foreach unit [lsort [dict keys $counts]] {
  puts $summary [format "%-20s %7d" $unit [dict get $counts $unit]]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/3_place_worst.rpt
dict for {unit entry} $worst {
  report_checks -path_delay max -to [lindex $entry 1] -format full_clock_expanded >> $report_dir/3_place_units.rpt
}
foreach inst $macros {
  report_checks -path_delay max -from [get_pins [$inst getName]/A_DOUT*] -format full_clock_expanded >> $report_dir/3_place_sram.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
puts $summary ""
puts $summary [format "electrical violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts $summary ""
puts $summary [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "standard cells %.0f um2 in %d instances, macros %.0f um2" \
  $cell_area [expr {[llength [$block getInsts]] - [llength $macros]}] $macro_area]
puts $summary [format "utilization %.1f%%" [expr {100.0 * $utilization}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $summary [format "%-22s %-3s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $summary ""
if {[llength $failures] == 0} {
  puts $summary "checks: all passed"
} else {
  foreach failure $failures {
    puts $summary "FAILED: $failure"
  }
}
close $summary

# picture
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/3_place.png

if {[llength $failures] > 0} {
  utl::error FLW 30 "[llength $failures] check(s) failed: [join $failures {; }]"
}
