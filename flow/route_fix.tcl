# Route fix on the routed database: move the guides of each net that the
# router left pressed into a block's edge off that edge, then take the wires
# off every signal net and route the level again on the guides. With no
# violation in the report of the stage before, the database passes on.
#
# Why: a gcell of the top's grid that straddles a bank's edge counts the
# tracks of the bank's blocked layers outside the bank, a few tens of nm.
# On top-15's ECO (reports/eco_drc.rpt), the global router ran two nets
# up such a column on M7 and down to M6 inside it, at B4's east edge;
# the via's M6 landing overlapped the bank's M6 blockage by 59 nm, and 13
# rounds of search and repair could not move it, since the net's M7 wire
# ran 76 um over the bank in that column. Moving the net's guides in that
# column one gcell out of the bank gives the router tracks clear of it.
#
# The whole level is routed again, as in the ECO stage, rather than the two
# nets alone: routed beside the other nets' wires, the first trial on
# top-15's ECO database (scratch fix15) read 962 violations after the
# router's first round and 776 after its second, and stopped in the third
# on a scan pin that it found no access point for (DRT-1231).

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/wires.tcl
set block [ord::get_db_block]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file mkdir $build_dir/reports

# Read the violations of the stage that wrote the database: the ECO's
# report, or the detailed route's where the ECO passed the routed database
# on unchanged. A missing report, or a line not understood, stops the stage.
set routed [file join [file dirname $::env(STAGE_INPUT)] route.odb]
if {[catch {exec cmp -s $routed $::env(STAGE_INPUT)}]} {
  set report $build_dir/reports/eco_drc.rpt
} else {
  set report $build_dir/reports/route_drc.rpt
}
if {![file exists $report]} {
  error "route_fix: no router report $report"
}
set violations {}
set current {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    set current [dict create type $type srcs {}]
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> srcs]} {
    dict set current srcs [split [string trim $srcs] " "]
  } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
               $line -> x0 y0 x1 y1 layer]} {
    if {$current eq ""} {
      error "route_fix: bbox before a violation type in $report: $line"
    }
    dict set current box [list $x0 $y0 $x1 $y1]
    dict set current layer $layer
    lappend violations $current
    set current {}
  } elseif {[string trim $line] ne ""} {
    error "route_fix: line not understood in $report: $line"
  }
}
close $stream
puts "route_fix: [llength $violations] violations in [file tail $report]"
if {[llength $violations] == 0} {
  # file copy keeps the input's date, which would leave the copy older than
  # the stage's stamp and set make to run the stage again each time
  file copy -force $::env(STAGE_INPUT) $build_dir/fix.odb
  file mtime $build_dir/fix.odb [clock seconds]
  puts "route_fix: nothing to fix"
  exit
}

# Each violation must lie between a block and a signal net, at the block's
# edge; any other kind stops the stage, since this repair does not fit it
set dbu [$block getDefUnits]

# The gcell boundaries on each side of a coordinate
proc gcell_span {lines value} {
  set low [lindex $lines 0]
  set high ""
  foreach line $lines {
    if {$line <= $value} {
      set low $line
    } else {
      set high $line
      break
    }
  }
  if {$high eq ""} {
    error "route_fix: $value lies past the last gcell"
  }
  return [list $low $high]
}

# The block under a design obstruction that holds a violation: the top lays
# each bank's M6 obstruction as its own (flow/rmu/floorplan.tcl), and the
# router names such a shape with no instance
proc obstruction_block {block layer box} {
  set dbu [$block getDefUnits]
  lassign [lmap value $box {expr {round($value * $dbu)}}] vx0 vy0 vx1 vy1
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] ne $layer} continue
    if {$vx0 < [$shape xMin] || $vx1 > [$shape xMax] || $vy0 < [$shape yMin] || $vy1 > [$shape yMax]} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      set ibox [$inst getBBox]
      if {[$shape xMin] >= [$ibox xMin] && [$shape xMax] <= [$ibox xMax] &&
          [$shape yMin] >= [$ibox yMin] && [$shape yMax] <= [$ibox yMax]} {
        return $inst
      }
    }
    error "route_fix: the obstruction at $box on $layer covers no block"
  }
  error "route_fix: no design obstruction on $layer holds the violation at $box"
}

set fixes [dict create]
foreach violation $violations {
  set blocks {}
  set nets {}
  foreach src [dict get $violation srcs] {
    if {[regexp {^inst:(.+)$} $src -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "route_fix: no instance $name"
      }
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        error "route_fix: [dict get $violation type] at [dict get $violation box] is against cell $name, not a block"
      }
      lappend blocks $inst
    } elseif {[regexp {^net:(.+)$} $src -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_fix: no net $name"
      }
      lappend nets $net
    } elseif {$src eq "obstruction:"} {
      lappend blocks [obstruction_block $block [dict get $violation layer] [dict get $violation box]]
    } elseif {$src ne ""} {
      error "route_fix: source not understood: $src"
    }
  }
  if {[llength $blocks] != 1 || [llength $nets] != 1} {
    error "route_fix: [dict get $violation type] at [dict get $violation box] is not between one block and one net"
  }
  set inst [lindex $blocks 0]
  set net [lindex $nets 0]
  set box [$inst getBBox]
  lassign [lmap value [dict get $violation box] {expr {round($value * $dbu)}}] vx0 vy0 vx1 vy1
  # The edge that the violation touches, and the outward direction
  if {$vx1 == [$box xMax]} {
    set edge [list x [$box xMax] 1]
  } elseif {$vx0 == [$box xMin]} {
    set edge [list x [$box xMin] -1]
  } elseif {$vy1 == [$box yMax]} {
    set edge [list y [$box yMax] 1]
  } elseif {$vy0 == [$box yMin]} {
    set edge [list y [$box yMin] -1]
  } else {
    error "route_fix: [dict get $violation type] at [dict get $violation box] does not touch [$inst getName]'s edge"
  }
  dict lappend fixes [$net getName] $edge
}

# Every net to move needs its guides, and the level its gcell grid
foreach name [dict keys $fixes] {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "route_fix: net $name has no guides"
  }
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "route_fix: the database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Move each net's guides in the gcells across the edge one gcell outward:
# a guide lying in that column (or row) along it moves out; a guide that
# crosses it grows by a gcell outward, so that it still meets the moved one
foreach name [dict keys $fixes] {
  set net [$block findNet $name]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    error "route_fix: net $name has no guides"
  }
  foreach edge [lsort -unique [dict get $fixes $name]] {
    lassign $edge axis position direction
    lassign [gcell_span [expr {$axis eq "x" ? $grid_x : $grid_y}] $position] low high
    set size [expr {$high - $low}]
    set moved 0
    set grown 0
    foreach guide [$net getGuides] {
      set gbox [$guide getBox]
      if {$axis eq "x"} {
        set g0 [$gbox xMin]
        set g1 [$gbox xMax]
        set along [expr {[[$guide getLayer] getDirection] eq "VERTICAL"}]
      } else {
        set g0 [$gbox yMin]
        set g1 [$gbox yMax]
        set along [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
      }
      if {$g1 <= $low || $g0 >= $high} continue
      if {$along && $g0 >= $low && $g1 <= $high} {
        set n0 [expr {$low + $direction * $size}]
        set n1 [expr {$high + $direction * $size}]
        incr moved
      } elseif {$direction > 0} {
        set n0 $g0
        set n1 [expr {max($g1, $high + $size)}]
        incr grown
      } else {
        set n0 [expr {min($g0, $low - $size)}]
        set n1 $g1
        incr grown
      }
      if {$axis eq "x"} {
        set rect [odb::new_Rect $n0 [$gbox yMin] $n1 [$gbox yMax]]
      } else {
        set rect [odb::new_Rect [$gbox xMin] $n0 [$gbox xMax] $n1]
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set terminal [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $new setIsConnectedToTerm $terminal
    }
    puts "route_fix: $name: $moved guides moved and $grown grown off the $axis = [expr {$position / double($dbu)}] um edge"
  }
}

# Take the wires off every signal net and route the level again
remove_signal_wires $block
set end_iteration [expr {[$block getName] eq "rmu" ? 20 : 64}]
detailed_route -output_drc $build_dir/reports/fix_drc.rpt -droute_end_iter $end_iteration -verbose 1
set left [detailed_route_num_drvs]
puts "route_fix: [dict size $fixes] nets' guides moved, level routed again, $left router violations"
write_db $build_dir/fix.odb
