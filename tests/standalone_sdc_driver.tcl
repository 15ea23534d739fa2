# Runs the views' standalone-SDC writer in plain tclsh on one SDC, with each
# reference given fixed arrivals (early 1.0 ns, late 1.5 ns), and prints the
# standalone SDC or the writer's error. Used by tests/test_standalone_sdc.py.
source [lindex $argv 0]
proc fixed_reference {variable clock} {
  return [list 1.0 1.5 "reference_of_$clock"]
}
set file [open [lindex $argv 1]]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[catch {standalone_sdc_lines [lindex $argv 1] [lrange $lines 1 end] fixed_reference} output]} {
  puts "ERROR: $output"
  exit 1
}
puts [join $output "\n"]
