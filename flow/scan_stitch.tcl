# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 4
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Name the clock tree that reaches a pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Order cells along rows of the given height, alternating direction
proc serpentine {cells row_um} {
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($row_um * $::dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Output net of an element, made if the element drives nothing
proc output_net {inst} {
  set pin [expr {[[$inst getMaster] getName] eq [$::lockup_master getName] ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "scan_[$inst getName]_out"]
  }
  return [$iterm getNet]
}

# Collect the scan flops by clock tree, leaving the TAP's unscanned flops out
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from '$root', which no chain serves"
  }
  dict lappend flops_by_clock $root $inst
}

# Order each tree's flops by placement, the core tree first. Flops behind one
# clock gate stay together, since neighbours on different gated branches differ
# in clock arrival by more than a scan path's delay and would each need hold
# buffers.
set row_um [expr {[$block getName] eq "rmu" ? 20.0 : 10.0}]
set ordered {}
foreach root {clk pclk} {
  if {![dict exists $flops_by_clock $root]} continue
  set branches [dict create]
  foreach inst [dict get $flops_by_clock $root] {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Visit the branches in the order of their centres
  set keyed {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    set row [expr {int($y / $count / ($row_um * $dbu))}]
    set key [expr {$row % 2 ? -$x / $count : $x / $count}]
    lappend keyed [list $row $key $branch]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    foreach inst [serpentine [dict get $branches [lindex $item 2]] $row_um] {
      lappend ordered [list $inst $root]
    }
  }
}
set total [llength $ordered]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# Set the pclk flops inside the last chain, between clk flops, so that every
# chain starts and ends on the core tree whose clock times the scan ports.
# Ended on a pclk flop, the chain's output port was a pclk-to-clk crossing.
# The last chain holds the last clk flops in placement order, the north rows,
# where the APB flops stand.
set pclk_flops [lsearch -all -inline -index 1 $ordered pclk]
if {[llength $pclk_flops] > 0} {
  set clk_flops [lsearch -all -inline -index 1 $ordered clk]
  set last_length [expr {$total / $chain_count}]
  set tail [expr {($last_length - [llength $pclk_flops]) / 2}]
  if {$tail < 1 || $last_length - [llength $pclk_flops] - $tail < 1} {
    error "scan: [llength $pclk_flops] pclk flops do not fit between clk flops in a chain of $last_length"
  }
  set split [expr {[llength $clk_flops] - $tail}]
  set ordered [concat [lrange $clk_flops 0 [expr {$split - 1}]] $pclk_flops [lrange $clk_flops $split end]]
}

# Cut the order into chains whose lengths differ by one flop at most
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Move a synchronizer's first stage off the end of a chain, since its
  # output would then reach a port without the second stage
  set last [lindex $members end 0]
  if {[string match *sync*.stage_one* [$last getName]]} {
    set index [expr {[llength $members] - 2}]
    while {$index >= 0 && [string match *sync*.stage_one* [[lindex $members $index 0] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: chain $chain holds synchronizer first stages only"
    }
    set swap [lindex $members $index]
    lset members $index [lindex $members end]
    lset members end $swap
  }
  lappend chains $members
}

# Feed a chain input from its port through a buffer, reusing one that a port
# buffer pass already placed
proc port_input_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $::block $::buffer_master "scan_in_buffer_[regsub -all {\W} $port _]"]
  set out [new_net "[$buffer getName]_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $out
}

# Drive a chain output port from the last element through a buffer, taking
# the tie cell off that holds it low in the RTL
proc drive_port_output {port source_net} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set tie_net $net
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create $::block $::buffer_master "scan_out_buffer_[regsub -all {\W} $port _]"]
    [$buffer findITerm Y] connect $net
  }
  [$buffer findITerm A] connect $source_net
  $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
  $buffer setPlacementStatus PLACED

  # Remove tie cells left with nothing to drive
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}

# Stitch each chain, with a lockup latch where the clock tree changes
set table [open $build_dir/scan_chains.tsv w]
puts $table "# chain\tposition\tinstance\tcell\tclock\tx_um\ty_um"
set lockups 0
set chain 0
foreach members $chains {
  set port_in "scan_in\[$chain\]"
  set port_out "scan_out\[$chain\]"
  set previous_net [port_input_net $port_in]
  set previous_inst ""
  set previous_root ""
  set position 0
  foreach member $members {
    lassign $member inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net [output_net $latch]
      lassign [$latch getLocation] x y
      puts $table [format "%d\t%d\t%s\t%s\t%s\t%.2f\t%.2f" $chain $position [$latch getName] \
        [$lockup_master getName] $previous_root [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    set previous_inst $inst
    set previous_root $root
    lassign [$inst getLocation] x y
    puts $table [format "%d\t%d\t%s\t%s\t%s\t%.2f\t%.2f" $chain $position [$inst getName] \
      [[$inst getMaster] getName] $root [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }
  drive_port_output $port_out $previous_net
  puts "scan: chain $chain [llength $members] flops, ends on [$previous_inst getName]"
  incr chain
}
close $table
puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
