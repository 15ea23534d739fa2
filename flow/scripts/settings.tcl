# Floorplan, grid and scan targets, read by the flow and by the floorplan check.
# One "set name value" per line, so that the check can read it without Tcl.

# floorplan
set die_width 2186.40
set die_height 1459.08
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 40.0
set macro_gap 7.56
set site_width 0.48
set row_height 3.78

# macro arrangement: column, row, position in the pair, orientation
set arrangement_overlap0 {west north upper R0}
set arrangement_overlap1 {west north lower MX}
set arrangement_replica_hfm {centre north upper R0}
set arrangement_replica_lfm {centre north lower MX}
set arrangement_forward_bank0 {west south upper R0}
set arrangement_forward_bank1 {west south lower MX}
set arrangement_inverse_bank0 {centre south upper R0}
set arrangement_inverse_bank1 {centre south lower MX}

# pins
set pins_west {s_axis_*}
set pins_east {m_axis_*}
set pins_south {clk cpu_clk rst_n cpu_rst_n reg_* scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# routing and grid
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1
set supply_layers {Metal1 Metal5 TopMetal1}

# scan
set scan_chains 8
set scan_chains_cpu_clk 1
