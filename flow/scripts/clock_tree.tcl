# Procedures on the clock tree, shared by the clock tree and routing stages

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc sta_pin {pin} {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc centre_of {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  return [list $x $y]
}

# Loads in two groups along the wider side of their box: split at the
# widest gap between neighbours where that gap is a quarter of the span or
# more, since a far register then gets its own buffer beside it, and in
# halves otherwise.
proc split_loads {loads} {
  set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $loads {list [lindex [[$pin getInst] getLocation] $axis] $pin}]]
  set span [expr {[lindex $keyed end 0] - [lindex $keyed 0 0]}]
  set cut [expr {[llength $keyed] / 2}]
  set widest 0
  for {set k 1} {$k < [llength $keyed]} {incr k} {
    set gap [expr {[lindex $keyed $k 0] - [lindex $keyed [expr {$k - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $k
    }
  }
  if {$span > 0 && $widest >= 0.25 * $span} {
    set cut $widest_at
  }
  set sorted [lmap entry $keyed {lindex $entry 1}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# clock pin slew
# Sign-off holds the clock-pin slew to 150 ps at the typical corner, which is
# about 185 ps at the slow corner on these wires. Each driver whose register
# or clock gate clock pins see more than slow_clock_slew at the slow corner
# is made a size larger. A gate, or a largest buffer whose registers are
# spread so far that the wire itself slows the edge, gets its loads split
# into two groups (split_loads), each behind a buffer at its centre. Up to
# three rounds. The estimate is -placement in the clock tree stage and
# -global_routing in the routing stage, where the routes around the macros
# are known; there each round is routed incrementally.
proc repair_clock_slew {estimate} {
  global slow_clock_slew clock_slew_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $clock_gates -filter "name == CLK"]] {
      if {[get_property $pin slew_max_rise] <= $slow_clock_slew} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set drivers [$driver getInst] $net
        }
      }
    }
    utl::info FLW 54 "clock slew round $round: [dict size $drivers] drivers above $slow_clock_slew ns"
    if {[dict size $drivers] == 0} {
      break
    }
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    # Held buffers that grow are released first, and the estimate is renewed,
    # because a status change leaves the parasitics stale for the resizer.
    # These inner estimates are from placement in both stages: they only
    # keep the resizer's view current, and each round ends with the real one.
    set released {}
    dict for {inst net} $drivers {
      if {[regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] && $size < 16 &&
          [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend released $inst
      }
    }
    estimate_parasitics -placement
    set split_nets {}
    dict for {inst net} $drivers {
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < 16} {
        replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_[dict get {1 2 2 4 4 8 8 16} $size]
        incr clock_slew_cells
      } else {
        lappend split_nets $net
      }
    }

    # A resized cell leaves the estimate stale for insert_buffer.
    estimate_parasitics -placement
    foreach net $split_nets {
      set loads [loads_of $net]
      if {[llength $loads] < 2} {
        continue
      }
      foreach group [split_loads $loads] {
        lassign [centre_of $group] x y
        set name slew_buffer_[incr clock_slew_cells]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap pin $group {sta_pin $pin}] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_clk
      }
    }
    detailed_placement
    foreach inst $released {
      $inst setPlacementStatus FIRM
    }
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics $estimate
  }
}
