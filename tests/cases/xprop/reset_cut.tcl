# Netlist copy with one output flop cut off from its reset

lassign $argv netlist port output

set channel [open $netlist r]
set text [read $channel]
close $channel

# Index every instance by the nets on its output pins
set drivers {}
set instances {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
    continue
  }
  set name [string trim $name]
  set connections {}
  foreach {whole pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^)]*?)\s*\)} $pins] {
    dict set connections $pin $net
    if {$pin in {Y Q QN GCLK}} {
      dict set drivers $net $name
    }
  }
  dict set instances $name [list $cell $connections]
}

# Walk back from the port through buffers and inverters to its flop
set net $port
while 1 {
  if {![dict exists $drivers $net]} {
    error "nothing in $netlist drives $net"
  }
  set name [dict get $drivers $net]
  lassign [dict get $instances $name] cell connections
  if {[string match {BUF*} $cell] || [string match {INV*} $cell] || [string match {HB*} $cell]} {
    set net [dict get $connections A]
    continue
  }
  if {![string match {SDF*} $cell] && ![string match {DFF*} $cell]} {
    error "$port comes from $name ($cell), not from a flop"
  }
  break
}

# Feed the flop its own output, so that it keeps the X it starts with
set state [dict get $connections QN]
set first [string first " $name" $text]
set last [string first ";" $text $first]
set statement [string range $text $first $last]
regsub {\.D\([^)]*\)} $statement [string map {\\ \\\\ & \\&} ".D($state)"] statement
set text [string replace $text $first $last $statement]
puts "reset_cut: $port comes from $name ($cell), whose D now takes its own QN"

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
