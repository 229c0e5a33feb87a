# Vt swap on the routed database: where its extracted wires still show a
# setup miss or a slew over its limit, cells go to a faster Vt of the same
# cell. The platform's Vt versions of a cell have one size and the same pins
# (their LEFs differ only in the names of the Vt layers), so every route
# stands and nothing is routed again. The wires come from the SPEF that the
# stage's extraction session wrote (SPEF_IN, flow/extract.tcl). Any change
# other than a Vt stops the stage. Three steps:
#   1. the resizer's Vt move on the paths that miss setup, with the hold
#      buffers held;
#   2. the hold buffers on the paths that still miss setup go to the
#      fastest Vt of the same cell;
#   3. the driver of each pin whose slew is over its limit goes to the
#      fastest Vt of the same cell.
# Then a swap on the worst hold path of each endpoint whose hold slack the
# swaps took below the level's hold margin (or below the slack before, if it
# was already lower) is undone.
#
# This session chooses the swaps and writes them to swap_cells.tsv; it writes
# no database, since the resizer took the wires off the nets of each cell
# that it swapped (76 nets open in signoff-top-17b's LVS and extraction).
# flow/vt_apply.tcl makes the swaps on the stage's input in a session of its
# own. With no setup miss and no slew over its limit the list is empty and
# the database passes on.
#
# Why: the ECO times the nets that it makes or changes on estimates. On
# top-17 it saw -35.0 ps (one output) as it repaired and read -39.3 ps on
# the extracted wires after its route, with paths into the banks at up to
# -30.3 ps through low-Vt buffers that it had left alone. After the first
# form of this stage (steps 1 alone), signoff-top-17c still read -25.5 ps on
# the input ret0_reg[0] through two hold buffers of Vt R (196.3 and 112.8 ps
# at SS; hold slack at FF 155.7 ps) and 14 pins over the slew limit.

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

# The setup margin. The port budgets count from the register whose clock
# arrives nearest the mean (at_mean_arrival in the boundary constraints),
# chosen over the corners that the session has loaded: here SS and FF,
# at sign-off SS alone. On top-17c the two choices differ by 20.3 ps at SS
# (612.4 ps here, 632.7 ps at sign-off), and the input ret0_reg[0] read
# -5.1 ps here and -25.5 ps at sign-off; 25 ps covers it. The bank keeps
# no margin: it passes sign-off on the stage's first form (signoff-bank-13,
# with no swap), and a swap there would release new views, so it waits for
# the views' next release (signoff/pending, top-eco).
set setup_margin [expr {[$block getName] eq "rmu" ? 25 : 0}]
# The hold floor: the level's hold margin in the ECO
set hold_margin [expr {[$block getName] eq "rmu_bank" ? 11 : 8}]
file mkdir $build_dir/reports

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

# The pins over their slew limit, from the timer's own report
proc slew_violators {} {
  global build_dir
  set report $build_dir/reports/swap_slew.rpt
  report_check_types -max_slew -violators > $report
  return [read_slew_report $report [sta::max_slew_violation_count]]
}

# The fastest Vt version of a cell's master, or nothing
proc fastest_vt {master} {
  set base [cell_base $master]
  if {$base eq ""} {
    return ""
  }
  set fastest [[ord::get_db] findMaster ${base}_SL]
  if {$fastest eq "NULL" || $fastest eq $master || ![is_vt_swap $master $fastest]} {
    return ""
  }
  return $fastest
}

read_wires
lassign [figures before] wns tns hold_wns slews
set list_file $build_dir/swap_cells.tsv
set header "# Vt swaps chosen by flow/vt_swap.tcl (generated): instance, master before, master after"
if {$wns >= $setup_margin && $slews == 0} {
  puts "vt_swap: no setup miss and no slew over its limit, no swap"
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

# Each endpoint's hold slack before, where it is under 50 ps
set hold_before [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 50] {
  dict set hold_before [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# Swaps only, to the setup margin. The global router follows every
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
if {$wns < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -sequence vt_swap \
    -skip_last_gasp
}
if {[llength $hold_buffers] > 0} {
  unset_dont_touch $hold_buffers
}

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
puts "vt_swap: [dict size $swapped] cells swapped by the resizer"

# Swap one cell to its fastest Vt, keeping its first master for the list
proc swap_fastest {inst} {
  global swapped
  set old [$inst getMaster]
  set new [fastest_vt $old]
  if {$new eq ""} {
    return 0
  }
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] $old
  }
  $inst swapMaster $new
  return 1
}

# Step 2: the hold buffers on the worst path of each endpoint that still
# misses the setup margin, until none is left to swap
read_wires
set hold_buffer_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || ![string match HB* [get_property $cell ref_name]]} continue
      incr count [swap_fastest [$block findInst [get_full_name $cell]]]
    }
  }
  incr hold_buffer_swaps $count
  if {$count == 0} break
  read_wires
}
puts "vt_swap: $hold_buffer_swaps hold buffers swapped on paths under the setup margin"

# Step 3: the driver of each pin over its slew limit
set driver_swaps 0
foreach pin_name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    incr driver_swaps [swap_fastest [$block findInst [get_full_name [get_cells -of_objects $driver]]]]
  }
}
if {$driver_swaps > 0} {
  read_wires
}
puts "vt_swap: $driver_swaps drivers of pins over the slew limit swapped"

# Undo the swaps on the worst hold path of each endpoint that they took
# below its floor, the hold margin or its slack before where that was lower,
# until none is left or nothing more can be undone
set undone 0
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $hold_margin]
  foreach path_end $paths {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set floor $hold_margin
    if {[dict exists $hold_before $endpoint]} {
      set floor [expr {min($floor, [dict get $hold_before $endpoint])}]
    }
    if {[get_property $path_end slack] >= $floor} continue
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
  read_wires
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
report_check_types -max_slew -violators >> $build_dir/reports/swap_worst.rpt
