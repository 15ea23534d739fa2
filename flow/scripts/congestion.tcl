# Global route estimate on the placed design, for its congestion figures only

source flow/scripts/common.tcl
read_db $build_dir/3_place.odb
read_constraints $func_sdc
set_parasitics

set report_dir $build_dir/reports
file mkdir $report_dir

# Metal2 gets the largest share taken off, because the cells' pins sit on
# Metal1 and most escapes leave on Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
