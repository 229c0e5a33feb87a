# Flat timing across the hierarchy

# Read a setting from the environment
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set build [setting BUILD $root/build]
set out_dir [setting OUT_DIR $build/targets/flat_sta]
file mkdir $out_dir

proc progress {text} {
  puts [format "flat_sta: %s (%.0f s)" $text [expr {([clock milliseconds] - $::start) / 1000.0}]]
}
set start [clock milliseconds]

# Time one mode at one corner, in a session of its own
proc run_session {mode corner} {
  global root build out_dir
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set stem $out_dir/${mode}_$corner
  set result [dict create mode $mode corner $corner parasitics no]
  set problems {}
  sta::set_thread_count 4

  # Read the kit's Liberty for one corner, without the kit's known warning
  # on timing groups from output ports
  suppress_msg 1212
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach vt {LVT RVT SLVT} {
    dict for {library release} $releases {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${library}_${vt}_${corner}_nldm_$release
    }
  }
  # The result store macro has a typical view only
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

  # Read both levels' netlists and link the top
  set bank_netlist [setting BANK_NETLIST $build/rmu_bank/final.v]
  set top_netlist [setting TOP_NETLIST $build/rmu/final.v]
  foreach netlist [list $bank_netlist $top_netlist] {
    if {![file readable $netlist]} {
      error "$netlist is missing"
    }
    read_verilog $netlist
  }
  link_design rmu
  set banks [lsort [lmap cell [get_cells -filter "ref_name == rmu_bank" *] {get_full_name $cell}]]
  if {[llength $banks] != 8} {
    error "the top holds [llength $banks] banks, not 8"
  }
  progress "$mode $corner linked [llength [get_cells -hierarchical *]] instances from $top_netlist and $bank_netlist"

  # Read the top's parasitics and the bank's for every copy
  set top_spef [setting TOP_SPEF $build/rmu/final.spef]
  set bank_spef [setting BANK_SPEF $build/rmu_bank/final.spef]
  set missing [lmap spef [list $top_spef $bank_spef] {expr {[file readable $spef] ? [continue] : $spef}}]
  if {[llength $missing]} {
    puts "flat_sta: $mode $corner parasitics not read, so wires are ideal (missing: [join [lsort -unique $missing] {, }])"
    lappend problems "no parasitics"
  } else {
    read_spef $top_spef
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
    dict set result parasitics yes
    progress "$mode $corner parasitics read from $top_spef and, for each of the 8 banks, $bank_spef"

    # Fail on any net that has loads but no parasitics, by level
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated [dict create top 0 {*}[concat {*}[lmap bank $banks {list $bank 0}]]]
    set examples {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} continue
      set loaded 0
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
          set loaded 1
          break
        }
      }
      $pins finish
      if {!$loaded} continue
      set scope top
      set plain [string map {\\ {}} $name]
      foreach bank $banks {
        if {[string first [string map {\\ {}} $bank]/ $plain] == 0} {
          set scope $bank
        }
      }
      dict incr unannotated $scope
      lappend examples $plain
    }
    dict for {scope count} $unannotated {
      if {$count} {
        puts "flat_sta: $mode $corner FAIL $count loaded nets of [string map {\\ {}} $scope] have no parasitics"
        lappend problems "parasitics of $scope"
      }
    }
    if {[llength $examples]} {
      puts "flat_sta: $mode $corner unannotated: [lrange $examples 0 9]"
    } else {
      puts "flat_sta: $mode $corner every loaded net is annotated"
    }
  }

  # Read the mode's constraints as after the tree, so that port delays count
  # from the mean arrival at the registers. Netlists from before the tree
  # leave the clocks ideal.
  set sdc $root/constraints/rmu/$mode.sdc
  if {![file readable $sdc]} {
    error "$sdc is missing"
  }
  set trees [llength [get_cells -quiet clkbuf*]]
  set bank_trees [llength [get_cells -quiet [string map {[ \\[ ] \\]} [lindex $banks 0]]/clkbuf*]]
  set ::clock_tree_built [expr {$trees && $bank_trees}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    dict set result clocks propagated
  } else {
    puts "flat_sta: $mode $corner clocks ideal, since the netlists hold $trees clock buffers at the top and $bank_trees in a bank"
    dict set result clocks ideal
    lappend problems "no clock tree"
  }
  progress "$mode $corner constraints read from $sdc"

  # Summarize slack, then write the worst paths
  foreach {side key} {max setup min hold} {
    dict set result ${key}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set result ${key}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  progress "$mode $corner timed"
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $stem.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 >> $stem.rpt
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $stem.rpt
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $stem.rpt

  # Measure the core clock over the registers of both levels, macros aside
  set arrivals {0.0}
  if {$::clock_tree_built} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies fakeregfile_128x64] clk] {
      lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  dict set result clk_earliest [tcl::mathfunc::min {*}$arrivals]
  dict set result clk_latest [tcl::mathfunc::max {*}$arrivals]

  # Close setup at the slow corner and hold at both
  if {$corner eq "SS" && [dict get $result setup_wns] < 0} {
    lappend problems "setup"
  }
  if {[dict get $result hold_wns] < 0} {
    lappend problems "hold"
  }
  dict set result problems $problems
  puts [format "flat_sta: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, clk at %.1f to %.1f ps" \
    $mode $corner [dict get $result setup_wns] [dict get $result setup_tns] \
    [dict get $result hold_wns] [dict get $result hold_tns] \
    [dict get $result clk_earliest] [dict get $result clk_latest]]
  if {[llength $problems]} {
    puts "flat_sta: $mode $corner FAIL [join $problems {, }]"
  }
  set file [open $stem.result w]
  puts $file $result
  close $file
}

# A session of its own for one mode and corner
if {[info exists ::env(MODE)] && [info exists ::env(CORNER)]} {
  if {[catch {run_session $::env(MODE) $::env(CORNER)} message]} {
    puts "flat_sta: $::env(MODE) $::env(CORNER) FAIL could not run: $message"
    exit 1
  }
  exit 0
}

# Run every mode at each corner, one session each
set corners [setting CORNERS {SS FF}]
set modes [setting MODES {func shift capture mbist}]
set failed 0
set rows {}
foreach corner $corners {
  foreach mode $modes {
    puts "flat_sta: $mode at $corner"
    set stem $out_dir/${mode}_$corner
    file delete $stem.result
    set status [catch {exec env MODE=$mode CORNER=$corner sta -no_init -no_splash -exit [info script] >& $stem.log}]
    foreach line [split [exec cat $stem.log] \n] {
      if {[string match "flat_sta: *" $line]} {
        puts $line
      }
    }
    if {$status || ![file readable $stem.result]} {
      lappend rows [list $mode $corner - - - - - - - "could not run, see $stem.log"]
      incr failed
      continue
    }
    set file [open $stem.result]
    set result [read $file]
    close $file
    set problems [dict get $result problems]
    if {[llength $problems]} {
      incr failed
    }
    lappend rows [list $mode $corner [dict get $result parasitics] [dict get $result clocks] \
      {*}[lmap key {setup_wns setup_tns hold_wns hold_tns} {format %.1f [dict get $result $key]}] \
      [expr {[dict get $result clocks] eq "ideal" ? "-" : [format "%.1f to %.1f" [dict get $result clk_earliest] [dict get $result clk_latest]]}] \
      [expr {[llength $problems] ? "FAIL: [join $problems {, }]" : "pass"}]]
  }
}

# Write the summary table
set format "%-8s %-6s %-11s %-11s %10s %14s %10s %14s %18s  %s"
set table [list [format $format mode corner parasitics clocks "setup WNS" "setup TNS" "hold WNS" "hold TNS" "clk arrival" verdict]]
foreach row $rows {
  lappend table [format $format {*}$row]
}
set file [open $out_dir/summary.txt w]
puts $file "# Flat timing of rmu with eight rmu_bank copies, in ps; written by scripts/flat_sta.tcl"
puts $file [join $table \n]
close $file
puts [join $table \n]
puts "flat_sta: summary in $out_dir/summary.txt"

if {$failed} {
  puts "flat_sta: FAILED, $failed of [llength $rows] sessions"
  exit 1
}
puts "flat_sta: passed"
