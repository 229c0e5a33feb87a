# Bank clock tree at the top

# Read the bank's latest insertion delay from its slow view
set view [open $::env(BANK_VIEWS)/rmu_bank_slow.lib]
set text [read $view]
close $view
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
if {![regexp $pattern $text -> bank_insertion]} {
  error "cts: no max_clock_tree_path in the bank's slow view"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Time the top's registers and the banks' clock pins on the core clock at
# the slow corner
proc clock_pins {banks} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} continue
    if {([[[$pin instance] cell] name] eq "rmu_bank") == $banks} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_arrival {} {
  return [mean_arrival [clock_pins 0]]
}

proc bank_arrival {} {
  return [mean_arrival [clock_pins 1]]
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

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set register_mean [register_arrival]

# Give the banks a clock of their own from the port buffer: a root at the
# port, a buffer beside each bank's pin, and repeaters on the wires between.
# Each bank is then delayed on its own to meet the top's registers, net of
# its insertion delay.
set trunk_net [lindex $bank_pins 0 1]
set clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
set root [odb::dbInst_create $block $clock_buffer bank_clock_root]
[$root findITerm A] connect $trunk_net
[$root findITerm Y] connect $bank_net
$root setLocation {*}[[$block findInst clock_port_buffer_clk] getLocation]
$root setPlacementStatus PLACED
set bank_buffers {}
foreach entry $bank_pins {
  set iterm [lindex $entry 0]
  set index [llength $bank_buffers]
  set buffer [odb::dbInst_create $block $clock_buffer bank_clock_buffer_$index]
  set branch [odb::dbNet_create $block bank_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $bank_net
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend bank_buffers [list $buffer $iterm]
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 160

read_sdc $::env(SDC)
estimate_parasitics -placement
set register_mean [register_arrival]
set step 16.0

# Delay the register tree if a bank cannot be clocked early enough
set latest 0.0
foreach pin [clock_pins 1] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set late [expr {$latest + $bank_insertion - $register_mean}]
set count [expr {$late > $step / 2 ? int(round($late / $step)) : 0}]
if {$count} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { lappend loads $iterm }
  }
  delay_chain $trunk_net $loads $count register_clock_delay
  puts "cts: register tree delayed by $count buffers"
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  set register_mean [register_arrival]
}

# Delay each bank to the top's mean register arrival, less its insertion
set target [expr {$register_mean - $bank_insertion}]
foreach pin [clock_pins 1] {
  set inst_name [get_full_name [$pin instance]]
  set arrival [get_property $pin arrival_max_rise]
  set count [expr {int(round(($target - $arrival) / $step))}]
  if {$count <= 0} continue
  foreach entry $bank_buffers {
    lassign $entry buffer iterm
    if {[[$iterm getInst] getName] ne [[sta::sta_to_db_inst [$pin instance]] getName]} continue
    delay_chain $bank_net [list [$buffer findITerm A]] $count "[$buffer getName]_delay"
  }
}
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
set register_mean [register_arrival]
foreach pin [clock_pins 1] {
  puts [format "cts: %s pin at %.1f ps, its flops at %.1f ps against the top's %.1f ps" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] + $bank_insertion}] $register_mean]
}
