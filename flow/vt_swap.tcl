# Vt swap on the routed database: where its extracted wires still show a
# setup miss, cells on the failing paths go to a faster Vt of the same cell.
# The platform's Vt versions of a cell have one size and the same pins (their
# LEFs differ only in the names of the Vt layers), so every route stands and
# nothing is routed again. The wires come from the SPEF that the stage's
# extraction session wrote (SPEF_IN, flow/extract.tcl). Any change other
# than a Vt stops the stage. A swap on the worst path of an endpoint whose
# hold slack the swaps took below zero (or below the slack before, if it was
# already negative) is undone.
#
# This session chooses the swaps and writes them to swap_cells.tsv; it writes
# no database, since the resizer took the wires off the nets of each cell
# that it swapped (76 nets open in signoff-top-17b's LVS and extraction).
# flow/vt_apply.tcl makes the swaps on the stage's input in a session of its
# own. With no setup miss the list is empty and the database passes on.
#
# Why: the ECO times the nets that it makes or changes on estimates. On
# top-17 it saw -35.0 ps (one output) as it repaired and read -39.3 ps on
# the extracted wires after its route, with paths into the banks at up to
# -30.3 ps through low-Vt buffers that it had left alone.

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# As in the ECO, free the test strap at the top so that the reset paths
# through the synchronizers' bypass are timed too
if {[$block getName] eq "rmu"} {
  unset_case_analysis [get_ports test_mode]
}

proc read_wires {} {
  global corners corner_names
  if {[llength $corners] > 1} {
    foreach kit_corner $corners {
      read_spef -corner [dict get $corner_names $kit_corner] $::env(SPEF_IN)
    }
  } else {
    read_spef $::env(SPEF_IN)
  }
}

proc figures {label} {
  set figures [list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "vt_swap: %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f slew %d cap %d" $label {*}$figures]
  return $figures
}

source $::env(FLOW_DIR)/vt.tcl

read_wires
lassign [figures before] wns tns hold_wns
set list_file $build_dir/swap_cells.tsv
set header "# Vt swaps chosen by flow/vt_swap.tcl (generated): instance, master before, master after"
if {$wns >= 0} {
  puts "vt_swap: no setup miss, no swap"
  set stream [open $list_file w]
  puts $stream $header
  close $stream
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set instance_count [llength [$block getInsts]]

# Swaps only, to the ECO's setup margin. The global router follows every
# change to the cells' pins once its routes are loaded; without them its
# callback crashed on the first swap (signal 11 in addDirtyNet). Its routes
# are only read here: the guides and wires written stay as they were.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
# The resizer's Vt move also took a hold buffer to a plain buffer of another
# size (hold12292, HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, on top-17):
# the hold buffers stay as they are
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*"]
if {[llength $hold_buffers] > 0} {
  set_dont_touch $hold_buffers
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -sequence vt_swap -skip_last_gasp

# Every change must be a Vt swap of a cell that was there
if {[llength [$block getInsts]] != $instance_count} {
  error "vt_swap: the repair added or removed cells"
}
set swapped [dict create]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {![is_vt_swap $old $new]} {
    error "vt_swap: [$inst getName] went from [$old getName] to [$new getName], not a Vt swap"
  }
  dict set swapped [$inst getName] $old
}
puts "vt_swap: [dict size $swapped] cells swapped"

# Undo the swaps on the worst hold path of each endpoint that they took
# below the floor, until none is left or nothing more can be undone
read_wires
set hold_floor [expr {min(0.0, $hold_wns)}]
set undone 0
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
               -slack_max $hold_floor]
  foreach path_end $paths {
    if {[get_property $path_end slack] >= $hold_floor} continue
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        [$block findInst $name] swapMaster [dict get $swapped $name]
        dict unset swapped $name
        incr count
      }
    }
  }
  incr undone $count
  if {$count == 0} break
}
puts "vt_swap: $undone swaps undone for hold, [dict size $swapped] kept"

set stream [open $list_file w]
puts $stream $header
foreach name [lsort [dict keys $swapped]] {
  puts $stream "$name\t[[dict get $swapped $name] getName]\t[[[$block findInst $name] getMaster] getName]"
}
close $stream
figures after
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/reports/swap_worst.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  >> $build_dir/reports/swap_worst.rpt
