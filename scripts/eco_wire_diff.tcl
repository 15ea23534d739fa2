# Routed wires before and after the ECO stage, net by net, with the slack
# change at the pins of the nets whose wires moved. Run once with
# WIRE_DIFF_PHASE=before on 5_route.odb, then with after on 5_2_eco.odb.

source flow/scripts/common.tcl
set phase $::env(WIRE_DIFF_PHASE)
set out_dir $::env(WIRE_DIFF_OUT)
set record $out_dir/5_route_wires.txt
set start_time [clock seconds]
if {$phase eq "before"} {
  set stage 5_route
  set spef_name 5_2_eco_input
} elseif {$phase eq "after"} {
  set stage 5_2_eco
  set spef_name 5_2_eco
} else {
  utl::error FLW 130 "WIRE_DIFF_PHASE is $phase: neither before nor after"
}
set inputs [list $build_dir/$stage.odb $build_dir/${spef_name}_slow.spef $build_dir/${spef_name}_fast.spef]
if {$phase eq "after"} {
  lappend inputs $record
}
foreach file $inputs {
  if {![file exists $file]} {
    utl::error FLW 131 "$file is missing"
  }
}

# The corner files are the scaled copies that the ECO stage wrote from its
# extractions, read as they are.
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${spef_name}_$corner.spef
}
set block [ord::get_db_block]

# wire forms
# Tcl has no working wire decoder in this build, so a wire is read as its
# encoding, one opcode and datum per entry. An unchanged wire keeps the same
# sequence. The sorted entries without the junction references, which are
# indices into the sequence, give the same form for a wire written again in
# another order.
proc wire_forms {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {{} {}}
  }
  set sequence {}
  set entries {}
  for {set k 0} {$k < [$wire length]} {incr k} {
    set opcode [$wire getOpcode $k]
    set entry "$opcode:[$wire getData $k]"
    lappend sequence $entry
    if {($opcode & 0x1f) != 2} {
      lappend entries $entry
    }
  }
  return [list [join $sequence] [join [lsort $entries]]]
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Worst setup and hold slack through a pin in ns, empty when unconstrained
proc pin_slacks {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 132 "pin $name not found by the timer"
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set value [get_property $pin $property]
    lappend slacks [expr {abs($value) > 1e6 ? "" : $value}]
  }
  return $slacks
}

proc is_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

if {$phase eq "before"} {
  file mkdir $out_dir
  set file [open $record.new w]
  foreach inst [$block getInsts] {
    puts $file [list inst [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] [[$inst getMaster] getName]]
  }
  set nets 0
  foreach net [$block getNets] {
    if {![is_signal $net]} {
      continue
    }
    set pins [net_pins $net]
    set slacks [lmap pin $pins {list $pin {*}[pin_slacks $pin]}]
    puts $file [list net [$net getName] $pins [wire_forms $net] $slacks]
    incr nets
  }
  close $file
  file rename -force $record.new $record
  utl::info FLW 133 "$nets nets recorded from $stage.odb in [expr {[clock seconds] - $start_time}] s"
  exit
}

# comparison
set cells [dict create]
set before_nets [dict create]
set file [open $record]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    dict set cells [lindex $line 1] [lrange $line 2 3]
  } elseif {[lindex $line 0] eq "net"} {
    dict set before_nets [lindex $line 1] [lrange $line 2 4]
  } else {
    utl::error FLW 134 "unparsed line in $record: [string range $line 0 80]"
  }
}
close $file
if {[dict size $before_nets] == 0} {
  utl::error FLW 135 "$record holds no nets"
}

# A net counts as rerouted by the stage when its pins changed or one of its
# cells was added, moved or resized, as the stage itself selects them.
set stage_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [list {*}[$inst getLocation] [$inst getOrient]] [[$inst getMaster] getName]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    dict set stage_cells $name 1
  }
}

set counts [dict create compared 0 unchanged 0 reordered 0 moved 0 "pins or cells changed" 0 \
  "pins or cells changed, wires same" 0 created 0 removed 0]
set moved_nets {}
set after_names [dict create]
foreach net [$block getNets] {
  if {![is_signal $net]} {
    continue
  }
  set name [$net getName]
  dict set after_names $name 1
  if {![dict exists $before_nets $name]} {
    dict incr counts created
    continue
  }
  dict incr counts compared
  lassign [dict get $before_nets $name] pins forms
  lassign $forms sequence entries
  lassign [wire_forms $net] new_sequence new_entries
  set by_stage [expr {$pins ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $stage_cells [[$iterm getInst] getName]]} {
      set by_stage 1
    }
  }
  if {$by_stage} {
    dict incr counts [expr {$sequence eq $new_sequence ? "pins or cells changed, wires same" : "pins or cells changed"}]
  } elseif {$sequence eq $new_sequence} {
    dict incr counts unchanged
  } elseif {$entries eq $new_entries} {
    dict incr counts reordered
  } else {
    dict incr counts moved
    lappend moved_nets $name
  }
}
dict for {name entry} $before_nets {
  if {![dict exists $after_names $name]} {
    dict incr counts removed
  }
}

# slack change at the pins of the moved nets, after less before
set worst [dict create]
foreach check {setup hold} {
  dict set worst $check loss [list 0.0 "" ""]
  dict set worst $check gain [list 0.0 "" ""]
  dict set worst $check least [list 1e9 "" ""]
}
foreach name $moved_nets {
  lassign [dict get $before_nets $name] pins forms slacks
  foreach entry $slacks {
    lassign $entry pin setup_before hold_before
    lassign [pin_slacks $pin] setup_after hold_after
    foreach check {setup hold} before [list $setup_before $hold_before] after [list $setup_after $hold_after] {
      if {$before eq "" || $after eq ""} {
        continue
      }
      set change [expr {$after - $before}]
      if {$after < [lindex [dict get $worst $check least] 0]} {
        dict set worst $check least [list $after $pin "$before -> $after"]
      }
      if {$change < [lindex [dict get $worst $check loss] 0]} {
        dict set worst $check loss [list $change $pin "$before -> $after"]
      }
      if {$change > [lindex [dict get $worst $check gain] 0]} {
        dict set worst $check gain [list $change $pin "$before -> $after"]
      }
    }
  }
}

set report [open $out_dir/eco_wire_diff.rpt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "# Generated by scripts/eco_wire_diff.tcl from $build_dir, 5_route.odb against 5_2_eco.odb"
say ""
say "signal nets by their routed wires"
dict for {kind count} $counts {
  say [format "%-40s %8d" $kind $count]
}
say ""
say "slack change at the pins of the moved nets, ns, 5_2_eco_input and 5_2_eco extractions, func mode"
say "(least: the smallest slack after the stage at any of those pins, in place of a change)"
say [format "%-6s %-5s %9s %-50s %s" check sense change pin "before -> after"]
foreach check {setup hold} {
  foreach sense {loss gain least} {
    lassign [dict get $worst $check $sense] change pin values
    say [format "%-6s %-5s %9.4f %-50s %s" $check $sense $change $pin $values]
  }
}
say ""
say "comparison run time [expr {[clock seconds] - $start_time}] s"
close $report
