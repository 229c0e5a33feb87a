# Scan enable tree

# Build the top's scan enable distribution by location before repair. The
# resizer's own buffering of this net, which spans the L around the banks,
# stops with RSZ-2008 (wire step options empty).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set max_loads 24

# Start from the net that the port buffer drives, which placement left alone
set net [scan_enable_net]
unset_dont_touch [get_nets [$net getName]]

set tile_um 20.0
set level 0
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
while {[llength $loads] > $max_loads} {
  # Gather the loads by tile, then cut each tile into groups of max_loads
  set tiles [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int($x / ($tile_um * $dbu))}] [expr {int($y / ($tile_um * $dbu))}]]
    dict lappend tiles $key [list $x $y $iterm]
  }
  set next {}
  set count 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start $max_loads} {
      set group [lrange $members $start [expr {$start + $max_loads - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set name "scan_enable_tree_${level}_$count"
      set buffer [odb::dbInst_create $block $tree_master $name]
      set branch [odb::dbNet_create $block ${name}_out]
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr count
    }
  }
  puts "scan_enable_tree: level $level, [llength $loads] loads under $count buffers"
  set loads $next
  set tile_um [expr {$tile_um * 3}]
  incr level
}
