# Clock arrival of a level's registers grouped by the leaf buffer that drives
# them, at the slow corner on the level's final parasitics: where the spread
# that check_targets reports comes from. Usage:
#   env FLOW_HOME=... LEVEL=rmu_bank openroad -no_init -no_splash -exit scripts/clock_spread.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$level"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {library release} $releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${library}_${vt}_SS_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "rmu"} {
  read_liberty $root/views/rmu_bank/rmu_bank_slow.lib
}
foreach path [list $build_dir/final.odb $build_dir/final.spef] {
  if {![file readable $path]} {
    puts "clock_spread: FAIL $path is missing"
    exit 1
  }
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]

set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $sinks {
  set groups {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [sta::get_full_name $pin]]] -filter "direction==output"]
    dict lappend groups [get_full_name $driver] $time
  }
  set rows {}
  dict for {driver times} $groups {
    set sum [tcl::mathop::+ {*}$times]
    lappend rows [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $driver]
  }
  set rows [lsort -real -index 0 $rows]
  puts [format "clock_spread: %s %d registers on %d leaf drivers" $clock [dict size $pins] [llength $rows]]
  foreach row [concat [lrange $rows 0 9] [lrange $rows end-9 end]] {
    puts [format "clock_spread: %s mean %.1f ps, %.1f to %.1f ps, %d registers, %s" $clock {*}$row]
  }
}
