# Useful skew at the top by Vt, after the Vt swap: while the worst setup
# endpoint is below the target and its launch clock passes through a clock
# tap's delay chain (the clock_tap_*_delay_* buffers of
# flow/rmu/clock_trunk.tcl), one buffer of that chain at a time goes to the
# SLVT cell of the same size, whose pins are the same, so the routes stand,
# and the registers behind that tap are clocked earlier. Where the launch
# has no such chain (a path from an input port), a buffer of the capture
# clock's chain goes to the next slower Vt instead (LVT to RVT), and the
# registers or the bank behind it are clocked later. A swap is kept only
# where the worst hold slack stays at or above the lower of the hold margin
# and its value before the swap, and the worst setup slack gets no worse.
#
# Why: the Vt swap cannot lift a path whose cells are all SLVT already.
# After top-22's late ECO and Vt swap, B3's ret0_data[22] read -13.3 ps at
# SS from u_return0.trunk_data[22]: every cell on it SLVT, and the M2 run
# that the late ECO moved to M4 gained 10 ps. Its launch clock passes
# through the 7 BUFx4 LVT delay buffers of clock_tap_clk_u_return0_main0_gates;
# each at SLVT clocked u_return0's gated registers about 4 ps earlier at SS,
# and all 7 read +15.7 ps with hold unchanged at +6.7 ps (trial on top-22's
# Vt-swapped database). On top-23 the worst endpoint after two such swaps
# was B4's scan_in[0] at -6.1 ps, from the port scan_in[20], with no
# delay chain on its launch.
#
# Then, while the spread of clk arrivals over the top's registers and the
# banks' flops is over 44 ps at either corner (the plan's budget is 5% of
# the period, 47.15 ps, as scripts/check_targets.tcl judges it), a delay
# buffer on the earliest register's clock goes to the next slower Vt under
# the same guards, and is kept only where the spread narrows.
#
# Last, where a hold path from an input port is below the late ECO's port
# margin of 20 ps, a logic cell on it goes to the next slower Vt.
#
# Inputs: STAGE_INPUT (the Vt swap's database), SPEF_IN (its wires, which
# a Vt swap leaves as they are), SDC, BANK_VIEWS (the bank's timing views,
# for its insertion delay). Writes skew.odb and
# reports/skew_cells.tsv in BUILD_DIR.

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
file mkdir $build_dir/reports

# As in the ECO and the Vt swap, free the test strap
unset_case_analysis [get_ports test_mode]

foreach kit_corner $corners {
  read_spef -corner [dict get $corner_names $kit_corner] $::env(SPEF_IN)
}
set annotation $build_dir/reports/skew_annotation.rpt
report_parasitic_annotation > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "clock_skew: no annotation counts in $annotation"
}
set nets [llength [$block getNets]]
if {$partial > 0 || $unannotated > 0.01 * $nets} {
  error "clock_skew: SPEF_IN annotates this database's nets badly: $unannotated of $nets drivers without wires, $partial in part"
}

set setup_target 10.0
set hold_margin 8.0
set max_swaps 20

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
proc figures {label} {
  puts [format "clock_skew: %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $label \
    [worst max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst min]]
}

# The next slower Vt of a master (LVT to RVT, SLVT to LVT)
proc slower_master {master} {
  regsub {_L$} $master _R slower
  regsub {_SL$} $slower _L slower
  return $slower
}

# Put a cell on another master of the same footprint
proc swap_master {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Whether the worst hold slack is at or above the lower of the hold margin
# and its value before a swap, and the worst setup slack is no worse
proc guards_held {hold_before setup_before} {
  global hold_margin
  return [expr {[worst min] >= min($hold_margin, $hold_before) && [worst max] >= $setup_before}]
}

# The cells that drive a register's clock pin, from the pin back to the
# clock port: each driver, then the driver of its input (A of a buffer, CLK
# of a clock gate)
proc clock_chain {iterm} {
  set names {}
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend names [$inst getName]
    set next ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set next $other
      }
    }
    if {$next eq ""} break
    set iterm $next
  }
  return $names
}

# The delay-chain buffers on the launch clock of an endpoint's worst setup
# path that are not SLVT yet; none where the path starts at a port
proc chain_buffers {path_end} {
  global block
  set start [get_property $path_end startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
    return {}
  }
  set iterm [sta::sta_to_db_pin $start]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set found {}
  foreach name [clock_chain $iterm] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^clock_tap_.*_delay_[0-9]+$} $name] && [regexp {_(L|R)$} $master]} {
      lappend found $name
    }
  }
  return $found
}

# The delay-chain buffers on the capture clock of an endpoint that can
# still go to a slower Vt (LVT to RVT, SLVT to LVT): the registers behind
# that tap, or the bank behind it, are then clocked later
proc capture_buffers {path_end} {
  global block
  set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set inst [$iterm getInst]
  set clock_iterm ""
  foreach other [$inst getITerms] {
    if {[[$other getMTerm] getName] in {clk CLK}} {
      set clock_iterm $other
    }
  }
  if {$clock_iterm eq ""} {
    return {}
  }
  set found {}
  foreach name [clock_chain $clock_iterm] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^clock_tap_.*_delay_[0-9]+$} $name] && [regexp {_(L|SL)$} $master]} {
      lappend found $name
    }
  }
  return $found
}

figures before
set report [open $build_dir/reports/skew_cells.tsv w]
puts $report "# Clock delay buffers swapped by flow/rmu/clock_skew.tcl (generated): instance, master before, master after, worst setup and hold after (ps)"
set swaps 0
set refused {}
while {$swaps < $max_swaps && [worst max] < $setup_target} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set end_name [get_full_name [get_property $path_end endpoint]]
  # Launch earlier where the path starts behind a delay chain, else
  # capture later
  set candidates {}
  foreach name [chain_buffers $path_end] {
    if {[lsearch -exact $refused $name] < 0} {
      lappend candidates [list $name faster]
    }
  }
  if {[llength $candidates] == 0} {
    foreach name [capture_buffers $path_end] {
      if {[lsearch -exact $refused $name] < 0} {
        lappend candidates [list $name slower]
      }
    }
  }
  if {[llength $candidates] == 0} {
    puts "clock_skew: $end_name has no delay buffer left to swap on its launch or capture clock"
    break
  }
  lassign [lindex $candidates 0] name direction
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  if {$direction eq "faster"} {
    regsub {_(L|R)$} $before _SL after
  } else {
    set after [slower_master $before]
  }
  set hold_before [worst min]
  set setup_before [worst max]
  swap_master $name $after
  if {![guards_held $hold_before $setup_before]} {
    swap_master $name $before
    lappend refused $name
    puts $report [format "# %s %s %s refused: setup %.1f, hold %.1f" $name $before $after [worst max] [worst min]]
    continue
  }
  incr swaps
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name $before $after [worst max] [worst min]]
  puts [format "clock_skew: %s to %s for %s, setup %.1f, hold %.1f" $name $after $end_name [worst max] [worst min]]
}
puts "clock_skew: $swaps clock delay buffers swapped for setup, [llength $refused] refused"

# Spread of clk: the top's registers and the banks' flops, each bank's at
# its clock pin's latency plus the insertion delay of its view at that
# corner, as scripts/check_targets.tcl counts them against the plan's skew
# budget of 5% of the period (47.15 ps)
set bank_insertion [dict create]
foreach {view_corner view} {slow slow fast fast} {
  set stream [open $::env(BANK_VIEWS)/rmu_bank_$view.lib]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "clock_skew: the bank's $view view has no max_clock_tree_path"
  }
  dict set bank_insertion $view_corner $insertion
}
proc clk_spread {} {
  global bank_insertion
  set arrivals [dict create]
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[string match DLL* [[[$pin instance] cell] name]]} continue
    dict for {view_corner seconds} $by_corner {
      dict lappend arrivals $view_corner [list [expr {$seconds * 1e12}] [sta::get_full_name $pin]]
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "rmu_bank"} continue
    dict for {view_corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
      dict lappend arrivals $view_corner \
        [list [expr {$seconds * 1e12 + [dict get $bank_insertion $view_corner]}] [get_full_name $pin]]
    }
  }
  set spread [dict create]
  dict for {view_corner values} $arrivals {
    set values [lsort -real -index 0 $values]
    dict set spread $view_corner [list [expr {[lindex $values end 0] - [lindex $values 0 0]}] \
      [lindex $values 0 1] [lindex $values 0 0] [lindex $values end 0]]
  }
  return $spread
}
proc widest {spread} {
  set found {}
  dict for {view_corner figures} $spread {
    if {$found eq "" || [lindex $figures 0] > [lindex $found 1 0]} {
      set found [list $view_corner $figures]
    }
  }
  return $found
}

# Why: top-23 read 53.7 ps of clk spread at SS (check_targets), from
# u_return1.bank_valid[5] at 546.2 ps, alone on the tap
# clock_tap_clk_other_leg1_flops, and the reset synchronizers and
# u_counters' leg registers at 552 to 556 ps, to B4's flops at 599.8 ps,
# which the setup swaps above clock later. While the spread at either
# corner is over the target, a delay buffer on the earliest register's
# clock goes to the next slower Vt, and its tap's registers are clocked
# later; a swap is kept only where the spread narrows, hold keeps its
# margin as above and the worst setup slack gets no worse.
set spread_target 44.0
set spread_swaps 0
set spread_refused {}
while {$spread_swaps < $max_swaps} {
  lassign [widest [clk_spread]] view_corner figures
  lassign $figures width earliest early_time late_time
  if {$width <= $spread_target} break
  set candidates {}
  set iterm [sta::sta_to_db_pin [get_pins $earliest]]
  foreach name [clock_chain $iterm] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^clock_tap_.*_delay_[0-9]+$} $name] && [regexp {_(L|SL)$} $master]
        && [lsearch -exact $spread_refused $name] < 0} {
      lappend candidates $name
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "clock_skew: clk spread %.1f ps at %s, from %s, which has no delay buffer left to slow" $width $view_corner $earliest]
    break
  }
  set name [lindex $candidates 0]
  set before [[[$block findInst $name] getMaster] getName]
  set after [slower_master $before]
  set hold_before [worst min]
  set setup_before [worst max]
  swap_master $name $after
  set width_after [lindex [widest [clk_spread]] 1 0]
  if {$width_after >= $width || ![guards_held $hold_before $setup_before]} {
    swap_master $name $before
    lappend spread_refused $name
    puts $report [format "# %s %s %s refused for the clk spread: spread %.1f, setup %.1f, hold %.1f" $name $before $after $width_after [worst max] [worst min]]
    continue
  }
  incr spread_swaps
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name $before $after [worst max] [worst min]]
  puts [format "clock_skew: %s to %s for %s, clk spread %.1f to %.1f ps, setup %.1f, hold %.1f" $name $after $earliest $width $width_after [worst max] [worst min]]
}
dict for {view_corner figures} [clk_spread] {
  puts [format "clock_skew: clk spread at %s %.1f ps, %s at %.1f to %.1f ps" $view_corner {*}$figures]
}
puts "clock_skew: $spread_swaps clock delay buffers swapped for the clk spread, [llength $spread_refused] refused"

# Hold from input ports: the late ECO puts delay cells on these paths for a
# margin of 20 ps (flow/rmu/late_eco.tcl), and where the routed wires leave
# an endpoint below it, a logic cell on the path goes to the next slower Vt
# (SLVT to LVT, LVT to RVT), the cell with the fewest loads first. A swap
# is kept only where that endpoint's slack rises, the worst hold slack stays
# at or above the lower of the hold margin and its value before, and the
# worst setup slack gets no worse.
#
# Why: on top-24, u_reissue_output.stall and out_last, from reissue_ready,
# read 19.0 and 19.5 ps at FF in a session like this stage's, and flat
# timing (scripts/flat_sta.tcl), which counts port budgets from the mean
# over both levels' registers, read them 19.3 ps lower: -0.3 and +0.3 ps
# (flat-final-24).
set port_hold_margin 20.0
set port_swaps 0
set port_refused {}
proc worst_port_hold {} {
  set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}
# The logic cells on a path that have a slower Vt, fewest loads first
proc slower_cells {path_end} {
  global block
  set found {}
  set end_inst [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} continue
    set name [get_full_name $cells]
    if {$name eq $end_inst} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [[$inst getMaster] getName]
    if {![regexp {_(L|SL)$} $master]} continue
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
    lappend found [list $loads $name]
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
while {$port_swaps < $max_swaps} {
  set path_end [worst_port_hold]
  if {$path_end eq ""} break
  set slack [get_property $path_end slack]
  if {$slack >= $port_hold_margin} break
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  set candidates {}
  foreach name [slower_cells $path_end] {
    if {[lsearch -exact $port_refused $name] < 0} {
      lappend candidates $name
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "clock_skew: %s at %.1f ps of hold from %s has no cell left to slow" \
      $end_name $slack [get_full_name [get_property $path_end startpoint]]]
    break
  }
  set name [lindex $candidates 0]
  set before [[[$block findInst $name] getMaster] getName]
  set after [slower_master $before]
  set hold_before [worst min]
  set setup_before [worst max]
  swap_master $name $after
  set end_slack [get_property [lindex [find_timing_paths -path_delay min -to $end_pin -group_path_count 1] 0] slack]
  if {$end_slack <= $slack || ![guards_held $hold_before $setup_before]} {
    swap_master $name $before
    lappend port_refused $name
    puts $report [format "# %s %s %s refused for port hold at %s: %.1f to %.1f, setup %.1f, hold %.1f" $name $before $after $end_name $slack $end_slack [worst max] [worst min]]
    continue
  }
  incr port_swaps
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name $before $after [worst max] [worst min]]
  puts [format "clock_skew: %s to %s for %s, port hold %.1f to %.1f ps, setup %.1f, hold %.1f" $name $after $end_name $slack $end_slack [worst max] [worst min]]
}
set path_end [worst_port_hold]
puts [format "clock_skew: worst port hold %.1f ps at %s; %d cells swapped for port hold, %d refused" \
  [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] $port_swaps [llength $port_refused]]
close $report
figures after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/reports/skew_worst.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
  >> $build_dir/reports/skew_worst.rpt
write_db $build_dir/skew.odb
