# Placed timing at the slow corner

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set level [$block getName]
set report_dir $build_dir/reports
file mkdir $report_dir $::env(EXCERPT_DIR)

# Read the functional constraints and fail on any name that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
  error "timing: [llength $unmatched] constraints match nothing"
}

estimate_parasitics -placement

# Fail on an unconstrained endpoint. Scan inputs with no net yet wait for the
# chains and are counted apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained {}
set open_scan_inputs 0
foreach line [split $setup_text \n] {
  if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$pin_name eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_scan_inputs
    continue
  }
  lappend unconstrained $inst_name/$pin_name
}
puts "timing: $open_scan_inputs scan inputs wait for the chains"

# Count ports without a delay as unconstrained too, leaving out inputs that
# drive nothing yet and inputs that a set_max_delay bounds instead
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set port_text [sta::redirect_string_end]
foreach line [split $port_text \n] {
  if {![regexp {^\s+(\S+)$} $line -> port_name]} continue
  set bterm [$block findBTerm $port_name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
    if {[llength [[$bterm getNet] getITerms]] == 0} continue
    sta::redirect_string_begin
    report_checks -from [get_ports $port_name] -format end
    if {![string match "*No paths found*" [sta::redirect_string_end]]} continue
  }
  lappend unconstrained $port_name
}

if {[llength $unconstrained]} {
  puts "timing: unconstrained endpoints: [lrange $unconstrained 0 19]"
  error "timing: [llength $unconstrained] unconstrained endpoints"
}

# Count cells by threshold voltage
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  switch -regexp -matchvar vt -- [$master getName] {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Write the summary, the full report and the worst paths
set summary [open $report_dir/place_summary.txt w]
puts $summary "level $level"
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
dict for {vt count} $counts {
  puts $summary [format "%s_pct %.1f" [string tolower $vt] [expr {100.0 * $count / $cells}]]
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
close $summary
puts [exec cat $report_dir/place_summary.txt]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $::env(EXCERPT_DIR)/${level}_place_worst.rpt
report_checks -path_delay max -sort_by_slack -digits 1 >> $::env(EXCERPT_DIR)/${level}_place_worst.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -digits 1 >> $::env(EXCERPT_DIR)/${level}_place_worst.rpt
