# Power of one simulated window at the typical corner, for scripts/power_ratio.py

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

read_db $::env(POWER_ODB)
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
