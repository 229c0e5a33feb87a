# Retired: the top's hold ECO stage, which the current flow no longer runs.
# The late ECO (flow/rmu/late_eco.tcl) took its place in 25970d7, since
# its route of the changed nets beside the other wires did not converge
# (runs/closure.rst, top-21). Neither the build nor CI reads
# this file. It runs as flow/rmu/hold_eco.tcl with the Makefile of ab37a31
# (make hold-top, after make swap-top), and its test is
# tests/cases/hold_eco/run.sh at that commit. The text below is that
# commit's, unchanged.
#
# Hold ECO at the top on the routed, Vt-swapped database: where the
# extracted wires show an endpoint below the hold margin, a hold buffer goes
# in front of its pin, and only the nets whose pins changed are routed
# again, beside the other wires. With no such endpoint the database passes
# on unchanged.
#
# Why: the ECO stage repairs hold on Steiner estimates of the nets that it
# changes, and nothing after its route repaired hold. top-21's ECO read
# -9.3 ps at FF into u_return0.trunk_data[235] (from the input
# ret0_data[235], through hold11794 and input384) before its repair and
# -9.2 ps on the same cells after its route.
#
# Inputs: STAGE_INPUT (the Vt swap's database), SPEF_IN (the wires of that
# database, which a Vt swap leaves as they are), SDC, TOP_ROUTING_LAYER.
# Writes hold.odb and reports/hold_*.rpt in BUILD_DIR.

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set top_layer $::env(TOP_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $build_dir/reports

# As in the ECO and the Vt swap, free the test strap, so that the reset
# paths through the synchronizers' bypass are timed too
unset_case_analysis [get_ports test_mode]

foreach kit_corner $corners {
  read_spef -corner [dict get $corner_names $kit_corner] $::env(SPEF_IN)
}

# The wires must be this database's: no net partly annotated, and at most
# 1% of the drivers without wires (on top-21's ECO database, 190 CTS dummy
# loads' outputs and 30 unread apb_pwdata bits, 221 of 32,531 nets)
set annotation $build_dir/reports/hold_annotation.rpt
report_parasitic_annotation > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "hold_eco: no annotation counts in $annotation"
}
set nets [llength [$block getNets]]
if {$partial > 0 || $unannotated > 0.01 * $nets} {
  error "hold_eco: SPEF_IN annotates this database's nets badly: $unannotated of $nets drivers without wires, $partial in part"
}

# The ECO's hold margin at the top, and the Vt swap's setup margin, which
# covers the reference register that sign-off chooses at SS alone
set hold_margin 8.0
set setup_margin 25.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

proc figures {label} {
  set figures [list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "hold_eco: %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f slew %d cap %d" $label {*}$figures]
  return $figures
}

# Each endpoint pin below the hold margin, with its hold slack
proc hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [expr {$margin - 0.001}]] {
    lappend ends [list [get_property $path_end endpoint] [sta::time_sta_ui [get_property $path_end slack]]]
  }
  return $ends
}

# A pin's worst slack over the loaded corners, in ps (the property is given
# in the user's units)
proc pin_slack {pin side} {
  return [get_property $pin slack_$side]
}

lassign [figures before] wns tns hold_wns slews caps
set ends [hold_ends $hold_margin]
puts "hold_eco: [llength $ends] endpoints below the hold margin of $hold_margin ps"
if {[llength $ends] == 0} {
  # file copy keeps the input's date, which would leave the copy older than
  # the stage's stamp and set make to run the stage again each time
  file copy -force $::env(STAGE_INPUT) $build_dir/hold.odb
  file mtime $build_dir/hold.odb [clock seconds]
  puts "hold_eco: nothing to repair"
  exit
}

# The global router follows the changes from here, so that the new and
# changed nets get guides
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
est::set_parasitics_src placement

set dbu [$block getDefUnits]
set report [open $build_dir/reports/hold_eco.rpt w]
puts $report "# Hold ECO (flow/rmu/hold_eco.tcl, generated): endpoint, hold and setup slack before, cell, hold and setup slack after (ps)"
set inserted {}
set touched {}
set skipped 0
set index 0
foreach end $ends {
  lassign $end pin slack
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    puts $report "$name [format %.1f $slack] port: skipped, no cell to put in front of it"
    incr skipped
    continue
  }
  set setup_before [pin_slack $pin max]
  set hold_before [pin_slack $pin min]
  if {$setup_before - $hold_margin + $hold_before < $setup_margin} {
    puts $report "$name [format {%.1f %.1f} $hold_before $setup_before]: skipped, setup slack too small"
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold_eco: no instance pin $name"
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  lappend touched [$net getName]
  set buffer_name hold_eco_${index}_
  set net_name hold_eco_net_${index}_
  incr index
  # insert_buffer appends a number to the names that it is given
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name $net_name]
  set buffer_name [get_full_name $buffer]
  set new_net [$iterm getNet]
  # Take the smallest delay cell that lifts hold to the margin and keeps
  # setup above its own
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    set hold_after [pin_slack $pin min]
    set setup_after [pin_slack $pin max]
    if {$setup_after < $setup_margin} {
      break
    }
    set chosen $cell
    if {$hold_after >= $hold_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    # Take the buffer out again and leave the endpoint as it was
    set buffer_inst [$block findInst $buffer_name]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $new_net
    puts $report [format "%s %.1f %.1f: skipped, every delay cell takes setup below %.1f ps" $name $hold_before $setup_before $setup_margin]
    incr skipped
    set touched [lrange $touched 0 end-1]
    continue
  }
  lappend touched [$new_net getName]
  replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
  set hold_after [pin_slack $pin min]
  set setup_after [pin_slack $pin max]
  puts $report [format "%s %.1f %.1f %s %.1f %.1f" $name $hold_before $setup_before $chosen $hold_after $setup_after]
  lappend inserted $buffer_name
}
close $report
puts "hold_eco: [llength $inserted] hold buffers inserted, $skipped endpoints skipped"
if {[llength $inserted] == 0} {
  error "hold_eco: no endpoint could be repaired; see reports/hold_eco.rpt"
}

# Legalise only the new cells: lock the others meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $inserted [$inst getName]] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {50 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
figures estimated

# Take the wires off the changed nets only, and route them beside the others
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_hold.rpt
global_connect
detailed_route -output_drc $build_dir/reports/hold_drc.rpt -droute_end_iter 20 -verbose 1
set left [detailed_route_num_drvs]
puts "hold_eco: [llength [lsort -unique $touched]] nets routed again, $left router violations"
write_db $build_dir/hold.odb

# Time the result on its extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/hold_after.spef
foreach kit_corner $corners {
  read_spef -corner [dict get $corner_names $kit_corner] $build_dir/hold_after.spef
}
figures after
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/reports/hold_worst.rpt
