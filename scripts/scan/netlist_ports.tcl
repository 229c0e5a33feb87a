# Port list of a netlist module

# Return {direction width name} for every port of module top in a
# Verilog netlist, in the order of its declarations
proc read_ports {netlist top} {
  set channel [open $netlist r]
  set inside 0
  set ports {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp "^\\s*module\\s+$top\\M" $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
           $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $direction $width $name]
    }
  }
  close $channel
  if {!$inside} {
    error "no module $top in $netlist"
  }
  if {![llength $ports]} {
    error "no ports found for $top in $netlist"
  }
  return $ports
}

# Verilog reference to an instance path whose levels are separated by '/',
# escaping every level that is not a plain identifier
proc verilog_path {path} {
  set parts {}
  foreach level [split [string map {\\ {}} $path] /] {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $level]} {
      lappend parts $level
    } else {
      lappend parts "\\$level "
    }
  }
  return [join $parts .]
}
