# Port timing of one corner's Liberty view against the netlist timed with the source SDC, in OpenSTA

proc fail {message} {
  puts "FAIL view timing: $message"
  exit 1
}

foreach name {CORNER VIEW_LIB VIEW_VERILOG VIEW_SDC CELL_LIB NETLIST_PORTS PORT_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
foreach name {VIEW_LIB VIEW_VERILOG VIEW_SDC CELL_LIB NETLIST_PORTS} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
set work_dir [file dirname $::env(PORT_REPORT)]
file mkdir $work_dir

# libraries
# The kit's cells are read for the SDC's driving cell.
if {[catch {read_liberty $::env(CELL_LIB)} message]} {
  fail "$::env(CELL_LIB) does not load: $message"
}
sta::redirect_string_begin
set failed [catch {read_liberty $::env(VIEW_LIB)} message]
set log [sta::redirect_string_end]
if {$failed || [regexp -line {^(Error|Warning)} $log]} {
  fail "$::env(VIEW_LIB) does not load: $message [string trim $log]"
}
if {[llength [get_lib_cells -quiet */candytuft_mf]] != 1} {
  fail "$::env(VIEW_LIB) has no cell candytuft_mf"
}

# one-instance netlist with the ports of the Verilog view
set stream [open $::env(VIEW_VERILOG)]
set declarations {}
set names {}
set bits 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction high low name]} {
    lappend declarations "  $direction [expr {$high ne "" ? "\[$high:$low\] " : ""}]$name;"
    lappend names $name
    incr bits [expr {$high ne "" ? abs($high - $low) + 1 : 1}]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $stream
if {!$bits} {
  fail "no port declarations in $::env(VIEW_VERILOG)"
}
set top $work_dir/view_top_$corner.v
set stream [open $top w]
puts $stream "module candytuft_mf_view_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  candytuft_mf block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $stream "endmodule"
close $stream
sta::redirect_string_begin
set failed [catch {
  read_verilog $top
  link_design candytuft_mf_view_top
} message]
set log [sta::redirect_string_end]
if {$failed || [regexp -line {^(Error|Warning)} $log]} {
  fail "the view's cell does not link to the Verilog view's ports: $message [string trim $log]"
}
if {[llength [get_ports *]] != $bits} {
  fail "[llength [get_ports *]] ports in the one-instance netlist, $bits in the Verilog view"
}

# constraints
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEW_SDC)} message]
set log [sta::redirect_string_end]
if {$failed || [regexp -line {^(Error|Warning)} $log]} {
  fail "$::env(VIEW_SDC) does not apply to the view: $message [string trim $log]"
}

# port groups of the SDC
set groups {
  "beam input"          {^s_axis_(tdata|tuser)\[\d+\]$|^s_axis_(tlast|tvalid)$}
  "beam TREADY"         {^s_axis_tready$}
  "detection output"    {^m_axis_tdata\[\d+\]$|^m_axis_(tlast|tvalid)$}
  "detection TREADY"    {^m_axis_tready$}
  "register inputs"     {^reg_(req|we|addr\[\d+\]|wdata\[\d+\])$}
  "register outputs"    {^reg_(ack|rdata\[\d+\])$}
  "scan inputs, clk"    {^scan_in\[[0-6]\]$}
  "scan outputs, clk"   {^scan_out\[[0-6]\]$}
  "scan input, cpu_clk" {^scan_in\[7\]$}
  "scan output, cpu_clk" {^scan_out\[7\]$}
  "resets"              {^(rst_n|cpu_rst_n)$}
  "test controls"       {^scan_(en|mode)$}
}

proc group_of {port} {
  foreach {group pattern} $::groups {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  fail "port $port is in no group"
}

# worst of two slacks, INF for none
proc worst {a b} {
  if {$a eq "INF"} {
    return $b
  }
  if {$b eq "INF"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

# port slacks of the netlist with the source SDC
set netlist {}
set stream [open $::env(NETLIST_PORTS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength [split $line "\t"]] != 8} {
    fail "$::env(NETLIST_PORTS): unparsed line: $line"
  }
  foreach figure [lrange [split $line "\t"] 2 end] {
    if {$figure ne "INF" && ![string is double -strict $figure]} {
      fail "$::env(NETLIST_PORTS): unparsed line: $line"
    }
  }
  dict set netlist [lindex [split $line "\t"] 0] [lrange [split $line "\t"] 2 end]
}
close $stream
if {![dict size $netlist]} {
  fail "no port slacks in $::env(NETLIST_PORTS)"
}

# A view is failed where it is more optimistic than this at any port, on
# either side.
set limit 0.010

# Each port's slack in the view against the netlist, for rising and falling
# data apart. At an output, setup and hold slack follow the longest and
# shortest clock to output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set failures {}
set members {}
set summary {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set group [group_of $name]
  dict lappend members $group $port
  if {![dict exists $netlist $name]} {
    lappend failures "$name is not in $::env(NETLIST_PORTS)"
    continue
  }
  set direction [get_property $port direction]
  set sides [expr {$direction eq "input" ? {setup hold} : {{longest clock to output} {shortest clock to output}}}]
  lassign [expr {[dict exists $summary $group] ? [dict get $summary $group] : {INF INF INF INF {} {} {} {}}}] \
    setup hold netlist_setup netlist_hold high_setup low_setup high_hold low_hold
  lassign [dict get $netlist $name] reference_setup reference_hold
  set setup [worst $setup [get_property $port slack_max]]
  set hold [worst $hold [get_property $port slack_min]]
  set netlist_setup [worst $netlist_setup $reference_setup]
  set netlist_hold [worst $netlist_hold $reference_hold]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} reference [lrange [dict get $netlist $name] 2 end] \
      side [list [lindex $sides 0] [lindex $sides 0] [lindex $sides 1] [lindex $sides 1]] \
      edge {rising falling rising falling} high {high_setup high_setup high_hold high_hold} low {low_setup low_setup low_hold low_hold} {
    set figure [get_property $port $property]
    if {($figure eq "INF") != ($reference eq "INF")} {
      lappend failures "$name: $side slack of $edge data $figure ns in the view, $reference ns in the netlist"
    } elseif {$figure ne "INF"} {
      set difference [expr {$figure - $reference}]
      set $high [expr {[set $high] eq "" ? $difference : max([set $high], $difference)}]
      set $low [expr {[set $low] eq "" ? $difference : min([set $low], $difference)}]
      if {$difference > $limit} {
        lappend failures [format "%s: %s slack of %s data %.3f ns in the view, %.3f ns in the netlist, optimistic by %.3f ns" \
          $name $side $edge $figure $reference $difference]
      }
    }
  }
  dict set summary $group [list $setup $hold $netlist_setup $netlist_hold $high_setup $low_setup $high_hold $low_hold]
}
dict for {name slacks} $netlist {
  if {[llength [get_ports -quiet $name]] != 1} {
    lappend failures "$name of $::env(NETLIST_PORTS) is not a port of the view"
  }
}

# Inputs give the model's setup and hold constraint, outputs its clock to
# output delay at the SDC's load, each the largest of the group.
proc arcs {ports direction} {
  set found {}
  foreach side {max min} {
    set value ""
    foreach port $ports {
      set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $side] : [find_timing_paths -to $port -path_delay $side]}]
      foreach path_end $ends {
        if {$direction eq "input"} {
          set figure [expr {[$path_end margin] * 1e9}]
        } else {
          set figure [expr {[$path_end data_arrival_time] * 1e9}]
        }
        set value [expr {$value eq "" ? $figure : max($value, $figure)}]
      }
    }
    if {$value eq ""} {
      lappend found "-"
    } else {
      lappend found [format %.3f $value]
    }
  }
  return $found
}

proc show {value {digits 3}} {
  if {$value eq "INF" || $value eq ""} {
    return "-"
  }
  if {$digits == 4} {
    return [format %+.4f $value]
  }
  return [format %.3f $value]
}

set stream [open $::env(PORT_REPORT) w]
puts $stream "Port timing of $::env(VIEW_LIB) with $::env(VIEW_SDC), against $::env(NETLIST_PORTS)"
puts $stream "Slacks and arcs are in ns. Input arcs are the largest setup and hold constraint of the group, output arcs"
puts $stream "the longest and shortest clock to output. Differences are the view's slack less the netlist's for each port and"
puts $stream "each data edge, the largest and smallest of the group. A positive difference means the view is more optimistic,"
puts $stream [format "and one above %.3f ns fails the view. At outputs, setup and hold follow the longest and shortest clock to output." $limit]
puts $stream ""
puts $stream [format "%-21s %5s %7s %7s %9s %9s %9s %9s %8s %8s %8s %8s" group ports arc_max arc_min setup hold \
  netlist_s netlist_h ds_max ds_min dh_max dh_min]
set most_setup ""
set most_hold ""
foreach {group pattern} $groups {
  if {![dict exists $members $group]} {
    lappend failures "no port of group $group in the view"
    continue
  }
  set ports [dict get $members $group]
  lassign [arcs $ports [get_property [lindex $ports 0] direction]] arc_max arc_min
  lassign [dict get $summary $group] setup hold netlist_setup netlist_hold high_setup low_setup high_hold low_hold
  if {$high_setup ne ""} {
    set most_setup [expr {$most_setup eq "" ? $high_setup : max($most_setup, $high_setup)}]
  }
  if {$high_hold ne ""} {
    set most_hold [expr {$most_hold eq "" ? $high_hold : max($most_hold, $high_hold)}]
  }
  puts $stream [format "%-21s %5d %7s %7s %9s %9s %9s %9s %8s %8s %8s %8s" $group [llength $ports] $arc_max $arc_min \
    [show $setup] [show $hold] [show $netlist_setup] [show $netlist_hold] \
    [show $high_setup 4] [show $low_setup 4] [show $high_hold 4] [show $low_hold 4]]
}
puts $stream "scan_en and scan_mode are held by case analysis, for which OpenSTA gives a slack of 0."
puts $stream [format "The view is optimistic by at most %s ns on setup and %s ns on hold." [show $most_setup 4] [show $most_hold 4]]
foreach failure $failures {
  puts $stream "FAILED: $failure"
}
close $stream

set stream [open $::env(PORT_REPORT)]
puts [read $stream]
close $stream
if {[llength $failures]} {
  fail "[llength $failures] failure(s), see $::env(PORT_REPORT)"
}
puts "PASS view timing: $corner view loads and is within $limit ns of the netlist at every port"
