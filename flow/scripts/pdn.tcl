# Power grid stage

source flow/scripts/common.tcl
read_db $build_dir/2_1_floorplan.odb
read_constraints $func_sdc

# supply nets
# The SRAM array supply joins VDD, as the block has one supply.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the block's supply pins, fed by the chip's TopMetal2
# where it crosses them. TopMetal2 itself stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run along the rails, so each one must lie on a rail of its
# own net. VSS is placed five rows above VDD for that, because rails alternate
# row by row. Without a Metal1 connection under them, pdngen leaves the rails
# near the straps unconnected.
# pdngen makes that connection as one via over the whole overlap, and the
# TopMetal1 stacks on such a rail stop at the strap. A cut limit would put
# every cut in the middle of the rail, and a full via array would wall off
# Metal2 to Metal4. Split cuts give one single-cut stack every 37.8 um
# (ten rows) with small landing pads, which ties the rail along its length.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 16.9 -pitch 75.6 -offset 18.9 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 37.8 Metal3 37.8 Metal4 37.8}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5
# straps across every macro pick them up, at a pitch that puts VDD straps
# over both the periphery (VDD!) and the array (VDDARRAY!) part.
define_pdn_grid -name sram -macro -cells [list {*}$sram_masters] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.78 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage 2_2_pdn
