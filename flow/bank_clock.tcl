# Bank clock tree at the top

# Read the bank's latest insertion delay from its slow view
set view [open $::env(BANK_VIEWS)/rmu_bank_slow.lib]
set text [read $view]
close $view
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
if {![regexp $pattern $text -> bank_insertion]} {
  error "cts: no max_clock_tree_path in the bank's slow view"
}

# Legalize, estimate and time afresh after odb edits
proc refresh_timing {} {
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  sta::delays_invalid
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the top's registers, or of the banks, on a clock
proc clock_pins {banks {clock_name clk}} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} continue
    if {([[[$pin instance] cell] name] eq "rmu_bank") == $banks} {
      lappend pins $pin
    }
  }
  return $pins
}

# Put a chain of buffers ahead of the given loads of a net, beside the first
proc delay_chain {net loads count name} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Give the banks a clock of their own from the port buffer: a trunk of
# repeaters every 120 um along the banks' pins, and a buffer beside each
# bank's pin fed from the nearest trunk stage
set trunk_net [lindex $bank_pins 0 1]
set clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDefUnits]
lassign [[$block findInst clock_port_buffer_clk] getLocation] root_x root_y
set reach 0
foreach entry $bank_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  set reach [expr {max($reach, $x)}]
}
set stages {}
set input $trunk_net
for {set x $root_x} {$x <= $reach + 60 * $dbu} {set x [expr {$x + 120 * $dbu}]} {
  set index [llength $stages]
  set stage [odb::dbInst_create $block $clock_buffer bank_clock_trunk_$index]
  set output [odb::dbNet_create $block bank_clock_trunk_${index}_out]
  $output setSigType CLOCK
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $output
  $stage setLocation $x $root_y
  $stage setPlacementStatus PLACED
  lappend stages [list $x $output]
  set input $output
}
set bank_buffers {}
foreach entry $bank_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  set feed [lindex [lsort -real -index 0 [lmap stage $stages {list [expr {abs([lindex $stage 0] - $x)}] [lindex $stage 1]}]] 0 1]
  set index [llength $bank_buffers]
  set buffer [odb::dbInst_create $block $clock_buffer bank_clock_buffer_$index]
  set branch [odb::dbNet_create $block bank_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend bank_buffers [list $buffer $iterm]
}
puts "cts: bank clock trunk of [llength $stages] stages"

set ::clock_tree_built 1
read_sdc $::env(SDC)
refresh_timing
set register_mean [mean_arrival [clock_pins 0]]

# Keep the banks' arrivals from here: once the register tree's delay is
# added, the trunk's arrivals read short until cells on it move again
set bank_arrivals [dict create]
set latest 0.0
foreach pin [clock_pins 1] {
  set arrival [get_property $pin arrival_max_rise]
  dict set bank_arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
  set latest [expr {max($latest, $arrival)}]
}
puts [format "cts: top registers at %.1f ps, latest bank pin at %.1f ps, bank insertion %.1f ps" \
  $register_mean $latest $bank_insertion]

# Delay the register tree where a bank cannot be clocked early enough. One
# BUFx4 of a chain takes about 27 ps at the slow corner.
set step 27.0
set late [expr {$latest + $bank_insertion - $register_mean}]
set count [expr {$late > $step / 2 ? int(ceil($late / $step)) : 0}]
if {$count} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "bank_clock_trunk_0"} {
      lappend loads $iterm
    }
  }
  delay_chain $trunk_net $loads $count register_clock_delay
  refresh_timing
  set register_mean [mean_arrival [clock_pins 0]]
  puts [format "cts: register tree delayed by %d buffers to %.1f ps" $count $register_mean]
}

# Delay each bank to the top's mean register arrival, less its insertion
set target [expr {$register_mean - $bank_insertion}]
foreach entry $bank_buffers {
  lassign $entry buffer iterm
  set name [[$iterm getInst] getName]
  set count [expr {int(round(($target - [dict get $bank_arrivals $name]) / $step))}]
  puts [format "cts: %s pin at %.1f ps, %d delay buffers" $name [dict get $bank_arrivals $name] $count]
  if {$count <= 0} continue
  delay_chain [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] $count "[$buffer getName]_delay"
}

refresh_timing
set register_mean [mean_arrival [clock_pins 0]]
foreach pin [clock_pins 1] {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "cts: %s pin at %.1f ps, its flops at %.1f ps against the top's %.1f ps" \
    [get_full_name $pin] $arrival [expr {$arrival + $bank_insertion}] $register_mean]
}

# Delay the pclk tree to the core tree's mean, since the tester drives the
# two in phase in shift, where their crossings and lockup latches are timed
set pclk_mean [mean_arrival [clock_pins 0 pclk]]
set count [expr {int(round(($register_mean - $pclk_mean) / $step))}]
if {$count > 0} {
  set pclk_net [[[$block findInst clock_port_buffer_pclk] findITerm Y] getNet]
  set loads [lmap iterm [$pclk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  delay_chain $pclk_net $loads $count pclk_clock_delay
  refresh_timing
}
puts [format "cts: pclk registers from %.1f to %.1f ps with %d delay buffers" \
  $pclk_mean [mean_arrival [clock_pins 0 pclk]] $count]
