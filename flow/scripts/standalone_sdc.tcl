# Standalone SDC writer for the hand-off views (views.tcl, constraints step)
#
# The flow's SDCs give each port delay from a reference register's clock pin
# ({*}$variable, set from at_mean_arrival). The standalone SDC gives the same
# budgets as figures from the clock source: an input delay adds the reference
# pin's late arrival (-max) or early arrival (-min), and an output delay
# subtracts it, as OpenSTA times a reference pin.
#
# standalone_sdc_lines takes the source SDC's lines (its first line, the
# title, left out) and a command prefix that, called with a variable name
# and a clock name, returns {early late pin_name} for that reference. It
# returns the standalone SDC's lines. A port delay on a reference is
# converted only in the form
#     set_input_delay|set_output_delay {*}$variable -max|-min BUDGET OBJECTS
# with a numeric BUDGET, and any other line that names a reference, the mean
# arrival or the sign-off command's SDC procedures stops the writer with
# "unparsed port delay" or "unparsed line". Plain tclsh can run it, so that
# the unit tests check every line of both modes' SDCs against it.
proc standalone_sdc_lines {source_sdc lines reference_of} {
  set reference {}
  set output {}
  foreach line $lines {
    if {[regexp {^source .*/sdc\.tcl$} $line]} {
      lappend output "# Clocks are propagated through the block's tree, and port delays count from the clock source."
      lappend output "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      lassign [{*}$reference_of $variable $clock] early late pin_name
      dict set reference $variable [list $clock $early $late]
      lappend output [format "# %s reference pin %s, arrival %.4f ns early, %.4f ns late" $clock $pin_name $early $late]
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side budget objects]} {
      if {![dict exists $reference $variable] || ![string is double -strict $budget]} {
        error "$source_sdc: unparsed port delay: $line"
      }
      lassign [dict get $reference $variable] clock early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set figure [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend output [format "%s -clock %s -%s %.4f %s" $command $clock $side $figure $objects]
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/signoff} $line]} {
      error "$source_sdc: unparsed line: $line"
    } else {
      lappend output $line
    }
  }
  return $output
}
