# The platform's cells end in _ASAP7_75t_L, _ASAP7_75t_R or _ASAP7_75t_SL:
# the cell name without its Vt, or nothing for any other master
proc cell_base {master} {
  if {![regexp {^(.+_ASAP7_75t)_(L|R|SL)$} [$master getName] -> base]} {
    return ""
  }
  return $base
}

# A swap from one master to another is a Vt swap when both are Vt versions of
# one cell of the same size
proc is_vt_swap {old new} {
  set base [cell_base $old]
  return [expr {$base ne "" && $base eq [cell_base $new] && $old ne $new
                && [$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]}]
}

# The pins that a report_check_types -max_slew -violators report lists; a
# line not understood, or a count other than the timer's, is an error
proc read_slew_report {report count} {
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      close $stream
      error "vt_swap: line not understood in $report: $line"
    }
    lappend pins $pin
  }
  close $stream
  if {[llength $pins] != $count} {
    error "vt_swap: $report lists [llength $pins] slew pins, the timer counts $count"
  }
  return $pins
}
