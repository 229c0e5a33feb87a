# Placement

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]

# Spread cells to 62%, a few points above the floorplan's, to leave room for repair
global_placement -timing_driven -routability_driven -density 0.62

estimate_parasitics -placement
repair_design

# Let legalization reach past a bank's halo, since the top's channels are
# narrower than the default search window
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Fail on a macro that is not fixed, leaves the core or overlaps another
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    error "place: macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$macro getName] and [$other getName] overlap"
    }
  }
}
puts "place: [llength $macros] macros fixed inside the core"

# Tie every new cell to the supplies and fail on any supply pin left open
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins are not connected"
}

write_db $build_dir/place.odb
