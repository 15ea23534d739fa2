# Shift-mode constraints on the placed design

source flow/scripts/common.tcl
read_db $build_dir/3_place.odb
read_constraints flow/constraints/candytuft_mf_shift.sdc
set_parasitics
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
if {[regexp -line {^Warning: (.*)$} $setup_log -> first]} {
  utl::error FLW 40 "shift mode: $first"
}
report_worst_slack -max
report_worst_slack -min
