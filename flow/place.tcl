# Placement

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]

# Buffer every port. Inputs under case analysis are skipped by buffer_ports,
# so they get theirs by hand.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk pclk tck}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name "input_buffer_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set buffered [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Find the net that the scan enable port buffer drives
proc scan_enable_net {} {
  set port_net [[ord::get_db_block] findBTerm scan_en]
  foreach iterm [[$port_net getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "place: scan_en has no port buffer"
}

# Keep the resizer off scan enable where the level builds its own tree for it,
# since timing-driven placement buffers the net too
set enable_tree $::env(FLOW_DIR)/[$block getName]/scan_enable_tree.tcl
if {[file exists $enable_tree]} {
  set_dont_touch [get_nets [[scan_enable_net] getName]]
}

# Tap the banks' pins where the level has a script for that. The taps stay
# put during global placement, so that the cells they connect to spread with
# them, and are legalized with the rest.
set trunk_taps $::env(FLOW_DIR)/[$block getName]/trunk_taps.tcl
if {[file exists $trunk_taps]} {
  source $trunk_taps
}

# Spread cells to 62%, a few points above the floorplan's, to leave room for
# repair. The top places without the routability mode: its congestion
# estimate counts the banks' blocked layers and reported two thirds of the
# tiles overflowed, so it looped on inflation for a quarter of an hour.
set routability [expr {[$block getName] eq "rmu" ? {} : {-routability_driven}}]
global_placement -timing_driven {*}$routability -density 0.62
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the chains by placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Distribute scan enable where the level has its own tree for it
if {[file exists $enable_tree]} {
  source $enable_tree
}

# Free the test strap for repair at the top: held constant by case analysis,
# its net across the L was left unbuffered and reached 995 ps of slew at the
# banks' taps (signoff-top-11)
if {[$block getName] eq "rmu"} {
  unset_case_analysis [get_ports test_mode]
}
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
write_verilog $build_dir/place.v
