# Floorplan stage

source flow/scripts/common.tcl
read_technology
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers are dropped and placement rebuffers from scratch.
remove_buffers

# scan flops
# Every flop becomes its scan twin here, because scan_replace fails once the
# power grid exists. The scan enables go on scan_en now, and the scan data
# inputs are stitched after global placement.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[string match sg13g2_df* $master_name]} {
    incr plain_flops
  }
}
utl::info FLW 10 "$scan_flops scan flops, $plain_flops flops without scan"
if {$plain_flops > 0} {
  utl::error FLW 11 "scan_replace left $plain_flops flops without a scan twin"
}

# outline
# The outline was fixed at RTL freeze from the placed area at 53%
# utilization in a 1.5:1 die (specification, RTL freeze).
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
utl::info FLW 12 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# Pitches follow the cell grid (0.48 um sites, 0.42 um in a 3.78 um row)
# in place of the platform's, which miss it on Metal1 and Metal3.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros
# Each pair faces across its logic strip: the upper macro in R0 has its pins
# down and the lower one in MX has them up. The west column sits against the
# channel and the centre column starts after it, both with a halo all round.
proc macro_instance {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]macro\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 13 "no SRAM macro under the wrapper $name"
}

proc microns {inst side} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$side eq "width"} {
    return [expr {[$master getWidth] / double($dbu)}]
  }
  return [expr {[$master getHeight] / double($dbu)}]
}

set arrangement {}
foreach key [lsort [info vars arrangement_*]] {
  set name [string range $key [string length arrangement_] end]
  lassign [set $key] column row position orientation
  dict set arrangement $column $row $position [list [macro_instance $name] $orientation]
}
if {[llength [dict keys $arrangement]] != 2 || [llength $macros] != 8} {
  utl::error FLW 14 "the arrangement names [llength [dict keys $arrangement]] columns for [llength $macros] macros"
}

proc extent {arrangement column row side} {
  set largest 0.0
  dict for {position entry} [dict get $arrangement $column $row] {
    set largest [expr {max($largest, [microns [lindex $entry 0] $side])}]
  }
  return $largest
}

set west_width [expr {max([extent $arrangement west north width], [extent $arrangement west south width])}]
set centre_width [expr {max([extent $arrangement centre north width], [extent $arrangement centre south width])}]
set north_height [expr {max([extent $arrangement west north height], [extent $arrangement centre north height])}]
set south_height [expr {max([extent $arrangement west south height], [extent $arrangement centre south height])}]
set west_x [expr {$core_left + $macro_halo}]
set centre_x [expr {$west_x + $west_width + 2.0 * $macro_halo}]
set east_column [expr {$core_right - ($centre_x + $centre_width + $macro_halo)}]
set strip [expr {($core_height - 2.0 * $north_height - 2.0 * $south_height - $macro_gap) / 2.0}]
utl::info FLW 15 [format "logic strips %.1f um high, east column %.1f um wide" $strip $east_column]

# A strip must keep rows between the halos of its pair, and the south edge of
# the east column must take the south pins two Metal2 tracks apart.
set south_room [expr {2 * 0.48 * [llength [get_ports $pins_south]]}]
if {$strip < 2.0 * $macro_halo + 10 * $row_height || $east_column < $south_room} {
  utl::error FLW 16 "the macro arrangement does not fit the core"
}

set row_y [dict create \
  south,lower $core_bottom \
  south,upper [expr {$core_bottom + $south_height + $strip}] \
  north,lower [expr {$core_bottom + 2.0 * $south_height + $strip + $macro_gap}] \
  north,upper [expr {$core_top - $north_height}]]

dict for {column rows} $arrangement {
  dict for {row positions} $rows {
    dict for {position entry} $positions {
      lassign $entry inst orientation
      set width [microns $inst width]
      if {$column eq "west"} {
        set x [expr {$west_x + $west_width - $width}]
      } else {
        set x $centre_x
      }
      set y [dict get $row_y $row,$position]
      set x [expr {floor($x / $site_width) * $site_width}]
      set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
    }
  }
}

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Beam input enters the west edge beside the loader strip, between the pin
# edges of overlap0 and overlap1. The south pins sit in the east column,
# because the south macros stand on the core edge.
set overlap_upper [lindex [dict get $arrangement west north upper] 0]
set overlap_lower [lindex [dict get $arrangement west north lower] 0]
set strip_bottom [expr {[[$overlap_lower getBBox] yMax] / double($dbu) + $macro_halo}]
set strip_top [expr {[[$overlap_upper getBBox] yMin] / double($dbu) - $macro_halo}]
set south_start 0.0
foreach inst $macros {
  set south_start [expr {max($south_start, [[$inst getBBox] xMax] / double($dbu) + $macro_halo)}]
}

set_io_pin_constraint -region [format "left:%.2f-%.2f" $strip_bottom $strip_top] \
  -pin_names [get_ports $pins_west]
set_io_pin_constraint -region "right:*" -pin_names [get_ports $pins_east]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_start $die_width] \
  -pin_names [get_ports $pins_south]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
write_stage 2_1_floorplan
