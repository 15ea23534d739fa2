# Hand-off views of the final layout, one corner per session

source flow/scripts/settings.tcl

set design candytuft_mf
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $build_dir/6_final.odb

# parasitics
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef

# timing model
read_sdc flow/constraints/candytuft_mf_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# corner-independent views, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
}
