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

# slacks of the netlist with the source SDC, per group
set netlist {}
set stream [open $::env(NETLIST_PORTS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength [split $line "\t"]] != 4} {
    fail "$::env(NETLIST_PORTS): unparsed line: $line"
  }
  lassign [split $line "\t"] port direction setup hold
  set group [group_of $port]
  lassign [expr {[dict exists $netlist $group] ? [dict get $netlist $group] : {INF INF}}] worst_setup worst_hold
  dict set netlist $group [list [worst $worst_setup $setup] [worst $worst_hold $hold]]
}
close $stream

# the view's slacks and arcs, per group
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set view {}
set members {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set group [group_of $name]
  dict lappend members $group $port
  lassign [expr {[dict exists $view $group] ? [dict get $view $group] : {INF INF}}] worst_setup worst_hold
  dict set view $group [list [worst $worst_setup [get_property $port slack_max]] [worst $worst_hold [get_property $port slack_min]]]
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

proc show {value} {
  if {$value eq "INF"} {
    return "-"
  }
  return [format %.3f $value]
}

set stream [open $::env(PORT_REPORT) w]
puts $stream "Port timing of $::env(VIEW_LIB) with $::env(VIEW_SDC), against $::env(NETLIST_PORTS)"
puts $stream "Slacks and arcs are in ns. Input arcs are the largest setup and hold constraint of the group, output arcs"
puts $stream "the longest and shortest clock to output. A positive difference means the view is more optimistic than the netlist."
puts $stream ""
puts $stream [format "%-21s %5s %7s %7s %9s %9s %9s %9s %7s %7s" group ports arc_max arc_min setup hold netlist_s netlist_h diff_s diff_h]
set failures {}
set most_setup 0.0
set most_hold 0.0
foreach {group pattern} $groups {
  if {![dict exists $members $group]} {
    lappend failures "no port of group $group in the view"
    continue
  }
  set ports [dict get $members $group]
  set direction [get_property [lindex $ports 0] direction]
  lassign [dict get $view $group] setup hold
  lassign [expr {[dict exists $netlist $group] ? [dict get $netlist $group] : {INF INF}}] netlist_setup netlist_hold
  lassign [arcs $ports $direction] arc_max arc_min
  set differences {}
  foreach figure [list $setup $hold] reference [list $netlist_setup $netlist_hold] side {setup hold} {
    if {($figure eq "INF") != ($reference eq "INF")} {
      lappend failures "$group: $side slack [show $figure] from the view, [show $reference] from the netlist"
      lappend differences "-"
    } elseif {$figure eq "INF"} {
      lappend differences "-"
    } else {
      set difference [expr {$figure - $reference}]
      lappend differences [format %+.3f $difference]
      if {$group ne "resets"} {
        set most_$side [expr {max([set most_$side], $difference)}]
      }
    }
  }
  puts $stream [format "%-21s %5d %7s %7s %9s %9s %9s %9s %7s %7s" $group [llength $ports] $arc_max $arc_min \
    [show $setup] [show $hold] [show $netlist_setup] [show $netlist_hold] {*}$differences]
}
puts $stream "scan_en and scan_mode are held by case analysis, for which OpenSTA gives a slack of 0."
puts $stream "The resets' bound is a set_max_delay, which the view does not carry, so the view times them by its setup arcs at the synchronizers."
puts $stream [format "Beyond the resets the view is optimistic by up to %.3f ns on setup and %.3f ns on hold." $most_setup $most_hold]
foreach failure $failures {
  puts $stream "FAILED: $failure"
}
close $stream

set stream [open $::env(PORT_REPORT)]
puts [read $stream]
close $stream
if {[llength $failures]} {
  fail "[llength $failures] group(s) timed differently by the view, see $::env(PORT_REPORT)"
}
puts "PASS view timing: $corner view loads and times every port group"
