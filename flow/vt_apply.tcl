# Apply the Vt swaps that flow/vt_swap.tcl chose (SWAP_LIST) to the routed
# database (STAGE_INPUT), in a session of its own. The resizer, which chose
# them, took the wires off the nets of each cell that it swapped, so its
# database is not used; a plain master swap keeps every wire. The stage
# stops on a line it does not understand, on a cell that is missing or whose
# master is not the one the list names, on a swap that is not to a Vt of the
# same cell, and on a net of a swapped cell that loses any of its wire. With
# no swap listed the database passes on.

set swaps {}
set stream [open $::env(SWAP_LIST)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || [lsearch $fields ""] >= 0} {
    error "vt_apply: line not understood in $::env(SWAP_LIST): $line"
  }
  lappend swaps $fields
}
close $stream

set build_dir $::env(BUILD_DIR)
if {[llength $swaps] == 0} {
  puts "vt_apply: no swap listed, the database passes on"
  # file copy keeps the input's date; date the copy now, as make compares it
  file copy -force $::env(STAGE_INPUT) $build_dir/swap.odb
  file mtime $build_dir/swap.odb [clock seconds]
  exit
}

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/vt.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# A net's wire as the counts of its wire entries and of its data
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire count] [$wire length]"
}

set nets_kept 0
foreach swap $swaps {
  lassign $swap name old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt_apply: no cell $name"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $old_name} {
    error "vt_apply: $name is a [$old getName], not the listed $old_name"
  }
  set new [$db findMaster $new_name]
  if {$new eq "NULL" || ![is_vt_swap $old $new]} {
    error "vt_apply: $name from $old_name to $new_name is not a Vt swap"
  }
  set prints [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set prints [$net getName] [wire_print $net]
  }
  $inst swapMaster $new
  dict for {net_name print} $prints {
    if {[wire_print [$block findNet $net_name]] ne $print} {
      error "vt_apply: net $net_name of $name lost wire in the swap ($print before)"
    }
    incr nets_kept
  }
}
puts "vt_apply: [llength $swaps] cells swapped, $nets_kept nets of theirs keep their wires"
write_db $build_dir/swap.odb
