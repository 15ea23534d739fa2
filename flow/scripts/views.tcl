# Hand-off views of the final layout, one corner and one step per OpenROAD run

set design candytuft_mf
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set report_dir $views_dir/reports
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set spef $views_dir/${design}_$corner.spef
set standalone_sdc $views_dir/${design}_${mode}_$corner.sdc
set netlist_ports $report_dir/ports_${mode}_${corner}_netlist.rpt
file mkdir $report_dir

# Parasitics are the flow's nominal extraction, with capacitance scaled at
# each corner as the flow scales it (corner_cap_scale in common.tcl). The
# scale goes into the SPEF's capacitance unit, which every reader applies.
if {$step eq "parasitics"} {
  set file [open flow/scripts/common.tcl]
  set common [read $file]
  close $file
  if {![regexp -line {^set corner_cap_scale \{([^\}]*)\}$} $common -> scales]} {
    error "no corner_cap_scale in flow/scripts/common.tcl"
  }
  set scale [expr {[dict exists $scales $corner] ? [dict get $scales $corner] : 1.0}]
  set file [open $build_dir/6_final.spef]
  set text [read $file]
  close $file
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$build_dir/6_final.spef has no capacitance unit of 1 PF"
  }
  set file [open $spef.new w]
  puts -nonewline $file $text
  close $file
  file rename -force $spef.new $spef
  puts "wrote $spef with capacitance scaled by $scale"
  exit
}

# Corner-independent views. Decap cells are spacers in the kit's LEF like
# the fill cells, but they hold devices that LVS sees, so only the fill
# cells are left out of the netlists.
if {$step eq "physical"} {
  read_db $build_dir/6_final.odb
  set fill_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER" && [string match sg13g2_fill_* [$master getName]]} {
        lappend fill_masters [$master getName]
      }
    }
  }
  if {![llength $fill_masters]} {
    error "no fill cell masters in the database"
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells $fill_masters $views_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $views_dir/${design}_pg.v
  puts "fill cells left out of the netlists: $fill_masters"
  exit
}

# Each corner is timed in an OpenROAD run of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
set raw_model $report_dir/model_${corner}_raw.lib

# write_timing_model sets the SDC's derates aside while it writes, so the
# setup and hold constraints lose the early and late split of the block's
# own clock and data paths. A chip derates the view's clock-to-output arcs
# but never its constraints. The model is also written without driving
# cells, and the sharp edge at the clock port makes its arcs short. So the
# raw model is timed here as the chip will time it, with the standalone SDC
# in sta, and every arc of a port is moved by the optimism measured against
# the netlist's port slacks.
if {$step eq "correct"} {
  if {[catch {read_liberty $raw_model} message]} {
    error "$raw_model does not load: $message"
  }

  # one-instance netlist with the ports of the Verilog view
  set stream [open $views_dir/$design.v]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  set top $report_dir/model_${corner}_top.v
  set stream [open $top w]
  puts $stream "module ${design}_view_top ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design ${design}_view_top
  sta::redirect_string_begin
  set failed [catch {read_sdc $standalone_sdc} message]
  set log [sta::redirect_string_end]
  if {$failed || [regexp -line {^(Error|Warning)} $log]} {
    error "$standalone_sdc does not apply to the raw model: $message $log"
  }

  # The chip scales a clock-to-output arc by the cell derate, so a move of
  # the arc changes the port's slack by that factor.
  set file [open $standalone_sdc]
  set sdc_text [read $file]
  close $file
  foreach side {late early} {
    if {[regexp -all -line "^set_timing_derate -$side (\\S+) -cell_delay\$" $sdc_text] != 1} {
      error "$standalone_sdc: no single -$side cell derate"
    }
    regexp -line "^set_timing_derate -$side (\\S+) -cell_delay\$" $sdc_text -> derate_$side
  }

  set netlist {}
  set stream [open $netlist_ports]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength [split $line "\t"]] != 8} {
      error "$netlist_ports: unparsed line: $line"
    }
    dict set netlist [lindex [split $line "\t"] 0] [lrange [split $line "\t"] 4 end]
  }
  close $stream

  # Optimism is the view's slack less the netlist's, for rising and falling
  # data apart. A constraint moves by its own optimism. A clock-to-output
  # arc moves to end the setup optimism, or else the hold optimism, and the
  # other side is left to the check.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set shifts {}
  set table [list "# port\tdirection\tedge\tsetup_optimism_ns\thold_optimism_ns\tsetup_shift_ns\thold_shift_ns\toutput_shift_ns"]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {![dict exists $netlist $name]} {
      error "$name is not in $netlist_ports"
    }
    set optimism {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} reference [dict get $netlist $name] {
      set figure [get_property $port $property]
      if {($figure eq "INF") != ($reference eq "INF")} {
        error "$name: $property $figure in the raw model, $reference in the netlist"
      }
      # Differences below the comparison's resolution (0.0005 ns) are rounding.
      lappend optimism [expr {$figure eq "INF" || abs($figure - $reference) < 0.0005 ? 0.0 : $figure - $reference}]
    }
    foreach edge {rise fall} setup [lrange $optimism 0 1] hold [lrange $optimism 2 3] {
      set moves {0.0 0.0 0.0}
      if {[get_property $port direction] eq "input"} {
        set moves [list [expr {max($setup, 0.0)}] [expr {max($hold, 0.0)}] 0.0]
      } elseif {$setup > 0.0} {
        lset moves 2 [expr {$setup / $derate_late}]
      } elseif {$hold > 0.0} {
        lset moves 2 [expr {-$hold / $derate_early}]
      }
      dict set shifts $name $edge $moves
      lappend table [format "%s\t%s\t%s\t%+.4f\t%+.4f\t%.4f\t%.4f\t%+.4f" \
        $name [get_property $port direction] $edge $setup $hold {*}$moves]
    }
  }

  # Every values line of a constraint or delay table under a moved port is
  # rewritten. Transitions and the clock tree paths stay as written.
  set file [open $raw_model]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set pin ""
  set kind ""
  set group ""
  set moved {}
  set output [list "/* Generated by flow/scripts/views.tcl: $raw_model with each port's measured optimism against $netlist_ports removed; do not edit */"]
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    }
    regexp {^\s*timing_type : (\w+);} $line -> kind
    regexp {^\s*(\w+)\([^)]*\) \{$} $line -> group
    if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail] && [dict exists $shifts $pin]
        && [regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $group -> edge output_edge]} {
      set edge_moved [expr {$edge ne "" ? $edge : $output_edge}]
      lassign [dict get $shifts $pin $edge_moved] setup hold delay
      set move ""
      if {[regexp {^setup_} $kind] && $edge ne ""} {
        set move $setup
      } elseif {[regexp {^hold_} $kind] && $edge ne ""} {
        set move $hold
      } elseif {[regexp {^(rising|falling)_edge$} $kind] && $output_edge ne ""} {
        set move $delay
      }
      if {$move ne ""} {
        set line "$head[join [lmap number [split $numbers ,] {format %.5f [expr {$number + $move}]}] ,]$tail"
        dict set moved $pin $edge_moved 1
      }
    }
    lappend output $line
  }
  dict for {name edges} $shifts {
    dict for {edge moves} $edges {
      if {([lindex $moves 0] > 0 || [lindex $moves 1] > 0 || [lindex $moves 2] != 0) && ![dict exists $moved $name $edge]} {
        error "$raw_model: optimism of [join $moves /] ns at $name, $edge, but no arc to move"
      }
    }
  }
  set file [open $views_dir/${design}_$corner.lib.new w]
  puts $file [join $output "\n"]
  close $file
  set file [open $report_dir/model_${corner}_correction.rpt w]
  puts $file [join $table "\n"]
  close $file
  file rename -force $views_dir/${design}_$corner.lib.new $views_dir/${design}_$corner.lib
  puts "wrote $views_dir/${design}_$corner.lib, [dict size $moved] ports moved"
  exit
}

foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $build_dir/6_final.odb
read_spef $spef

# A name that matches nothing only gives a warning in OpenSTA, so every
# warning while reading a generated SDC stops the run.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    error "$warnings warning(s) while reading $file"
  }
}

# Worst setup and hold slack at every data port, then the same for rising
# and falling data, as a tab-separated table
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $file w]
  puts $stream "# port\tdirection\tsetup_ns\thold_ns\tsetup_rise_ns\tsetup_fall_ns\thold_rise_ns\thold_fall_ns"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set row [list $name [get_property $port direction]]
    foreach property {slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [get_property $port $property]
    }
    puts $stream [join $row "\t"]
  }
  close $stream
}

source [file dirname [info script]]/standalone_sdc.tcl

# Reference of one port-delay variable: the early and late arrival at its
# reference pin, or zero for an ideal clock
proc view_reference {variable clock} {
  set words [expr {[info exists ::$variable] ? [set ::$variable] : [at_mean_arrival $clock]}]
  if {[llength $words] == 4} {
    set pin [lindex $words 3]
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return [list 0.0 0.0 "none (ideal clock)"]
}

# Port budgets in the SDC count from a reference register's clock pin. The
# standalone SDC gives them as figures from the clock source instead: an
# input delay adds the reference pin's late arrival (-max) or early arrival
# (-min), and an output delay subtracts it, as OpenSTA times a reference pin.
# The compare step shows that both give the same slack at every port.
if {$step eq "constraints"} {
  set source_sdc flow/constraints/${design}_$mode.sdc
  if {[info exists ::env(VIEW_SOURCE_SDC)]} {
    set source_sdc $::env(VIEW_SOURCE_SDC)
  }
  set ::clock_tree_built 1
  read_sdc $source_sdc
  write_port_slacks $netlist_ports

  set file [open $source_sdc]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set output [list "# Generated by flow/scripts/views.tcl from $source_sdc on $build_dir/6_final.odb, $corner corner; do not edit"]
  lappend output {*}[standalone_sdc_lines $source_sdc [lrange $lines 1 end] view_reference]
  set file [open $standalone_sdc.new w]
  puts $file [join $output "\n"]
  close $file
  file rename -force $standalone_sdc.new $standalone_sdc

  # Clock arrival at the register and macro clock pins, each pin taken
  # midway between its early and late arrival as sign-off's mean is.
  if {$mode eq "func"} {
    set stream [open $report_dir/clocks_$corner.rpt w]
    puts $stream "# clock\tregisters\tmacro_pins\tmacro_earliest_ns\tearliest_ns\tmean_ns\tlatest_ns\tskew_ns"
    foreach clock [all_clocks] {
      set register_arrivals {}
      set macro_arrivals {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
          lappend macro_arrivals $arrival
        } else {
          lappend register_arrivals $arrival
        }
      }
      set earliest [tcl::mathfunc::min {*}$register_arrivals]
      set latest [tcl::mathfunc::max {*}$register_arrivals]
      set macro_earliest none
      if {[llength $macro_arrivals]} {
        set macro_earliest [format %.4f [tcl::mathfunc::min {*}$macro_arrivals]]
      }
      puts $stream [format "%s\t%d\t%d\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [get_name $clock] [llength $register_arrivals] \
        [llength $macro_arrivals] $macro_earliest $earliest [mean_clock_arrival [get_name $clock]] $latest [expr {$latest - $earliest}]]
    }
    close $stream
  }
  exit
}

# the standalone SDC against the source SDC, port by port
if {$step eq "compare"} {
  read_checked_sdc $standalone_sdc
  set standalone_ports $report_dir/ports_${mode}_${corner}_standalone.rpt.new
  write_port_slacks $standalone_ports
  set tables {}
  foreach file [list $netlist_ports $standalone_ports] {
    set stream [open $file]
    set table {}
    foreach line [split [read $stream] "\n"] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      dict set table [lindex [split $line "\t"] 0] [lrange [split $line "\t"] 2 end]
    }
    close $stream
    lappend tables $table
  }
  lassign $tables netlist standalone
  set differences 0
  dict for {port slacks} $netlist {
    foreach source $slacks figure [dict get $standalone $port] side {setup hold setup_rise setup_fall hold_rise hold_fall} {
      if {$source eq $figure} {
        continue
      }
      if {![string is double -strict $source] || ![string is double -strict $figure] || abs($source - $figure) > 0.0005} {
        puts "differs: $port $side slack $source ns with the source SDC, $figure ns standalone"
        incr differences
      }
    }
  }
  if {$differences > 0 || [dict size $netlist] != [dict size $standalone]} {
    error "$standalone_sdc: $differences port slacks differ from $netlist_ports"
  }
  file rename -force $standalone_ports [file rootname $standalone_ports]
  puts "$standalone_sdc: [dict size $netlist] ports, slack as with the source SDC"
  exit
}

# The timing model is written without driving cells, because
# write_timing_model would count the clock port's driver into every arc.
if {$step eq "model"} {
  set file [open $standalone_sdc]
  set lines [split [read $file] "\n"]
  close $file
  set model_sdc $report_dir/model_$corner.sdc
  set file [open $model_sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
  close $file
  read_checked_sdc $model_sdc
  write_timing_model -library_name ${design}_$corner $raw_model.new
  file rename -force $raw_model.new $raw_model
  exit
}

error "unknown step $step"
