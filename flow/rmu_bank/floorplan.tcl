# Bank floorplan

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the cell area with every flop at its scan twin's size, since the swap follows
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# Size the core for 54% with the long side on the hub, 3 wide to 2 high
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {round(sqrt($core_area / 1.5) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Leave a margin of four rows for the pins and the rail ends
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Route the bank up to M6, which leaves M7 to the top
set_routing_layers -signal M2-M6 -clock M4-M6

# Stand the four macros along the north edge, each at the east end of its
# quarter, so that the pins on its west edge face a column of logic
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set quarter [expr {($core_right - $core_left) / 4}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_macro(\d)} [$inst getName] -> index
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_left + ($index + 1) * $quarter - $width}]
  set y [expr {$core_top - $height - 0.1}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  puts [format "floorplan: macro %s at %.2f %.2f" [$inst getName] $x $y]
}

# Keep cells 1 um off every macro edge, and end rows 1 um before it
set keep_out 1.08
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($keep_out * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out -halo_width_y $keep_out

# Split the tie cells so that each drives its own neighbourhood
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0 $tie
}

# Put every signal pin on the south edge, which faces the hub, on M5 so that
# the hub reaches it straight. Each macro's 64-bit slice of the return and
# reissue data enters under its own column.
set pin_edge_right [expr {$margin + $core_width}]
for {set index 0} {$index < 4} {incr index} {
  set names {}
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend names "ret0_data\[$bit\]" "ret1_data\[$bit\]" "reissue_data\[$bit\]"
  }
  set low [expr {$margin + $index * $quarter}]
  set high [expr {$low + $quarter}]
  set_io_pin_constraint -pin_names $names -region bottom:$low-$high
}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* \
  -min_distance 2 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
