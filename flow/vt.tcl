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
