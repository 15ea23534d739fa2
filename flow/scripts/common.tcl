# Libraries, corners and constraint reading for every OpenROAD stage

source flow/scripts/settings.tcl

set design candytuft_mf
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set func_sdc flow/constraints/candytuft_mf_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}

# corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# The stage scripts read their database after this, and read_db brings the
# technology with it, so the LEFs are only read for the first stage.
proc read_technology {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# A name in the SDC that matches nothing only gives a warning in OpenSTA.
# Every warning while reading the constraints stops the stage instead.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {$warnings > 0} {
    utl::error FLW 2 "$warnings warning(s) while reading $file"
  }
}

# parasitics
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
