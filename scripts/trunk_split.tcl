# Always-on clock trunk split by the units it feeds, for scripts/trunk_split.py

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# parasitics
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# The unit of a cell is its leading instance name, which ends at the first
# hierarchy separator. Cells at the top level go to "top".
proc unit_of {name} {
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return top
}

proc power_of {inst} {
  return [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
}

proc is_clock_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# trunk walk
# Below a trunk net, the sinks counted are the fine gates, the clock pins of
# ungated registers and the SRAM branch buffers. Antenna diodes are passed
# over. A sink of any other kind stops the script, since its power would
# otherwise go unassigned.
set block [ord::get_db_block]
set trunk_cells {}
set gate_cells {}
set sink_cache [dict create]

proc net_sinks {net} {
  global sink_cache trunk_cells gate_cells
  if {$net eq "NULL"} {
    return [dict create]
  }
  set key [$net getName]
  if {[dict exists $sink_cache $key]} {
    return [dict get $sink_cache $key]
  }
  set sinks [dict create]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} {
      continue
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend gate_cells $inst
      dict incr sinks "[unit_of $name] gate"
    } elseif {[string match *_clock_buffer $name]} {
      dict incr sinks "[regsub {_clock_buffer$} $name {}] sram"
    } elseif {[is_clock_buffer $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        dict set ::parent_net [$output getName] $key
      }
      set below [net_sinks $output]
      lappend trunk_cells [list $inst $below $key]
      dict for {sink count} $below {
        dict incr sinks $sink $count
      }
    } elseif {[regexp {^sg13g2_s?df} $master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend ::flop_cells $inst
      dict incr sinks "[unit_of $name] flop"
    } elseif {$master eq "sg13g2_dllrq_1" && [[$pin getMTerm] getName] eq "GATE_N"} {
      # scan lockup latches, clocked like the flops of their gate group
      lappend ::flop_cells $inst
      dict incr sinks "[unit_of $name] flop"
    } else {
      puts "TRUNK-SPLIT ERROR: clock sink of unknown kind [$inst getName] ($master, pin [[$pin getMTerm] getName])"
      exit 1
    }
  }
  dict set sink_cache $key $sinks
  return $sinks
}

set flop_cells {}
set parent_net [dict create]
foreach port {clk cpu_clk} {
  net_sinks [[$block findBTerm $port] getNet]
}

# records
# Power is internal, switching, leakage and total in watts. A dummy load has
# no sinks of its own and goes with the nearest net above it that has some.
proc add {name key value} {
  upvar #0 $name table
  if {[dict exists $table $key]} {
    dict set table $key [expr {[dict get $table $key] + $value}]
  } else {
    dict set table $key $value
  }
}

foreach table {trunk_power trunk_count trunk_by_sinks gate_power gate_count flop_power flop_count logic_power units} {
  set $table [dict create]
}
foreach entry $trunk_cells {
  lassign $entry inst sinks input
  while {[dict size $sinks] == 0 && [dict exists $parent_net $input]} {
    set input [dict get $parent_net $input]
    set sinks [dict get $sink_cache $input]
  }
  set power [power_of $inst]
  puts "trunk [$inst getName] [[$inst getMaster] getName] $power $sinks"

  # whole cells by their only unit, and every cell split by sink count
  set total [lindex $power 3]
  set owners [dict create]
  set count 0
  dict for {sink number} $sinks {
    dict incr owners [lindex $sink 0] $number
    incr count $number
  }
  if {[dict size $owners] == 1} {
    set owner [lindex [dict keys $owners] 0]
  } else {
    set owner shared
  }
  add trunk_power $owner $total
  add trunk_count $owner 1
  dict set units $owner 1
  dict for {unit number} $owners {
    add trunk_by_sinks $unit [expr {$total * $number / double($count)}]
    dict set units $unit 1
  }
}
foreach inst $gate_cells {
  set power [power_of $inst]
  set unit [unit_of [$inst getName]]
  puts "gate [$inst getName] [[$inst getMaster] getName] $power [[[$inst findITerm GCLK] getNet] getName]"
  add gate_power $unit [lindex $power 3]
  add gate_count $unit 1
  dict set units $unit 1
}
foreach inst $flop_cells {
  set power [power_of $inst]
  set unit [unit_of [$inst getName]]
  puts "flop [$inst getName] [[$inst getMaster] getName] $power"
  add flop_power $unit [lindex $power 3]
  add flop_count $unit 1
  dict set units $unit 1
}

# Every other cell outside the clock network, by unit and by class, the
# way report_power groups them. The cells below the fine gates and on the
# SRAM branches belong to the clock network too, so they are walked first.
set clock_network [dict create]
foreach entry $trunk_cells {
  dict set clock_network [[lindex $entry 0] getName] 1
}

proc mark_below {net} {
  global clock_network
  if {$net eq "NULL"} {
    return
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [dict exists $clock_network [$inst getName]]} {
      continue
    }
    if {[is_clock_buffer [[$inst getMaster] getName]]} {
      dict set clock_network [$inst getName] 1
      mark_below [[$inst getFirstOutput] getNet]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$pin getMTerm] getName] eq "CLK"} {
      # a fine gate below a coarse gate, which report_power counts as clock
      dict set clock_network [$inst getName] 1
      mark_below [[$inst findITerm GCLK] getNet]
    }
  }
}

foreach inst $gate_cells {
  dict set clock_network [$inst getName] 1
  mark_below [[$inst findITerm GCLK] getNet]
}
foreach inst [$block getInsts] {
  if {[string match *_clock_buffer [$inst getName]]} {
    dict set clock_network [$inst getName] 1
    mark_below [[$inst getFirstOutput] getNet]
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $clock_network $name] || [$master isBlock] || ![string match sg13g2_* [$master getName]]} {
    continue
  }
  set class [expr {[regexp {^sg13g2_(s?df|dl[lh])} [$master getName]] ? "sequential" : "combinational"}]
  set unit [unit_of $name]
  add logic_power "$unit $class" [lindex [power_of $inst] 3]
  dict set units $unit 1
}

# table
proc value {name key} {
  upvar #0 $name table
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

puts [format "%-22s %9s %6s %9s %9s %6s %9s %6s %9s %9s" unit "trunk mW" cells "by sinks" "gates mW" gates \
  "flops mW" flops "comb mW" "seq mW"]
foreach unit [lsort [dict keys $units]] {
  puts [format "split %-16s %9.6f %6d %9.6f %9.6f %6d %9.6f %6d %9.6f %9.6f" $unit \
    [expr {1e3 * [value trunk_power $unit]}] [value trunk_count $unit] [expr {1e3 * [value trunk_by_sinks $unit]}] \
    [expr {1e3 * [value gate_power $unit]}] [value gate_count $unit] \
    [expr {1e3 * [value flop_power $unit]}] [value flop_count $unit] \
    [expr {1e3 * [value logic_power "$unit combinational"]}] [expr {1e3 * [value logic_power "$unit sequential"]}]]
}
puts "TRUNK-SPLIT END"
