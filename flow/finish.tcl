# Fill and final views

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# Fill the rows with plain fillers. Decaps would bring first-metal shapes
# next to routed wires.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Clip port shapes to the die. The top's floorplan centres its pins on the
# die edge, so half of each shape lies outside it.
set die [$block getDieArea]
set clipped 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set outside 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        set outside 1
      }
    }
    if {!$outside} continue
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
        [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
    }
    $bpin setPlacementStatus PLACED
    incr clipped
  }
}
puts "finish: $clipped port shapes clipped to the die"

# Write the database and DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
puts "finish: final views written"
